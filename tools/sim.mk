# ----------------------------------------------------------------------------
# sim.mk    Scan shift and reset X checks in the simulator
# ----------------------------------------------------------------------------

SIM_DIR       ?= $(BUILD)/sim
SIM_RUN        = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps
KIT_MODELS    := $(PLATFORM)/verilog/stdcell
MEMORY_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_256x32.v

# A run passes only on a clean exit whose last line is the bench's pass line.
define sim_verdict
	@tail -n 1 $(1) | grep -q '^$(2) PASS' || { tail -n 40 $(1); echo "failed: $(1)"; exit 1; }
	@tail -n 1 $(1)
endef

# ============================================================================
# Cell models
# ============================================================================

# The kit gives logic models of its RVT cells only. The LVT and SLVT cells have the
# same functions, so renamed copies of the RVT models stand in for them.
RVT_MODELS = $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)

$(SIM_DIR)/cells/models.f: $(RVT_MODELS) tools/sim.mk
	@test -n "$(RVT_MODELS)" || { echo "no cell models in $(KIT_MODELS)"; exit 1; }
	mkdir -p $(dir $@)
	rm -f $@
	for model in $(RVT_MODELS); do \
	  echo "-v $$model" >> $@; \
	  for flavour in L:LVT SL:SLVT; do \
	    copy=$(dir $@)$$(basename $$model | sed "s/_RVT_/_$${flavour#*:}_/"); \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$${flavour%%:*}/g" $$model > $$copy; \
	    echo "-v $$copy" >> $@; \
	  done; \
	done

# ============================================================================
# Scan shift
# ============================================================================

SCAN_CHAINS_meq_lane   := 4
SCAN_CHAINS_meq_corr   := 4
SCAN_CHAINS_meq_slice  := 24
SCAN_DEFINES_meq_slice := +define+SCAN_PORT_CLOCK

# The slice runs with its partitions' placed netlists linked in, so chains 0 to 19 are shifted through them.
SCAN_LINKED_meq_slice  := meq_lane meq_corr

# SCAN_NETLIST_LEVEL points a run at another netlist of that level. A grade's top links its grade's
# partitions.
scan_netlist = $(or $(SCAN_NETLIST_$(1)),$(SIM_DIR)/scan/$(1)/4_place.v)
scan_levels  = $(addsuffix $(call grade_suffix,$(call grade_of,$(1))),$(SCAN_LINKED_$(call design_of,$(1)))) $(1)

$(SIM_DIR)/scan/%/4_place.v: $(BUILD)/%/4_place.odb flow/write_netlist.tcl
	mkdir -p $(dir $@)
	$(call PNR_ENV,$*) NETLIST_FILE=$@ $(PNR_RUN) -log $(dir $@)write_netlist.log flow/write_netlist.tcl > /dev/null

define scan_rule
scan-sim-$(1): $(SIM_DIR)/cells/models.f tests/scan/scan_shift_tb.sv tests/scan/chain_plan.py \
               $(foreach level,$(call scan_levels,$(1)),$(call scan_netlist,$(level)) $(BUILD)/$(level)/place.log)
	mkdir -p $(SIM_DIR)/scan/$(1)
	python3 tests/scan/chain_plan.py --level $(call design_of,$(1)) --chains $(SCAN_CHAINS_$(call design_of,$(1))) \
	  --out $(SIM_DIR)/scan/$(1)/chains.f \
	  $(foreach level,$(call scan_levels,$(1)),--log $(call design_of,$(level))=$(BUILD)/$(level)/place.log \
	    --netlist $(call design_of,$(level))=$(call scan_netlist,$(level)))
	$(SIM_RUN) -nospecify -f $(SIM_DIR)/cells/models.f $(addprefix -v ,$(MEMORY_MODELS)) \
	  $(foreach level,$(call scan_levels,$(1)),$(call scan_netlist,$(level))) tests/scan/scan_shift_tb.sv \
	  --top scan_shift_tb -f $(SIM_DIR)/scan/$(1)/chains.f \
	  +define+SCAN_TOP=$(call design_of,$(1)) +define+SCAN_CHAINS=$(SCAN_CHAINS_$(call design_of,$(1))) \
	  $(SCAN_DEFINES_$(call design_of,$(1))) \
	  > $(SIM_DIR)/scan/$(1)/scan.log 2>&1 || { tail -n 40 $(SIM_DIR)/scan/$(1)/scan.log; exit 1; }
	$(call sim_verdict,$(SIM_DIR)/scan/$(1)/scan.log,SCAN)

