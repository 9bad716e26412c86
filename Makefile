# ----------------------------------------------------------------------------
# Makefile    Implementation flow of the slice, by level and stage
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD      ?= build
RTL_DIR    ?= rtl

# Speed grade (specification, Speed grades): none builds the base, GRADE=1500 the 1.5 GHz grade. A grade's
# levels carry its name (meq_lane_1500) in their build folders, databases and sign-off configurations, and
# are built from the same RTL, constraints and settings files, which read the grade from MEQ_GRADE.
GRADE      ?=
GRADES     := 1500
BASE_LEVELS     := meq_lane meq_corr meq_slice
BASE_PARTITIONS := meq_lane meq_corr
grade_suffix = $(if $(1),_$(1))
GRADE_SUFFIX := $(call grade_suffix,$(GRADE))
LEVELS     := $(addsuffix $(GRADE_SUFFIX),$(BASE_LEVELS))
PARTITIONS := $(addsuffix $(GRADE_SUFFIX),$(BASE_PARTITIONS))
ALL_LEVELS := $(BASE_LEVELS) $(foreach grade,$(GRADES),$(addsuffix _$(grade),$(BASE_LEVELS)))
# A level's design (its RTL module, constraints and settings) and its grade
design_of = $(patsubst %_1500,%,$(1))
grade_of  = $(if $(filter %_1500,$(1)),1500)
STAGES     := synth floorplan pdn place groute
BACK_END   := cts route final
PLATFORM   := /opt/orfs/flow/platforms/asap7
LIB_DIR    := $(PLATFORM)/lib/NLDM
PYTHON_EXE ?= python3

# ============================================================================
# Inputs
# ============================================================================

