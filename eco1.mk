# ----------------------------------------------------------------------------
# eco1.mk    Metal-only functional ECO 1 on the routed tops of both revisions
# ----------------------------------------------------------------------------

# The change's RTL, model, specification and testbench are a patch on a copy of the sources; the base's own
# sources stay as they are. The copy is synthesized for the sign-off's equivalence against the ECO.
ECO1_PATCH = eco/meq_slice_eco1.patch
ECO1_SRC   = $(BUILD)/eco1/src
ECO1_SYNTH = $(BUILD)/eco1/synth
ECO1_COPY  = rtl model tb tests/cases doc/interface.rst doc/specification.rst

ECO1_RTL_FILES = $(wildcard $(ECO1_SRC)/rtl/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard $(ECO1_SRC)/rtl/*.sv)))

# ============================================================================
# Patched sources and their synthesis
# ============================================================================

$(ECO1_SRC)/patched.stamp: $(ECO1_PATCH) $(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/models/*.v) \
                           tests/cases/gen_cases.py doc/interface.rst doc/specification.rst
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	tar cf - $(ECO1_COPY) | tar xf - -C $(ECO1_SRC)
	cd $(ECO1_SRC) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO1_PATCH)
	cd $(ECO1_SRC) && $(PYTHON_EXE) tests/cases/gen_cases.py > gen_cases.log
	touch $@

eco1-src: $(ECO1_SRC)/patched.stamp

$(ECO1_SYNTH)/1_synth.v: $(ECO1_SRC)/patched.stamp $(SYNTH_SCRIPT) tools/tools.mk constraints/meq_slice.sdc \
                         $(BLOCK_FILES_meq_slice)
	rm -rf $(ECO1_SYNTH)
	mkdir -p $(ECO1_SYNTH)
	DESIGN=meq_slice OUT_DIR=$(ECO1_SYNTH) THREADS=$(THREADS) RTL_FILES="$(ECO1_RTL_FILES)" \
	  LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$(MEMORY_LIBS) $(foreach view,$(BLOCK_VIEWS_meq_slice),$(view)_ss.lib)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_FILE=constraints/meq_slice.sdc \
	  $(SYNTH_RUN) > $(ECO1_SYNTH)/synth.log 2>&1

eco1-synth: $(ECO1_SYNTH)/1_synth.v

# ============================================================================
# The ECO on each revision's routed top
# ============================================================================

# Revision, folder, start database, constraints
ECO1_DIR_base  = $(BUILD)/meq_slice_eco1
ECO1_DIR_revb  = $(BUILD)/meq_slice_revb_eco1
ECO1_FROM_base = $(BUILD)/meq_slice
ECO1_FROM_revb = $(BUILD)/meq_slice_revb
ECO1_SDC_base  = constraints/meq_slice.sdc
ECO1_SDC_revb  = constraints/meq_slice_revb.sdc

inputs_eco1 = $(ECO1_FROM_$(1))/6_final.odb $(ECO1_SDC_$(1)) constraints/meq_slice.sdc flow/meq_slice.tcl \
              flow/scenes.tcl flow/eco1.tcl flow/pending.tcl signoff/pending flow/merge_gds.py flow/def_layers.py \
              $(GDS_FILES) $(FLOW_COMMON) $(BLOCK_FILES_meq_slice) $(BLOCK_GDS_meq_slice)

define eco1_rules
$(ECO1_DIR_$(1))/eco.stamp: $(ECO1_FROM_$(1))/6_final.gds $(BLOCK_GDS_meq_slice) FORCE
	$$(call hash_inputs,$$@,$(call inputs_eco1,$(1)))

# The script writes only into its folder. Results of an earlier run go first, so that a failed run leaves
# none behind. The layers whose shapes changed are found by comparing the start's DEF with the result's.
$(ECO1_DIR_$(1))/6_final.gds: $(ECO1_DIR_$(1))/eco.stamp
	rm -f $(ECO1_DIR_$(1))/6_final.* $(ECO1_DIR_$(1))/eco_routed.* $(ECO1_DIR_$(1))/eco1_*
	mkdir -p $(ECO1_DIR_$(1))
	cp $(ECO1_FROM_$(1))/6_final.odb $(ECO1_DIR_$(1))/eco_start.odb
	$(call PNR_ENV,meq_slice) ECO_DIR=$(ECO1_DIR_$(1)) ECO_SDC=$(ECO1_SDC_$(1)) \
	  $(PNR_RUN) -log $(ECO1_DIR_$(1))/eco.log flow/eco1.tcl > /dev/null
	$(PYTHON_EXE) flow/def_layers.py $(ECO1_FROM_$(1))/6_final.def $(ECO1_DIR_$(1))/6_final.def \
	  > $(ECO1_DIR_$(1))/eco1_layers.txt
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO1_DIR_$(1))/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef \
	        $(PLATFORM)/lef/fakeram7_256x32.lef $(foreach view,$(BLOCK_VIEWS_meq_slice),$(view).lef) \
	  --gds $(GDS_FILES) $(BLOCK_GDS_meq_slice) --allow-empty 'fakeram.*' --out $(ECO1_DIR_$(1))/6_final.gds \
	  > $(ECO1_DIR_$(1))/merge_gds.log 2>&1
endef

$(eval $(call eco1_rules,base))
$(eval $(call eco1_rules,revb))

eco1: $(ECO1_DIR_base)/6_final.gds $(ECO1_DIR_revb)/6_final.gds eco1-synth

.PHONY: eco1 eco1-src eco1-synth