.PHONY: scan-sim-$(1)
endef

$(foreach level,$(ALL_LEVELS),$(eval $(call scan_rule,$(level))))

scan-sim: $(addprefix scan-sim-,$(LEVELS))

# ============================================================================
# Reset X check
# ============================================================================

# Two phases of rp_clk against clk: in the first the 16 clk cycles of rst_n last
# longest, in the second its 3 rp_clk cycles.
XCHECK_PHASES   := 1.313 3.9
XCHECK_NETLISTS  = $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

xcheck-rtl: tests/xcheck/slice_xcheck_tb.sv
	mkdir -p $(SIM_DIR)/xcheck
	for phase in $(XCHECK_PHASES); do \
	  log=$(SIM_DIR)/xcheck/rtl_$$phase.log; \
	  $(SIM_RUN) tb/models/ICGx1_ASAP7_75t_L.v tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v $(MEMORY_MODELS) $(RTL_FILES) tests/xcheck/slice_xcheck_tb.sv \
	    --top slice_xcheck_tb +rp_phase_ns=$$phase > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -q '^XCHECK PASS' || { tail -n 40 $$log; exit 1; }; \
	  echo "rtl, rp_clk phase $$phase: $$(tail -n 1 $$log)"; \
	done

# Synthesized netlists of all three levels, on the kit's models of every cell
xcheck-netlist: $(SIM_DIR)/cells/models.f tests/xcheck/slice_xcheck_tb.sv $(XCHECK_NETLISTS)
	mkdir -p $(SIM_DIR)/xcheck
	for phase in $(XCHECK_PHASES); do \
	  log=$(SIM_DIR)/xcheck/netlist_$$phase.log; \
	  $(SIM_RUN) -nospecify -f $(SIM_DIR)/cells/models.f $(addprefix -v ,$(MEMORY_MODELS)) $(XCHECK_NETLISTS) \
	    tests/xcheck/slice_xcheck_tb.sv --top slice_xcheck_tb +rp_phase_ns=$$phase > $$log 2>&1 || { tail -n 40 $$log; exit 1; }; \
	  tail -n 1 $$log | grep -q '^XCHECK PASS' || { tail -n 40 $$log; exit 1; }; \
	  echo "netlist, rp_clk phase $$phase: $$(tail -n 1 $$log)"; \
	done

xcheck: xcheck-rtl xcheck-netlist

.PHONY: scan-sim xcheck xcheck-rtl xcheck-netlist

# ============================================================================
# ECO 1's bench on both RTLs
# ============================================================================

# The patched bench (its copy's testbench and vectors) on the patched RTL, where its changed runs must
# pass, and on the base's RTL, where each of them must fail: that is what shows the new checks see the change.
ECO1_BENCH_RUNS  := registers offsets commit_phase reset_core reset_port reset_transfer
ECO1_BENCH_FILES  = tb/models/ICGx1_ASAP7_75t_L.v tb/models/TIEHIx1_ASAP7_75t_L.v tb/models/TIELOx1_ASAP7_75t_L.v \
                    $(MEMORY_MODELS)
ECO1_BENCH_TB     = $(ECO1_SRC)/tb/meq_tb_port.sv $(ECO1_SRC)/tb/meq_slice_tb.sv

