# ----------------------------------------------------------------------------
# equiv.mk    Last netlists of the flow proved against the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR   = $(BUILD)/equiv
EQUIV_WALL ?= 1800
EQUIV_RUN  := tools/equiv.sh

equiv_macro_libs = $(MEMORY_LIBS) $(foreach view,$(BLOCK_VIEWS_$(1)),$(view)_ss.lib)

# Every level ends at its routed final database.
EQUIV_STAGE_meq_lane  = 6_final
EQUIV_STAGE_meq_corr  = 6_final
EQUIV_STAGE_meq_slice = 6_final

# ============================================================================
# One level
# ============================================================================

# Synthesis runs again to write its inner stages, which guide the proof. They fit only the netlist that
# was placed, so the second run must give that netlist byte for byte.
.SECONDEXPANSION:
equiv-%: $(BUILD)/%/$$(EQUIV_STAGE_$$*).odb
	rm -rf $(EQUIV_DIR)/$*/in $(EQUIV_DIR)/$*/synth
	mkdir -p $(EQUIV_DIR)/$*/in $(EQUIV_DIR)/$*/synth
	DESIGN=$* OUT_DIR=$(EQUIV_DIR)/$*/synth THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$(call equiv_macro_libs,$*)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_FILE=constraints/$*.sdc STAGES_DIR=$(EQUIV_DIR)/$*/in/stages \
	  $(SYNTH_RUN) > $(EQUIV_DIR)/$*/synth/synth.log 2>&1
	cmp $(EQUIV_DIR)/$*/synth/1_synth.v $(BUILD)/$*/1_synth.v
	$(call PNR_ENV,$*) STAGE=$(EQUIV_STAGE_$*) NETLIST_FILE=$(EQUIV_DIR)/$*/last.v \
	  $(PNR_RUN) -log $(EQUIV_DIR)/$*/write_netlist.log flow/write_netlist.tcl > /dev/null
	EQUIV_WORK=$(EQUIV_DIR)/$* NETLIST_FILE=$(EQUIV_DIR)/$*/last.v SDC_FILE=constraints/$*.sdc \
	  THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SS_LIBS)" \
	  MACRO_LIBS="$(call equiv_macro_libs,$*)" $(EQUIV_RUN) $*

# ============================================================================
# All levels
# ============================================================================

equiv: $(addprefix equiv-,$(LEVELS))

.PHONY: equiv