RTL_FILES   = $(wildcard $(RTL_DIR)/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
# Every flavour's slow views; the synthesis script keeps those that the level's settings name.
SS_LIBS     = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORY_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
# The power hooks stay out of the stages' common inputs: the report's feeds no stage, and the price of power
# counts only where a grade's stages read its workload window.
POWER_HOOKS = tools/hooks/power_profile.tcl tools/hooks/power_test.tcl
FLOW_COMMON = flow/setup.tcl tools/tools.mk $(sort $(filter-out $(POWER_HOOKS),$(wildcard tools/hooks/*.tcl)))
GDS_FILES   = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds
# A grade's levels may hold SLVT cells.
SLVT_GDS    = $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
SLVT_LEF    = $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
gds_files   = $(GDS_FILES) $(if $(call grade_of,$(1)),$(SLVT_GDS))

# Partition views that a top reads as hardened macros: each grade's top reads its own grade's partitions.
define top_views
BLOCK_VIEWS_meq_slice$(1) = $(foreach part,$(BASE_PARTITIONS),$(BUILD)/$(part)$(1)/$(part))
BLOCK_FILES_meq_slice$(1) = $$(foreach view,$$(BLOCK_VIEWS_meq_slice$(1)),$$(view).lef $$(view)_ss.lib $$(view)_ff.lib $$(view)_tt.lib)
BLOCK_GDS_meq_slice$(1)   = $(foreach part,$(BASE_PARTITIONS),$(BUILD)/$(part)$(1)/6_final.gds)
endef
$(eval $(call top_views,))
$(foreach grade,$(GRADES),$(eval $(call top_views,_$(grade))))

# The correlator's constraints scale its memories' timing from a file of their own.
MEMORY_SDC       = constraints/memory_derates.tcl
level_sdc        = constraints/$(call design_of,$(1)).sdc constraints/grades.tcl \
                   $(if $(filter meq_corr,$(call design_of,$(1))),$(MEMORY_SDC))
# A grade's placement, tree and route stages may price the power of the workload's first 2,048 valid cycles.
power_test       = $(if $(call grade_of,$(1)),$(BUILD)/$(1)/workload/window.vcd tools/hooks/power_test.tcl)
level_settings   = flow/$(call design_of,$(1)).tcl

inputs_synth     = $(RTL_FILES) $(call level_sdc,$(1)) $(call level_settings,$(1)) $(SYNTH_SCRIPT) tools/tools.mk $(BLOCK_FILES_$(1))
inputs_floorplan = $(BUILD)/$(1)/1_synth.v $(call level_sdc,$(1)) $(call level_settings,$(1)) flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(BLOCK_FILES_$(1))
inputs_pdn       = $(BUILD)/$(1)/2_floorplan.odb $(call level_settings,$(1)) flow/pdn.tcl $(FLOW_COMMON)
inputs_place     = $(BUILD)/$(1)/3_pdn.odb $(call level_sdc,$(1)) $(call level_settings,$(1)) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_walk.tcl flow/reports.tcl $(FLOW_COMMON) $(call power_test,$(1))
inputs_groute    = $(BUILD)/$(1)/4_place.odb $(call level_settings,$(1)) flow/groute.tcl flow/reports.tcl $(FLOW_COMMON)
inputs_cts       = $(BUILD)/$(1)/4_place.odb $(call level_sdc,$(1)) $(call level_settings,$(1)) flow/cts.tcl flow/scenes.tcl flow/reports.tcl $(FLOW_COMMON) $(BLOCK_FILES_$(1)) $(call power_test,$(1))
inputs_route     = $(BUILD)/$(1)/6_cts.odb $(call level_sdc,$(1)) $(call level_settings,$(1)) flow/route.tcl flow/scenes.tcl flow/reports.tcl $(FLOW_COMMON) $(BLOCK_FILES_$(1)) $(call power_test,$(1))
inputs_final     = $(BUILD)/$(1)/7_route.odb flow/final.tcl flow/merge_gds.py $(call gds_files,$(1)) $(FLOW_COMMON) $(BLOCK_FILES_$(1)) $(BLOCK_GDS_$(1))
inputs_abstract  = $(BUILD)/$(1)/6_final.odb $(call level_sdc,$(1)) flow/abstract.tcl $(FLOW_COMMON) $(BLOCK_FILES_$(1))

output_synth     = 1_synth.v
output_floorplan = 2_floorplan.odb
output_pdn       = 3_pdn.odb
output_place     = 4_place.odb
output_groute    = 5_groute.odb
output_cts       = 6_cts.odb
output_route     = 7_route.odb
output_final     = 6_final.gds
output_abstract  = $(call design_of,$(1)).lef

previous_synth     = $(BLOCK_FILES_$(1))
previous_floorplan = $(BUILD)/$(1)/1_synth.v $(BLOCK_FILES_$(1))
previous_pdn       = $(BUILD)/$(1)/2_floorplan.odb
previous_place     = $(BUILD)/$(1)/3_pdn.odb $(firstword $(call power_test,$(1)))
previous_groute    = $(BUILD)/$(1)/4_place.odb
previous_cts       = $(BUILD)/$(1)/4_place.odb $(firstword $(call power_test,$(1)))
previous_route     = $(BUILD)/$(1)/6_cts.odb $(firstword $(call power_test,$(1)))
previous_final     = $(BUILD)/$(1)/7_route.odb $(BLOCK_GDS_$(1))
previous_abstract  = $(BUILD)/$(1)/6_final.gds

# ============================================================================
# Stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage reruns
# on new content and never on a new date alone.
define hash_inputs
	@mkdir -p $(dir $(1))
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(1)"; fi
endef

PNR_ENV = DESIGN=$(call design_of,$(1)) BUILD_DIR=$(BUILD)/$(1) MEQ_GRADE=$(call grade_of,$(1)) BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" \
          POWER_TEST_VCD=$(BUILD)/$(1)/workload/window.vcd POWER_TEST_SCOPE=$(subst .,/,$(POWER_SCOPE_$(call design_of,$(1))))

# Equivalence of each level's last netlist with its RTL, scan shift and reset X simulations, and the
# workload power of the layouts at TT. They are read ahead of the stage rules, whose recipes pass the
# workload's scope (POWER_SCOPE_*) to the layout stages.
include eco1.mk
include tools/equiv.mk
include tools/sim.mk
include tools/power.mk

# Without a target, make builds the base's layouts to their final stage.
.DEFAULT_GOAL := final

# ============================================================================
# Stage recipes
# ============================================================================

define recipe_synth
	DESIGN=$(call design_of,$(1)) MEQ_GRADE=$(call grade_of,$(1)) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$(MEMORY_LIBS) $(foreach view,$(BLOCK_VIEWS_$(1)),$(view)_ss.lib)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_FILE=constraints/$(call design_of,$(1)).sdc \
	  $(SYNTH_RUN) > $(BUILD)/$(1)/synth.log 2>&1
endef

define recipe_pnr
	$(PNR_ENV) $(PNR_RUN) -log $(BUILD)/$(1)/$(2).log flow/$(2).tcl > /dev/null
endef

# The memories ship without a layout, so their cells stay empty in the GDS. The top takes in the partitions'
# own GDS.
define recipe_final
	$(call recipe_pnr,$(1),final)
	$(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/$(1)/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(if $(call grade_of,$(1)),$(SLVT_LEF)) \
	        $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef \
	        $(foreach view,$(BLOCK_VIEWS_$(1)),$(view).lef) \
	  --gds $(call gds_files,$(1)) $(BLOCK_GDS_$(1)) --allow-empty 'fakeram.*' --out $(BUILD)/$(1)/6_final.gds > $(BUILD)/$(1)/merge_gds.log 2>&1
endef

# One session a corner, from the routed layout and from constraints without the port drivers, which name the
# slow library. The partitions' views serve the top, and the top's serve the chip.
define recipe_abstract
	grep -v set_driving_cell constraints/$(call design_of,$(1)).sdc > $(BUILD)/$(1)/abstract.sdc
	for corner in SS FF TT; do \
	  $(PNR_ENV) CORNER=$$$$corner SDC_FILE=$(BUILD)/$(1)/abstract.sdc \
	    $(PNR_RUN) -log $(BUILD)/$(1)/abstract_$$$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done
endef

define stage_rule
$(BUILD)/$(1)/$(2).stamp: $(call previous_$(2),$(1)) FORCE
	$$(call hash_inputs,$$@,$(call inputs_$(2),$(1)))

$(BUILD)/$(1)/$(call output_$(2),$(1)): $(BUILD)/$(1)/$(2).stamp
	$(if $(filter synth abstract final,$(2)),$(call recipe_$(2),$(1)),$(call recipe_pnr,$(1),$(2)))

$(2)-$(1): $(BUILD)/$(1)/$(call output_$(2),$(1))
.PHONY: $(2)-$(1)
endef

$(foreach level,$(ALL_LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))
$(foreach level,$(ALL_LEVELS),$(foreach stage,$(BACK_END),$(eval $(call stage_rule,$(level),$(stage)))))
$(foreach level,$(ALL_LEVELS),$(eval $(call stage_rule,$(level),abstract)))

# The tops' synthesis reads the partitions' views.
$(foreach top,$(filter meq_slice%,$(ALL_LEVELS)),$(foreach view,$(BLOCK_VIEWS_$(top)),\
  $(eval $(view)_ss.lib $(view)_ff.lib $(view)_tt.lib: $(view).lef)))
$(foreach level,$(filter meq_lane% meq_corr%,$(ALL_LEVELS)),\
  $(eval $(BUILD)/$(level)/$(call design_of,$(level)).lef: $(BUILD)/$(level)/abstract.stamp))

# ============================================================================
# Groups
# ============================================================================

$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))
$(foreach stage,$(BACK_END),$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))
abstract: $(foreach level,$(LEVELS),abstract-$(level))

check-floorplan-%: $(BUILD)/%/4_place.odb
	$(call PNR_ENV,$*) $(PNR_RUN) -log $(BUILD)/$*/check_floorplan.log flow/check_floorplan.tcl > /dev/null

check-floorplan: $(foreach level,$(LEVELS),check-floorplan-$(level))

# ============================================================================
# Pictures
# ============================================================================

# Drawn by the open layout viewer from the placed and the final DEF
picture-%: $(BUILD)/%/4_place.odb
	$(call PNR_ENV,$*) STAGE=4_place IMAGE=$(BUILD)/$*/4_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

picture-final-%: $(BUILD)/%/6_final.gds
	$(call PNR_ENV,$*) STAGE=6_final IMAGE=$(BUILD)/$*/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture_final.log 2>&1

# Pictures of the documents, drawn afresh in PICTURE_DIR and copied to IMAGE_DIR
PICTURE_DIR ?= $(BUILD)/pictures
IMAGE_DIR   ?= doc/images

# Level, folder of its final DEF, picture name. An old picture is removed first, so that a failed drawing
# cannot leave it to be copied.
define draw_final
	@mkdir -p $(PICTURE_DIR) $(IMAGE_DIR)
	rm -f $(PICTURE_DIR)/$(3).png
	DESIGN=$(1) BUILD_DIR=$(2) BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))" STAGE=6_final IMAGE=$(PICTURE_DIR)/$(3).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PICTURE_DIR)/$(3).log 2>&1
	cp $(PICTURE_DIR)/$(3).png $(IMAGE_DIR)/$(3).png
endef

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)
	$(call draw_final,meq_lane,$(BUILD)/meq_lane,meq_lane_final)
	$(call draw_final,meq_corr,$(BUILD)/meq_corr,meq_corr_final)
	$(call draw_final,meq_slice,$(BUILD)/meq_slice,meq_slice_final)

pictures-revb: $(BUILD)/meq_slice_revb/6_final.gds
	$(call draw_final,meq_slice,$(BUILD)/meq_slice_revb,meq_slice_revb_final)

.PHONY: pictures pictures-revb

# ============================================================================
# Own checks of the final layouts
# ============================================================================

FINAL_GDS = $(foreach level,$(LEVELS),$(BUILD)/$(level)/6_final.gds)

# Spare-cell report of each final database: one session a level, then one report of all
SPARE_LEVELS ?= $(LEVELS)
SPARES_OUT   ?= $(BUILD)/spares$(GRADE_SUFFIX)
spares: $(foreach level,$(SPARE_LEVELS),$(BUILD)/$(level)/6_final.gds)
	@mkdir -p $(SPARES_OUT)
	rm -f $(SPARES_OUT)/spares.rpt $(SPARES_OUT)/spares.metrics
	for level in $(SPARE_LEVELS); do \
	  SPARES_LEVEL=$$level SPARES_ODB=$(BUILD)/$$level/6_final.odb SPARES_DIR=$(SPARES_OUT) \
	    $(PNR_RUN) -log $(SPARES_OUT)/$$level.log flow/spare_report.tcl > /dev/null || exit 1; \
	  cat $(SPARES_OUT)/$$level.rpt >> $(SPARES_OUT)/spares.rpt; \
	  cat $(SPARES_OUT)/$$level.metrics >> $(SPARES_OUT)/spares.metrics; \
	done
	grep -v '^ *cluster' $(SPARES_OUT)/spares.rpt

.PHONY: spares

# The checks of signoff/pending's rows, on set inputs and on the project's own rows
check-pending:
	tclsh tests/pending/test_pending.tcl
	$(PYTHON_EXE) tests/pending/test_check_metrics.py

.PHONY: check-pending

# Utilization, channels, outline, layers, SLVT share, cell counts and the slice's port budgets
# A grade's checks write beside the base's, in folders that carry its name.
check-targets: $(FINAL_GDS)
	mkdir -p $(BUILD)/targets$(GRADE_SUFFIX)
	BUILD=$(BUILD) TARGETS_DIR=$(BUILD)/targets$(GRADE_SUFFIX) TARGETS_GRADE=$(GRADE) MEQ_GRADE=$(GRADE) \
	  $(PNR_RUN) -log $(BUILD)/targets$(GRADE_SUFFIX)/check_targets.log flow/check_targets.tcl > /dev/null

# Revision B's top in place of the base top, and its constraints' budgets beside the base's. It stays apart
# from check-targets, so that the base check never waits for the ECO. The GDS is the ECO's last output.
REVISION_B_TOP = $(BUILD)/meq_slice_revb/6_final

check-targets-revb: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/6_final.gds) $(REVISION_B_TOP).gds
	mkdir -p $(BUILD)/targets_revb
	BUILD=$(BUILD) TARGETS_DIR=$(BUILD)/targets_revb TARGETS_REVISION=B \
	  $(PNR_RUN) -log $(BUILD)/targets_revb/check_targets.log flow/check_targets.tcl > /dev/null