eco1-bench: $(ECO1_SRC)/patched.stamp
	mkdir -p $(SIM_DIR)/eco1
	for run in $(ECO1_BENCH_RUNS); do \
	  log=$(SIM_DIR)/eco1/patched_$$run.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_RUN) $(ECO1_BENCH_FILES) $(ECO1_RTL_FILES) $(ECO1_BENCH_TB) --top meq_slice_tb \
	    +test=$$run +cases=$(ECO1_SRC)/tests/cases > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	  tail -n 1 $$log | grep -q '^BENCH PASS' || { tail -n 20 $$log; exit 1; }; \
	  echo "patched RTL, $$run: $$(tail -n 1 $$log) in $$seconds s"; \
	  log=$(SIM_DIR)/eco1/base_$$run.log; \
	  if $(SIM_RUN) $(ECO1_BENCH_FILES) $(RTL_FILES) $(ECO1_BENCH_TB) --top meq_slice_tb \
	       +test=$$run +cases=$(ECO1_SRC)/tests/cases > $$log 2>&1; then \
	    echo "base RTL, $$run: the patched bench passed on the base's RTL"; tail -n 5 $$log; exit 1; fi; \
	  grep -q '^MISMATCH' $$log || { echo "base RTL, $$run: failed without a mismatch"; tail -n 20 $$log; exit 1; }; \
	  echo "base RTL, $$run: fails as it must, first at: $$(grep -m1 '^MISMATCH' $$log)"; \
	done

.PHONY: eco1-bench

# A run of the patched bench ends in one of three ways: its pass line, a failure with a mismatch, or
# anything else (no start, a crash, the watchdog), which fails every target below.
eco1_verdict = if tail -n 1 $(1) | grep -q '^BENCH PASS'; then verdict=pass; \
               elif grep -q '^MISMATCH' $(1) && grep -q '^BENCH FAIL' $(1); then verdict=mismatch; \
               else verdict=broken; fi

# ============================================================================
# ECO 1's bench on mutants of the patched RTL
# ============================================================================

# Each mutant breaks one behaviour of the change, and the run beside it must fail on it with a mismatch.
# Its other runs may pass or fail with a mismatch. The unbroken copy must pass every run.
ECO1_MUTANTS                             := commit_skips_held hold_at_marker hold_port_reset \
                                            ctrl_write_drops_updates lms_en_at_marker hold_cut_write \
                                            hold_core_reset hold_core_cut port_cut_write_taken \
                                            hold_reset_late
ECO1_MUTANT_RUN_commit_skips_held        := commit_phase
ECO1_MUTANT_RUN_hold_at_marker           := offsets
ECO1_MUTANT_RUN_hold_port_reset          := reset_port
ECO1_MUTANT_RUN_ctrl_write_drops_updates := reset_core
ECO1_MUTANT_RUN_lms_en_at_marker         := commit_phase
ECO1_MUTANT_RUN_hold_cut_write           := reset_transfer
ECO1_MUTANT_RUN_hold_core_reset          := reset_core
ECO1_MUTANT_RUN_hold_core_cut            := reset_transfer
ECO1_MUTANT_RUN_port_cut_write_taken     := reset_transfer
ECO1_MUTANT_RUN_hold_reset_late          := reset_transfer
ECO1_MUTANT_DIR                           = $(SIM_DIR)/eco1/mutants
ECO1_MUTANT_PATCHES                       = $(foreach mutant,$(ECO1_MUTANTS),eco/eco1_mutants/$(mutant).patch)

