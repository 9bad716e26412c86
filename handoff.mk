# ----------------------------------------------------------------------------
# handoff.mk    Pin files and views for chip integration
# ----------------------------------------------------------------------------

PINS_DIR       := $(BUILD)/pins
HANDOFF_DIR    := $(BUILD)/handoff
HANDOFF_WORK   := $(HANDOFF_DIR)/work
HANDOFF_MODES  := func shift
REVISION_B_DIR ?= $(BUILD)/meq_slice_revb

# Every level of the base, the tops of revision B and ECO 1, and every level of the 1.5 GHz grade. A subset,
# such as the base levels alone, gives a partial hand-off whose manifest lists only that subset.
HANDOFF_SETS ?= $(BASE_LEVELS) meq_slice_revb meq_slice_eco1 meq_slice_revb_eco1 $(GRADE_LEVELS)

# ============================================================================
# Sets
# ============================================================================

# The base levels' files come from their final and abstract stages. The final stage's GDS stands for all of
# its outputs, since it is the only one that make knows.
define base_set
set_level_$(1)    = $(1)
set_revision_$(1) = base
set_title_$(1)    = $(1)
set_dir_$(1)      = $(BUILD)/$(1)
set_db_$(1)       = $(BUILD)/$(1)/6_final.gds
set_final_$(1)    = $(BUILD)/$(1)/6_final.gds
set_sdc_$(1)      = $(call level_sdc,$(1))
set_views_$(1)    = $(BUILD)/$(1)/$(1)
endef
$(foreach level,$(BASE_LEVELS),$(eval $(call base_set,$(level))))

# A grade's levels are built as the base's are, in folders named after the grade, and their constraints read
# the grade's period and budgets.
define grade_set
set_level_$(1)    = $(call design_of,$(1))
set_revision_$(1) = base at $(call grade_of,$(1))
set_title_$(1)    = $(call design_of,$(1)) 1.5 GHz grade
set_dir_$(1)      = $(BUILD)/$(1)
set_db_$(1)       = $(BUILD)/$(1)/6_final.gds
set_final_$(1)    = $(BUILD)/$(1)/6_final.gds
set_sdc_$(1)      = $(call level_sdc,$(1))
set_views_$(1)    = $(BUILD)/$(1)/$(call design_of,$(1))
set_grade_$(1)    = $(call grade_of,$(1))
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_set,$(level))))

# Revision B's layout comes from the ECO, and its views are written here. Its constraints source the base's.
set_level_meq_slice_revb    = meq_slice
set_revision_meq_slice_revb = B
set_title_meq_slice_revb    = meq_slice revision B
set_dir_meq_slice_revb      = $(REVISION_B_DIR)
set_db_meq_slice_revb       = $(REVISION_B_DIR)/6_final.odb
set_final_meq_slice_revb    = $(addprefix $(REVISION_B_DIR)/6_final.,gds odb v spef)
set_sdc_meq_slice_revb      = constraints/meq_slice_revb.sdc constraints/meq_slice.sdc
# The record of every cell that the ECO touched, written by the check of the ECO against its start
set_extra_meq_slice_revb    = $(REVISION_B_DIR)/eco_cells.csv
set_views_meq_slice_revb    = $(HANDOFF_WORK)/meq_slice_revb/meq_slice

# ECO 1 on the base top and on revision B's, each with the record of the spares it used
define eco1_set
set_level_$(1)    = meq_slice
set_revision_$(1) = $(2)
set_title_$(1)    = meq_slice $(3)
set_dir_$(1)      = $(BUILD)/$(1)
set_db_$(1)       = $(BUILD)/$(1)/6_final.odb
set_final_$(1)    = $$(addprefix $(BUILD)/$(1)/6_final.,gds odb v spef)
set_sdc_$(1)      = $(4) constraints/meq_slice.sdc
set_extra_$(1)    = $(BUILD)/$(1)/eco1_spares.csv
set_views_$(1)    = $(HANDOFF_WORK)/$(1)/meq_slice
endef
$(eval $(call eco1_set,meq_slice_eco1,base ECO 1,ECO 1,constraints/meq_slice.sdc))
$(eval $(call eco1_set,meq_slice_revb_eco1,B ECO 1,revision B ECO 1,constraints/meq_slice_revb.sdc))

HANDOFF_ALL_SETS := $(BASE_LEVELS) meq_slice_revb meq_slice_eco1 meq_slice_revb_eco1 $(GRADE_LEVELS)
ifneq ($(filter-out $(HANDOFF_ALL_SETS),$(HANDOFF_SETS)),)
$(error HANDOFF_SETS names unknown sets: $(filter-out $(HANDOFF_ALL_SETS),$(HANDOFF_SETS)))
endif

