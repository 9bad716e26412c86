# ----------------------------------------------------------------------------
# power.mk    Workload power of a level at a layout stage
# ----------------------------------------------------------------------------

POWER_STAGES          := place groute cts final
power_database_place  := 4_place
power_database_groute := 5_groute
power_database_cts    := 6_cts
power_database_final  := 6_final
# The final stage writes its database and parasitics beside the GDS.
power_input_place      = $(BUILD)/$(1)/4_place.odb
power_input_groute     = $(BUILD)/$(1)/5_groute.odb
power_input_cts        = $(BUILD)/$(1)/6_cts.odb
power_input_final      = $(BUILD)/$(1)/6_final.gds

# ============================================================================
# Workload run
# ============================================================================

POWER_SCOPE_meq_lane  := meq_slice_tb.dut.u_lane0
POWER_SCOPE_meq_corr  := meq_slice_tb.dut.u_corr
POWER_SCOPE_meq_slice := meq_slice_tb.dut

# Macro instances of each level, by their path in the RTL and their model. Their outputs are dumped
# beside the level's ports.
POWER_MACROS_meq_corr  := g_sample_ram[0].u_ram.u_ram=tb/models/fakeram_256x64.v \
                          g_sample_ram[1].u_ram.u_ram=tb/models/fakeram_256x64.v \
                          g_sample_ram[2].u_ram.u_ram=tb/models/fakeram_256x64.v \
                          u_sequence_ram.u_ram=tb/models/fakeram7_256x32.v
POWER_MACROS_meq_slice := u_lane0=rtl/meq_lane.sv u_lane1=rtl/meq_lane.sv u_lane2=rtl/meq_lane.sv \
                          u_lane3=rtl/meq_lane.sv u_corr=rtl/meq_corr.sv

POWER_BENCH = tb/models/ICGx1_ASAP7_75t_L.v tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v \
              $(MEMORY_MODELS) $(RTL_FILES) tb/meq_tb_port.sv tb/meq_slice_tb.sv

# The bench runs at the level's clock period, read in ps from the grade table (base=0.709 1500=0.666).
POWER_PERIODS := $(shell awk '$$2 == "{period" { print $$1 "=" $$3 / 1000 }' constraints/grades.tcl)
power_grade    = $(or $(call grade_of,$(1)),base)
power_period   = $(patsubst $(call power_grade,$(1))=%,%,$(filter $(call power_grade,$(1))=%,$(POWER_PERIODS)))