# ECO 1 on the base top and on revision B's
ECO1_TOP_eco1      = $(BUILD)/meq_slice_eco1/6_final
ECO1_TOP_revb_eco1 = $(BUILD)/meq_slice_revb_eco1/6_final

check-targets-eco1: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/6_final.gds) $(ECO1_TOP_eco1).gds $(ECO1_TOP_revb_eco1).gds
	for set in eco1 revb_eco1; do \
	  mkdir -p $(BUILD)/targets_$$set; \
	  BUILD=$(BUILD) TARGETS_DIR=$(BUILD)/targets_$$set TARGETS_REVISION=$$(case $$set in eco1) echo eco1;; *) echo B_eco1;; esac) \
	    $(PNR_RUN) -log $(BUILD)/targets_$$set/check_targets.log flow/check_targets.tcl > /dev/null || exit 1; \
	done

# Every set and corner runs, and the target fails after them if any failed.
flat-timing-eco1: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/6_final.gds) $(ECO1_TOP_eco1).gds $(ECO1_TOP_revb_eco1).gds
	status=0; \
	for set in eco1 revb_eco1; do \
	  mkdir -p $(BUILD)/flat_$$set; \
	  top=$(BUILD)/meq_slice_$$set/6_final; \
	  sdc=$$(case $$set in eco1) echo constraints/meq_slice.sdc;; *) echo constraints/meq_slice_revb.sdc;; esac); \
	  for corner in SS FF; do \
	    CORNER=$$corner OUT_DIR=$(BUILD)/flat_$$set LEVELS_DIR=$(BUILD) TOP_NETLIST=$$top.v TOP_SPEF=$$top.spef \
	      TOP_SDC=$$sdc $(PNR_RUN) -log $(BUILD)/flat_$$set/flat_$$corner.log flow/flat_timing.tcl > /dev/null \
	      || { echo "flat timing of $$set at $$corner failed"; status=1; }; \
	  done; \
	done; \
	exit $$status