# The ECO writes its database, netlist and parasitics with its GDS.
$(addprefix $(BUILD)/meq_slice_revb/6_final.,odb v spef): $(BUILD)/meq_slice_revb/6_final.gds
$(foreach set,meq_slice_eco1 meq_slice_revb_eco1,$(eval $(addprefix $(BUILD)/$(set)/6_final.,odb v spef) $(BUILD)/$(set)/eco1_spares.csv: $(BUILD)/$(set)/6_final.gds))

# ============================================================================
# Pin files
# ============================================================================

define pins_rule
$(PINS_DIR)/$(1).stamp: $(set_db_$(1)) FORCE
	$$(call hash_inputs,$$@,$(set_dir_$(1))/6_final.odb flow/write_pins.tcl tools/tools.mk)

$(PINS_DIR)/$(1).csv: $(PINS_DIR)/$(1).stamp
	ODB_FILE=$(set_dir_$(1))/6_final.odb PINS_FILE=$$@ TABLE_FILE=$(PINS_DIR)/$(1).rst PINS_NAME="$(set_title_$(1))" \
	  $$(PNR_RUN) -log $(PINS_DIR)/$(1).log flow/write_pins.tcl > /dev/null || { rm -f $$@; exit 1; }

pins-$(1): $(PINS_DIR)/$(1).csv
.PHONY: pins-$(1)
endef
$(foreach set,$(HANDOFF_ALL_SETS),$(eval $(call pins_rule,$(set))))

pins: $(foreach level,$(LEVELS),pins-$(level))

# ============================================================================
# Constraints of each mode
# ============================================================================

# The sign-off helper that the constraints source is an input as well, because it picks the reference pins.
define sdc_rule
$(HANDOFF_WORK)/$(1)_$(2).stamp: $(set_db_$(1)) $(BLOCK_FILES_$(if $(set_grade_$(1)),$(1),$(set_level_$(1)))) FORCE
	$$(call hash_inputs,$$@,$(set_dir_$(1))/6_final.odb $(set_sdc_$(1)) /opt/signoff/sdc.tcl flow/write_handoff.tcl \
	  flow/scenes.tcl flow/$(set_level_$(1)).tcl $(FLOW_COMMON) $(BLOCK_FILES_$(if $(set_grade_$(1)),$(1),$(set_level_$(1)))))

$(HANDOFF_WORK)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_$(2).stamp
	DESIGN=$(set_level_$(1)) BUILD_DIR=$(set_dir_$(1)) BLOCK_VIEWS="$(BLOCK_VIEWS_$(if $(set_grade_$(1)),$(1),$(set_level_$(1))))" \
	  MEQ_GRADE=$(set_grade_$(1)) SDC_FILE=$(firstword $(set_sdc_$(1))) SIGNOFF_MODE=$(2) SDC_OUT=$$@ \
	  $$(PNR_RUN) -log $(HANDOFF_WORK)/$(1)_$(2).log flow/write_handoff.tcl > /dev/null || { rm -f $$@; exit 1; }
endef
$(foreach set,$(HANDOFF_ALL_SETS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call sdc_rule,$(set),$(mode)))))

# ============================================================================
# Revision B views
# ============================================================================

# The top's abstract script runs unchanged on revision B's layout, linked into a folder of its own so that
# the views land here. Revision B's constraints source the base's file, so the port drivers, which name the
# slow library, cannot be filtered out of them as for the base. The func constraints written above are
# filtered instead.
# An ECO top's views: its timing views written from the final database, one corner a session, from its own
# constraints without the driving cells
define eco_views
$(HANDOFF_WORK)/$(1)/abstract.stamp: $(set_dir_$(1))/6_final.odb $(HANDOFF_WORK)/$(1)_func.sdc $(BLOCK_FILES_meq_slice) FORCE
	mkdir -p $(HANDOFF_WORK)/$(1)
	$$(call hash_inputs,$$@,$(set_dir_$(1))/6_final.odb $(HANDOFF_WORK)/$(1)_func.sdc flow/abstract.tcl flow/meq_slice.tcl \
	  $(FLOW_COMMON) $(BLOCK_FILES_meq_slice))