define power_workload
$(BUILD)/$(1)/workload/ports.vcd: $(POWER_BENCH) $(wildcard tests/cases/workload/*) flow/power_vcd.py constraints/grades.tcl tools/power.mk
	@test -n "$(call power_period,$(1))" || { echo "no clock period of $(1) in constraints/grades.tcl"; exit 1; }
	mkdir -p $$(dir $$@)
	$(PYTHON_EXE) flow/power_vcd.py dump --level rtl/$(call design_of,$(1)).sv --scope $(POWER_SCOPE_$(call design_of,$(1))) \
	  $(addprefix --macro ,$(POWER_MACROS_$(call design_of,$(1)))) --vcd $$@ --out $$(dir $$@)dump.sv
	$(SIM_RUN) $(POWER_BENCH) $$(dir $$@)dump.sv --top meq_slice_tb --top power_port_dump \
	  +test=workload +period_ns=$(call power_period,$(1)) > $$(dir $$@)sim.log 2>&1 || { tail -n 20 $$(dir $$@)sim.log; rm -f $$@; exit 1; }
	@tail -n 1 $$(dir $$@)sim.log | grep -q '^BENCH PASS' || { tail -n 20 $$(dir $$@)sim.log; rm -f $$@; exit 1; }
	$(PYTHON_EXE) flow/power_vcd.py activity --vcd $$@ --scope $(POWER_SCOPE_$(call design_of,$(1))) \
	  --period $(call power_period,$(1)) $(if $(POWER_MACROS_$(call design_of,$(1))),--macro) --out $$(dir $$@)activity.tcl \
	  || { rm -f $$@; exit 1; }

# activity.tcl holds the macros' activity over the whole run; the report reads stream.tcl, of the sustained
# section below. The run's log, written beside its dump, carries the bench's figures.
$(BUILD)/$(1)/workload/sim.log: $(BUILD)/$(1)/workload/ports.vcd ;
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call power_workload,$(level))))

# The power report takes the workload's sustained section, as sign-off does ([power] from_ns and to_ns): from
# the edge that takes the first valid beat, FIGURE stream_start_ns of the run's log, up to FIGURE stream_end_ns,
# each clock rise in it counted and checked against FIGURE stream_cycles. A log without them fails the report.
# The macros' outputs take their activity from the same section (stream.tcl).
POWER_WINDOW := --start stream_start_ns --end stream_end_ns --count stream_cycles
$(BUILD)/%/workload/stream.vcd: $(BUILD)/%/workload/ports.vcd $(BUILD)/%/workload/sim.log flow/power_vcd.py tools/power.mk
	$(PYTHON_EXE) flow/power_vcd.py span --vcd $< --log $(dir $<)sim.log $(POWER_WINDOW) \
	  --scope $(POWER_SCOPE_$(call design_of,$*)) --out $@ || { rm -f $@ $(dir $@)stream.tcl; exit 1; }
	$(PYTHON_EXE) flow/power_vcd.py activity --vcd $@ --scope $(POWER_SCOPE_$(call design_of,$*)) \
	  --period $(call power_period,$*) $(if $(POWER_MACROS_$(call design_of,$*)),--macro) --out $(dir $@)stream.tcl \
	  || { rm -f $@ $(dir $@)stream.tcl; exit 1; }

# The layout stages price the power of the first 2,048 cycles from the first valid beat, since the run
# starts with a long stretch of register accesses and placement reads 2,048 cycles at most.
$(BUILD)/%/workload/window.vcd: $(BUILD)/%/workload/ports.vcd flow/power_vcd.py
	$(PYTHON_EXE) flow/power_vcd.py window --vcd $< --scope $(POWER_SCOPE_$(call design_of,$*)) --start smp_valid \
	  --cycles 2048 --period $(call power_period,$*) --out $@

# ============================================================================
# Power report
# ============================================================================

# A top's report reads its partitions' own final reports.
power_partitions = $(foreach view,$(BLOCK_VIEWS_$(1)),$(dir $(view))final.power.txt)

# POWER_AS_BUILT=1 takes the databases and views as they stand and runs no layout stage ahead of a report.
# A build whose stamps no longer match the sources needs it: a copy, whose stamps hash its old paths, or
# one built before a later edit of the settings.
POWER_AS_BUILT ?=
power_layout = $(if $(POWER_AS_BUILT),,$(call power_input_$(2),$(1)) $(BLOCK_FILES_$(1)))

define power_rule
$(BUILD)/$(1)/$(2).power.txt: $(BUILD)/$(1)/workload/stream.vcd $(call power_layout,$(1),$(2)) $(call power_partitions,$(1)) \
                              flow/power.tcl tools/hooks/power_profile.tcl $(FLOW_COMMON)
	@start=$$$$(date +%s.%N); \
	$(PNR_ENV) CORNER=TT POWER_LEVEL=$(1) POWER_STAGE=$(power_database_$(2)) POWER_OUT=$(BUILD)/$(1)/$(2).power \
	  POWER_VCD=$(BUILD)/$(1)/workload/stream.vcd POWER_SCOPE=$(subst .,/,$(POWER_SCOPE_$(call design_of,$(1)))) \
	  POWER_ACTIVITY=$(BUILD)/$(1)/workload/stream.tcl \
	  $(PNR_RUN) -log $(BUILD)/$(1)/$(2).power.log flow/power.tcl > /dev/null \
	  || { rm -f $$@; tail -n 20 $(BUILD)/$(1)/$(2).power.log; exit 1; }; \
	seconds=$$$$(echo "$$$$start $$$$(date +%s.%N)" | awk '{ printf "%.1f", $$$$2 - $$$$1 }'); \
	echo "$$$$(grep '^power:' $(BUILD)/$(1)/$(2).power.log) in $$$$seconds s"

power-$(2)-$(1): $(BUILD)/$(1)/$(2).power.txt
.PHONY: power-$(2)-$(1)
endef

$(foreach level,$(ALL_LEVELS),$(foreach stage,$(POWER_STAGES),$(eval $(call power_rule,$(level),$(stage)))))

$(foreach stage,$(POWER_STAGES),$(eval power-$(stage): $(foreach level,$(LEVELS),power-$(stage)-$(level))))
.PHONY: $(addprefix power-,$(POWER_STAGES))
