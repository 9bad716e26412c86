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
$(foreach level,$(ALL_LEVELS),$(eval EQUIV_STAGE_$(level) = 6_final))

# ============================================================================
# One level
# ============================================================================

# Synthesis runs again to write its inner stages, which guide the proof. They fit only the netlist that
# was placed, so the second run must give that netlist byte for byte.
.SECONDEXPANSION:
equiv-%: $(BUILD)/%/$$(EQUIV_STAGE_$$*).odb
	rm -rf $(EQUIV_DIR)/$*/in $(EQUIV_DIR)/$*/synth
	mkdir -p $(EQUIV_DIR)/$*/in $(EQUIV_DIR)/$*/synth
	DESIGN=$(call design_of,$*) MEQ_GRADE=$(call grade_of,$*) OUT_DIR=$(EQUIV_DIR)/$*/synth THREADS=$(THREADS) \
	  RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$(call equiv_macro_libs,$*)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_FILE=constraints/$(call design_of,$*).sdc \
	  STAGES_DIR=$(EQUIV_DIR)/$*/in/stages \
	  $(SYNTH_RUN) > $(EQUIV_DIR)/$*/synth/synth.log 2>&1
	cmp $(EQUIV_DIR)/$*/synth/1_synth.v $(BUILD)/$*/1_synth.v
	$(call PNR_ENV,$*) STAGE=$(EQUIV_STAGE_$*) NETLIST_FILE=$(EQUIV_DIR)/$*/last.v \
	  $(PNR_RUN) -log $(EQUIV_DIR)/$*/write_netlist.log flow/write_netlist.tcl > /dev/null
	EQUIV_WORK=$(EQUIV_DIR)/$* NETLIST_FILE=$(EQUIV_DIR)/$*/last.v SDC_FILE=constraints/$(call design_of,$*).sdc \
	  THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SS_LIBS)" \
	  MACRO_LIBS="$(call equiv_macro_libs,$*)" $(EQUIV_RUN) $(call design_of,$*)

# ============================================================================
# Revision B
# ============================================================================

REVB_DIR        = $(BUILD)/meq_slice_revb
REVB_EQUIV      = $(EQUIV_DIR)/meq_slice_revb
REVB_BASE_EQUIV = $(EQUIV_DIR)/meq_slice_revb_base

# The ECO changes no RTL, so its routed netlist is proved as the base's is, guided by the stages of the base's
# own synthesis. The clocks are read from the base's constraints, which revision B's source.
equiv-meq_slice_revb: $(REVB_DIR)/6_final.odb
	rm -rf $(REVB_EQUIV)/in $(REVB_EQUIV)/synth
	mkdir -p $(REVB_EQUIV)/in $(REVB_EQUIV)/synth
	DESIGN=meq_slice OUT_DIR=$(REVB_EQUIV)/synth THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$(call equiv_macro_libs,meq_slice)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_FILE=constraints/meq_slice.sdc STAGES_DIR=$(REVB_EQUIV)/in/stages \
	  $(SYNTH_RUN) > $(REVB_EQUIV)/synth/synth.log 2>&1
	cmp $(REVB_EQUIV)/synth/1_synth.v $(BUILD)/meq_slice/1_synth.v
	DESIGN=meq_slice BUILD_DIR=$(REVB_DIR) STAGE=6_final NETLIST_FILE=$(REVB_EQUIV)/last.v \
	  $(PNR_RUN) -log $(REVB_EQUIV)/write_netlist.log flow/write_netlist.tcl > /dev/null
	EQUIV_WORK=$(REVB_EQUIV) NETLIST_FILE=$(REVB_EQUIV)/last.v SDC_FILE=constraints/meq_slice.sdc \
	  THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) RTL_FILES="$(RTL_FILES)" LIB_FILES="$(SS_LIBS)" \
	  MACRO_LIBS="$(call equiv_macro_libs,meq_slice)" $(EQUIV_RUN) meq_slice

# The ECO's routed netlist against the base's, register by register with the scan chains in
equiv-revb-base: $(BUILD)/meq_slice/6_final.odb $(REVB_DIR)/6_final.odb
	rm -rf $(REVB_BASE_EQUIV)
	mkdir -p $(REVB_BASE_EQUIV)
	DESIGN=meq_slice BUILD_DIR=$(BUILD)/meq_slice STAGE=6_final NETLIST_FILE=$(REVB_BASE_EQUIV)/base.v \
	  $(PNR_RUN) -log $(REVB_BASE_EQUIV)/write_base.log flow/write_netlist.tcl > /dev/null
	DESIGN=meq_slice BUILD_DIR=$(REVB_DIR) STAGE=6_final NETLIST_FILE=$(REVB_BASE_EQUIV)/revb.v \
	  $(PNR_RUN) -log $(REVB_BASE_EQUIV)/write_revb.log flow/write_netlist.tcl > /dev/null
	EQUIV_WORK=$(REVB_BASE_EQUIV) GOLDEN_NETLIST=$(REVB_BASE_EQUIV)/base.v NETLIST_FILE=$(REVB_BASE_EQUIV)/revb.v \
	  SDC_FILE=constraints/meq_slice.sdc THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) LIB_FILES="$(SS_LIBS)" \
	  MACRO_LIBS="$(call equiv_macro_libs,meq_slice)" $(EQUIV_RUN) meq_slice