$(HANDOFF_WORK)/$(1)/meq_slice.lef: $(HANDOFF_WORK)/$(1)/abstract.stamp
	ln -sfn $(abspath $(set_dir_$(1)))/6_final.odb $(HANDOFF_WORK)/$(1)/6_final.odb
	grep -v '^set_driving_cell' $(HANDOFF_WORK)/$(1)_func.sdc > $(HANDOFF_WORK)/$(1)/abstract.sdc
	for corner in SS FF TT; do \
	  DESIGN=meq_slice BUILD_DIR=$(HANDOFF_WORK)/$(1) BLOCK_VIEWS="$(BLOCK_VIEWS_meq_slice)" CORNER=$$$$corner \
	    SDC_FILE=$(HANDOFF_WORK)/$(1)/abstract.sdc \
	    $$(PNR_RUN) -log $(HANDOFF_WORK)/$(1)/abstract_$$$$corner.log flow/abstract.tcl > /dev/null || exit 1; \
	done

abstract-$(1): $(HANDOFF_WORK)/$(1)/meq_slice.lef
.PHONY: abstract-$(1)
endef
$(foreach set,meq_slice_revb meq_slice_eco1 meq_slice_revb_eco1,$(eval $(call eco_views,$(set))))
REVISION_B_VIEWS := $(HANDOFF_WORK)/meq_slice_revb

$(foreach set,$(HANDOFF_ALL_SETS),$(eval $(set_views_$(set))_ss.lib $(set_views_$(set))_tt.lib $(set_views_$(set))_ff.lib: $(set_views_$(set)).lef))

# ============================================================================
# Hand-off
# ============================================================================

# One row a file: source, delivered name, set, corner and mode. The extraction rules hold a single RC corner,
# so one SPEF serves every corner.
define handoff_file
	cp $(1) $(HANDOFF_DIR)/$(2)
	echo '$(2),$(set_level_$(3)),$(set_revision_$(3)),$(4),$(5)' >> $(HANDOFF_WORK)/manifest.rows

endef

corner_ss = SS
corner_tt = TT
corner_ff = FF

define handoff_files
$(call handoff_file,$(set_dir_$(1))/6_final.gds,$(1).gds,$(1),all,all)
$(call handoff_file,$(set_views_$(1)).lef,$(1).lef,$(1),all,all)
$(foreach corner,ss tt ff,$(call handoff_file,$(set_views_$(1))_$(corner).lib,$(1)_$(corner).lib,$(1),$(corner_$(corner)),func))
$(call handoff_file,$(set_dir_$(1))/6_final.v,$(1).v,$(1),all,all)
$(call handoff_file,$(set_dir_$(1))/6_final.spef,$(1).spef,$(1),all (one RC corner),all)
$(foreach mode,$(HANDOFF_MODES),$(call handoff_file,$(HANDOFF_WORK)/$(1)_$(mode).sdc,$(1)_$(mode).sdc,$(1),all,$(mode)))
$(call handoff_file,$(PINS_DIR)/$(1).csv,$(1)_pins.csv,$(1),all,all)
$(foreach extra,$(set_extra_$(1)),$(call handoff_file,$(extra),$(1)_$(notdir $(extra)),$(1),all,all))
endef

handoff_inputs = $(set_final_$(1)) $(set_views_$(1)).lef $(foreach corner,ss tt ff,$(set_views_$(1))_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)_$(mode).sdc) $(PINS_DIR)/$(1).csv \
                 $(set_extra_$(1))

# The check runs again on every ECO, so that the record is the ECO's own.
$(REVISION_B_DIR)/eco_cells.csv: $(REVISION_B_DIR)/6_final.gds FORCE
	$(MAKE) check-eco

# The commit is the checkout's, marked dirty when any file differs from it or is not yet in it.
handoff: $(foreach set,$(HANDOFF_SETS),$(call handoff_inputs,$(set)))
	mkdir -p $(HANDOFF_WORK)
	find $(HANDOFF_DIR) -maxdepth 1 -type f -delete
	rm -f $(HANDOFF_WORK)/manifest.rows
	$(foreach set,$(HANDOFF_SETS),$(call handoff_files,$(set)))
	commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	if [ -n "$$changes" ]; then commit=$$commit-dirty; fi; \
	{ echo file,level,revision,corner,mode,commit,sha256; \
	  while IFS=, read -r name level revision corner mode; do \
	    sum=$$(sha256sum $(HANDOFF_DIR)/$$name) || exit 1; \
	    echo "$$name,$$level,$$revision,$$corner,$$mode,$$commit,$${sum%% *}"; \
	  done < $(HANDOFF_WORK)/manifest.rows; } > $(HANDOFF_WORK)/manifest.csv
	mv $(HANDOFF_WORK)/manifest.csv $(HANDOFF_DIR)/manifest.csv
	@echo "handoff: $$(($$(wc -l < $(HANDOFF_DIR)/manifest.csv) - 1)) files in $(HANDOFF_DIR), commit $$(cut -d, -f6 $(HANDOFF_DIR)/manifest.csv | tail -n 1)"

.PHONY: pins handoff