eco1-configs:
	$(PYTHON_EXE) flow/eco1_configs.py --check

spares-eco1:
	$(MAKE) spares SPARE_LEVELS="meq_slice_eco1 meq_slice_revb_eco1" SPARES_OUT=$(BUILD)/spares_eco1

.PHONY: check-targets-eco1 flat-timing-eco1 eco1-configs spares-eco1

# Setup and hold through every level at once, from each level's final netlist and parasitics, one corner a
# session
flat-timing: $(FINAL_GDS)
	mkdir -p $(BUILD)/flat$(GRADE_SUFFIX)
	for corner in SS FF; do \
	  CORNER=$$corner OUT_DIR=$(BUILD)/flat$(GRADE_SUFFIX) LEVELS_DIR=$(BUILD) MEQ_GRADE=$(GRADE) \
	    $(PNR_RUN) -log $(BUILD)/flat$(GRADE_SUFFIX)/flat_$$corner.log flow/flat_timing.tcl > /dev/null || exit 1; \
	done

flat-timing-revb: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/6_final.gds) $(REVISION_B_TOP).gds \
                  constraints/meq_slice_revb.sdc
	mkdir -p $(BUILD)/flat_revb
	for corner in SS FF; do \
	  CORNER=$$corner OUT_DIR=$(BUILD)/flat_revb LEVELS_DIR=$(BUILD) TOP_NETLIST=$(REVISION_B_TOP).v \
	    TOP_SPEF=$(REVISION_B_TOP).spef TOP_SDC=constraints/meq_slice_revb.sdc \
	    $(PNR_RUN) -log $(BUILD)/flat_revb/flat_$$corner.log flow/flat_timing.tcl > /dev/null || exit 1; \
	done