eco1-bench-mutants: $(ECO1_SRC)/patched.stamp $(ECO1_MUTANT_PATCHES)
	rm -rf $(ECO1_MUTANT_DIR)
	for pair in unbroken: $(foreach mutant,$(ECO1_MUTANTS),$(mutant):$(ECO1_MUTANT_RUN_$(mutant))); do \
	  mutant=$${pair%%:*}; \
	  catcher=$${pair#*:}; \
	  dir=$(ECO1_MUTANT_DIR)/$$mutant; \
	  mkdir -p $$dir; \
	  cp -r $(ECO1_SRC)/rtl $$dir/; \
	  if [ -n "$$catcher" ]; then \
	    patch -d $$dir -p1 --no-backup-if-mismatch < eco/eco1_mutants/$$mutant.patch > $$dir/patch.log 2>&1 \
	      || { cat $$dir/patch.log; echo "$$mutant: the patch does not apply"; exit 1; }; \
	  fi; \
	  for run in $(ECO1_BENCH_RUNS); do \
	    log=$$dir/$$run.log; \
	    $(SIM_RUN) $(ECO1_BENCH_FILES) $(patsubst $(ECO1_SRC)/%,$$dir/%,$(ECO1_RTL_FILES)) $(ECO1_BENCH_TB) \
	      --top meq_slice_tb +test=$$run +cases=$(ECO1_SRC)/tests/cases > $$log 2>&1; \
	    $(call eco1_verdict,$$log); \
	    case $$verdict in \
	      pass)     echo "$$mutant, $$run: $$(tail -n 1 $$log)";; \
	      mismatch) echo "$$mutant, $$run: fails, first at: $$(grep -m1 '^MISMATCH' $$log)";; \
	      *)        echo "$$mutant, $$run: ended without its pass line or a mismatch"; tail -n 20 $$log; exit 1;; \
	    esac; \
	    if [ -z "$$catcher" ] && [ $$verdict != pass ]; then \
	      echo "$$mutant, $$run: the unbroken patched RTL must pass"; exit 1; fi; \
	    if [ "$$run" = "$$catcher" ] && [ $$verdict != mismatch ]; then \
	      echo "$$mutant: $$run passed on the mutant, so it does not see the broken behaviour"; exit 1; fi; \
	  done; \
	done

# ============================================================================
# ECO 1's bench on its routed netlists
# ============================================================================

# The routed top of each revision links its partitions' routed netlists and runs on the kit's cell models
# without timing, as in the scan and reset checks. ECO1_NETLIST_DIR points the runs at another build's
# netlists while the logs stay in this build.
ECO1_NETLIST_DIR ?= $(BUILD)
ECO1_GATE_TOPS   := meq_slice_eco1 meq_slice_revb_eco1

eco1-bench-gates: $(SIM_DIR)/cells/models.f $(ECO1_SRC)/patched.stamp
	mkdir -p $(SIM_DIR)/eco1
	for top in $(ECO1_GATE_TOPS); do \
	  netlists="$(foreach level,meq_lane meq_corr,$(ECO1_NETLIST_DIR)/$(level)/6_final.v) $(ECO1_NETLIST_DIR)/$$top/6_final.v"; \
	  for netlist in $$netlists; do \
	    test -s $$netlist || { echo "$$top: no netlist $$netlist"; exit 1; }; \
	  done; \
	  for run in $(ECO1_BENCH_RUNS); do \
	    log=$(SIM_DIR)/eco1/gates_$${top}_$$run.log; \
	    start=$$(date +%s.%N); \
	    $(SIM_RUN) -nospecify -f $(SIM_DIR)/cells/models.f $(addprefix -v ,$(MEMORY_MODELS)) $$netlists \
	      $(ECO1_BENCH_TB) --top meq_slice_tb +test=$$run +cases=$(ECO1_SRC)/tests/cases > $$log 2>&1 \
	      || { tail -n 20 $$log; echo "$$top, $$run: failed"; exit 1; }; \
	    seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f", $$2 - $$1 }'); \
	    tail -n 1 $$log | grep -q '^BENCH PASS' || { tail -n 20 $$log; echo "$$top, $$run: no pass line"; exit 1; }; \
	    echo "$$top, $$run: $$(tail -n 1 $$log) in $$seconds s"; \
	  done; \
	done

.PHONY: eco1-bench-mutants eco1-bench-gates
