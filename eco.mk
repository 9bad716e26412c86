# ----------------------------------------------------------------------------
# eco.mk    Revision B ECO of the slice top on its routed base
# ----------------------------------------------------------------------------

ECO_DIR = $(BUILD)/meq_slice_revb

inputs_eco = $(BUILD)/meq_slice/6_final.odb constraints/meq_slice.sdc constraints/meq_slice_revb.sdc \
             flow/meq_slice.tcl flow/scenes.tcl flow/eco_revb.tcl flow/merge_gds.py $(GDS_FILES) \
             $(FLOW_COMMON) $(BLOCK_FILES_meq_slice) $(BLOCK_GDS_meq_slice)

# ============================================================================
# ECO on a copy of the routed base
# ============================================================================

$(ECO_DIR)/eco.stamp: $(BUILD)/meq_slice/6_final.gds $(BLOCK_GDS_meq_slice) FORCE
	$(call hash_inputs,$@,$(inputs_eco))

# The script reads DESIGN=meq_slice for the level's settings and writes only into ECO_DIR. Results of an
# earlier run go first, so that a failed run leaves none behind.
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/eco.stamp
	rm -f $(ECO_DIR)/6_final.* $(ECO_DIR)/eco_routed.*
	cp $(BUILD)/meq_slice/6_final.odb $(ECO_DIR)/eco_start.odb
	$(call PNR_ENV,meq_slice) ECO_DIR=$(ECO_DIR) $(PNR_RUN) -log $(ECO_DIR)/eco.log flow/eco_revb.tcl > /dev/null
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_DIR)/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef \
	        $(PLATFORM)/lef/fakeram7_256x32.lef $(foreach view,$(BLOCK_VIEWS_meq_slice),$(view).lef) \
	  --gds $(GDS_FILES) $(BLOCK_GDS_meq_slice) --allow-empty 'fakeram.*' --out $(ECO_DIR)/6_final.gds \
	  > $(ECO_DIR)/merge_gds.log 2>&1

eco: $(ECO_DIR)/6_final.gds

.PHONY: eco