.PHONY: check-targets-revb flat-timing-revb

# ============================================================================
# Memory scaling
# ============================================================================

# Slews and loads at the memories' pins of the correlator's final layouts at each grade and corner, and the
# scaling of the memories' timing that the kit's sequential tables give over them. Both outputs are
# committed; the correlator's stages read the second, so a new one rebuilds them.
MEMORY_PIN_LEVELS := meq_corr $(addprefix meq_corr_,$(GRADES))

memory-pins: $(foreach level,$(MEMORY_PIN_LEVELS),$(BUILD)/$(level)/6_final.gds)
	mkdir -p $(BUILD)/memory_pins
	for level in $(MEMORY_PIN_LEVELS); do \
	  for corner in SS TT FF; do \
	    DESIGN=meq_corr BUILD_DIR=$(BUILD)/$$level MEQ_GRADE=$$(echo $$level | sed -n 's/^meq_corr_//p') CORNER=$$corner \
	      OUT_CSV=$(BUILD)/memory_pins/$${level}_$$corner.csv \
	      $(PNR_RUN) -log $(BUILD)/memory_pins/$${level}_$$corner.log flow/memory_pins.tcl > /dev/null || exit 1; \
	  done; \
	done
	{ echo "# Generated by flow/memory_pins.tcl (make memory-pins) from the final layouts of $(MEMORY_PIN_LEVELS)"; \
	  head -n 1 $(BUILD)/memory_pins/meq_corr_SS.csv; \
	  for level in $(MEMORY_PIN_LEVELS); do for corner in SS TT FF; do \
	    tail -n +2 $(BUILD)/memory_pins/$${level}_$$corner.csv; done; done; } > constraints/memory_pins.csv

memory-derates:
	$(PYTHON_EXE) flow/memory_derates.py --kit $(LIB_DIR) --flavours LVT RVT SLVT --pins constraints/memory_pins.csv \
	  --out $(MEMORY_SDC)