.PHONY: equiv-meq_slice_revb equiv-revb-base

# ============================================================================
# All levels
# ============================================================================

equiv: $(addprefix equiv-,$(LEVELS))

.PHONY: equiv

# ============================================================================
# ECO 1
# ============================================================================

# The ECO's routed netlist against the patched RTL, guided by the stages of the patched RTL's own synthesis,
# which must give the netlist that sign-off's equivalence reads (files.synth) byte for byte.
define equiv_eco1
$(EQUIV_DIR)/$(1)/done: $(BUILD)/$(1)/6_final.odb $(ECO1_SYNTH)/1_synth.v
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/synth
	DESIGN=meq_slice OUT_DIR=$(EQUIV_DIR)/$(1)/synth THREADS=$(THREADS) RTL_FILES="$$(ECO1_RTL_FILES)" \
	  LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$$(call equiv_macro_libs,meq_slice)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_FILE=constraints/meq_slice.sdc STAGES_DIR=$(EQUIV_DIR)/$(1)/in/stages \
	  $(SYNTH_RUN) > $(EQUIV_DIR)/$(1)/synth/synth.log 2>&1
	cmp $(EQUIV_DIR)/$(1)/synth/1_synth.v $(ECO1_SYNTH)/1_synth.v
	DESIGN=meq_slice BUILD_DIR=$(BUILD)/$(1) STAGE=6_final NETLIST_FILE=$(EQUIV_DIR)/$(1)/last.v \
	  $(PNR_RUN) -log $(EQUIV_DIR)/$(1)/write_netlist.log flow/write_netlist.tcl > /dev/null
	EQUIV_WORK=$(EQUIV_DIR)/$(1) NETLIST_FILE=$(EQUIV_DIR)/$(1)/last.v SDC_FILE=constraints/meq_slice.sdc \
	  THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) RTL_FILES="$$(ECO1_RTL_FILES)" LIB_FILES="$(SS_LIBS)" \
	  MACRO_LIBS="$$(call equiv_macro_libs,meq_slice)" $(EQUIV_RUN) meq_slice
	touch $$@

# The ECO's routed netlist against its start's, register by register: every compare point but those of the
# patched cones (eco/meq_slice_eco1.points) must be proved equal, and each of those must differ.
$(EQUIV_DIR)/$(1)_start/done: $(BUILD)/$(1)/6_final.odb $(ECO1_FROM_$(2))/6_final.odb eco/meq_slice_eco1.points \
                               tools/eco_points.py
	rm -rf $(EQUIV_DIR)/$(1)_start
	mkdir -p $(EQUIV_DIR)/$(1)_start
	DESIGN=meq_slice BUILD_DIR=$(ECO1_FROM_$(2)) STAGE=6_final NETLIST_FILE=$(EQUIV_DIR)/$(1)_start/start.v \
	  $(PNR_RUN) -log $(EQUIV_DIR)/$(1)_start/write_start.log flow/write_netlist.tcl > /dev/null
	DESIGN=meq_slice BUILD_DIR=$(BUILD)/$(1) STAGE=6_final NETLIST_FILE=$(EQUIV_DIR)/$(1)_start/eco.v \
	  $(PNR_RUN) -log $(EQUIV_DIR)/$(1)_start/write_eco.log flow/write_netlist.tcl > /dev/null
	EQUIV_WORK=$(EQUIV_DIR)/$(1)_start GOLDEN_NETLIST=$(EQUIV_DIR)/$(1)_start/start.v \
	  NETLIST_FILE=$(EQUIV_DIR)/$(1)_start/eco.v EQUIV_DIFFERENCES=64 \
	  SDC_FILE=constraints/meq_slice.sdc THREADS=$(THREADS) EQUIV_WALL=$(EQUIV_WALL) LIB_FILES="$(SS_LIBS)" \
	  MACRO_LIBS="$$(call equiv_macro_libs,meq_slice)" $(EQUIV_RUN) meq_slice || true
	$(PYTHON_EXE) tools/eco_points.py $(EQUIV_DIR)/$(1)_start eco/meq_slice_eco1.points $(BUILD)/$(1)/eco1_spares.csv
	touch $$@

equiv-$(1): $(EQUIV_DIR)/$(1)/done
equiv-$(1)-start: $(EQUIV_DIR)/$(1)_start/done
.PHONY: equiv-$(1) equiv-$(1)-start
endef

$(eval $(call equiv_eco1,meq_slice_eco1,base))
$(eval $(call equiv_eco1,meq_slice_revb_eco1,revb))