# Worst slack of the memories' read, address, data and enable paths at SS and FF in both modes, with the
# level's own WNS and TNS beside them
memory-timing: $(foreach level,$(MEMORY_PIN_LEVELS),$(BUILD)/$(level)/6_final.gds)
	mkdir -p $(BUILD)/memory_timing
	for level in $(MEMORY_PIN_LEVELS); do \
	  for corner in SS FF; do \
	    DESIGN=meq_corr BUILD_DIR=$(BUILD)/$$level MEQ_GRADE=$$(echo $$level | sed -n 's/^meq_corr_//p') CORNER=$$corner \
	      OUT_CSV=$(BUILD)/memory_timing/$${level}_$$corner.csv \
	      $(PNR_RUN) -log $(BUILD)/memory_timing/$${level}_$$corner.log flow/memory_timing.tcl > /dev/null || exit 1; \
	    cat $(BUILD)/memory_timing/$${level}_$$corner.csv; \
	  done; \
	done

.PHONY: memory-pins memory-derates memory-timing

# ============================================================================
# Sign-off
# ============================================================================

# The sign-off command judges every level's routed layout, the partitions before the top and one run at a
# time, then revision B's ECO on the routed top, and the project's own checks follow. Every step runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS passes --release for a release.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS  := $(LEVELS) meq_slice_revb meq_slice_eco1 meq_slice_revb_eco1
OWN_CHECKS    := check-pending check-targets flat-timing equiv scan-sim xcheck
REVB_CHECKS   := check-eco check-eco-faults check-frozen-except check-targets-revb flat-timing-revb equiv-meq_slice_revb equiv-revb-base
ECO1_CHECKS   := eco1-configs eco1-bench eco1-bench-mutants eco1-bench-gates spares-eco1 equiv-meq_slice_eco1 \
                 equiv-meq_slice_eco1-start equiv-meq_slice_revb_eco1 equiv-meq_slice_revb_eco1-start \
                 check-targets-eco1 flat-timing-eco1

# The speed grades follow the base: their three levels, then their own checks, each grade in a make of its own.
GRADE_LEVELS  := $(foreach grade,$(GRADES),$(addsuffix _$(grade),$(BASE_LEVELS)))
GRADE_CHECKS  := grade-configs check-floorplan check-targets flat-timing equiv scan-sim xcheck-netlist spares

signoff: final abstract eco eco1 $(foreach level,$(GRADE_LEVELS),final-$(level) abstract-$(level))
	mkdir -p $(BUILD)/signoff
	status=0; \
	for run in $(SIGNOFF_RUNS) $(GRADE_LEVELS); do \
	  signoff run signoff/$$run.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$run \
	    > $(BUILD)/signoff/$$run.log 2>&1 || status=1; \
	  echo "$$run: $$(tail -n 1 $(BUILD)/signoff/$$run.log)"; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) spares $(REVB_CHECKS) $(ECO1_CHECKS) || status=1; \
	for grade in $(GRADES); do $(MAKE) -k GRADE=$$grade $(GRADE_CHECKS) || status=1; done; \
	exit $$status

# One speed grade alone (GRADE=1500): its three levels through sign-off, then its own checks.
signoff-grade: $(foreach level,$(LEVELS),final-$(level) abstract-$(level))
	@test -n "$(GRADE)" || { echo "signoff-grade: name the grade, as in GRADE=1500"; exit 1; }
	mkdir -p $(BUILD)/signoff
	status=0; \
	for run in $(LEVELS); do \
	  signoff run signoff/$$run.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$run \
	    > $(BUILD)/signoff/$$run.log 2>&1 || status=1; \
	  echo "$$run: $$(tail -n 1 $(BUILD)/signoff/$$run.log)"; \
	done; \
	$(MAKE) -k GRADE=$(GRADE) $(GRADE_CHECKS) || status=1; \
	exit $$status

# Hashes of the base's final DEFs: the taped-out base, revision B and ECO 1 on both tops
BASE_DEFS := $(foreach level,$(BASE_LEVELS) meq_slice_revb meq_slice_eco1 meq_slice_revb_eco1,$(BUILD)/$(level)/6_final.def)

base-hashes: final eco eco1
	sha256sum $(BASE_DEFS)

grade-configs:
	$(PYTHON_EXE) flow/grade_configs.py --check

.PHONY: grade-configs

FORCE:
.PHONY: FORCE $(STAGES) $(BACK_END) abstract check-floorplan check-targets flat-timing signoff signoff-grade base-hashes

include eco.mk
include eco_checks.mk
include handoff.mk
