# ----------------------------------------------------------------------------
# Makefile    Implementation flow of the slice, by level and stage
# ----------------------------------------------------------------------------

include tools/tools.mk

BUILD      ?= build
RTL_DIR    ?= rtl
LEVELS     := meq_lane meq_corr meq_slice
PARTITIONS := meq_lane meq_corr
STAGES     := synth floorplan pdn place groute
BACK_END   := cts route final
PLATFORM   := /opt/orfs/flow/platforms/asap7
LIB_DIR    := $(PLATFORM)/lib/NLDM
PYTHON_EXE ?= python3

# ============================================================================
# Inputs
# ============================================================================

RTL_FILES   = $(wildcard $(RTL_DIR)/*_pkg.sv) $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)))
SS_LIBS     = $(foreach vt,LVT RVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORY_LIBS = $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_256x32.lib
FLOW_COMMON = flow/setup.tcl tools/tools.mk $(sort $(wildcard tools/hooks/*.tcl))
GDS_FILES   = $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds

# Partition views that the top reads as hardened macros
BLOCK_VIEWS_meq_slice = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/$(part))
BLOCK_FILES_meq_slice = $(foreach view,$(BLOCK_VIEWS_meq_slice),$(view).lef $(view)_ss.lib $(view)_ff.lib $(view)_tt.lib)
BLOCK_GDS_meq_slice   = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/6_final.gds)

inputs_synth     = $(RTL_FILES) constraints/$(1).sdc $(SYNTH_SCRIPT) tools/tools.mk $(BLOCK_FILES_$(1))
inputs_floorplan = $(BUILD)/$(1)/1_synth.v constraints/$(1).sdc flow/$(1).tcl flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(BLOCK_FILES_$(1))
inputs_pdn       = $(BUILD)/$(1)/2_floorplan.odb flow/$(1).tcl flow/pdn.tcl $(FLOW_COMMON)
inputs_place     = $(BUILD)/$(1)/3_pdn.odb constraints/$(1).sdc flow/$(1).tcl flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_walk.tcl flow/reports.tcl $(FLOW_COMMON)
inputs_groute    = $(BUILD)/$(1)/4_place.odb flow/$(1).tcl flow/groute.tcl flow/reports.tcl $(FLOW_COMMON)
inputs_cts       = $(BUILD)/$(1)/4_place.odb constraints/$(1).sdc flow/$(1).tcl flow/cts.tcl flow/scenes.tcl flow/reports.tcl $(FLOW_COMMON) $(BLOCK_FILES_$(1))
inputs_route     = $(BUILD)/$(1)/6_cts.odb constraints/$(1).sdc flow/$(1).tcl flow/route.tcl flow/scenes.tcl flow/reports.tcl $(FLOW_COMMON) $(BLOCK_FILES_$(1))
inputs_final     = $(BUILD)/$(1)/7_route.odb flow/final.tcl flow/merge_gds.py $(GDS_FILES) $(FLOW_COMMON) $(BLOCK_FILES_$(1)) $(BLOCK_GDS_$(1))
inputs_abstract  = $(BUILD)/$(1)/6_final.odb constraints/$(1).sdc flow/abstract.tcl $(FLOW_COMMON) $(BLOCK_FILES_$(1))

output_synth     = 1_synth.v
output_floorplan = 2_floorplan.odb
output_pdn       = 3_pdn.odb
output_place     = 4_place.odb
output_groute    = 5_groute.odb
output_cts       = 6_cts.odb
output_route     = 7_route.odb
output_final     = 6_final.gds
output_abstract  = $(1).lef

previous_synth     = $(BLOCK_FILES_$(1))
previous_floorplan = $(BUILD)/$(1)/1_synth.v $(BLOCK_FILES_$(1))
previous_pdn       = $(BUILD)/$(1)/2_floorplan.odb
previous_place     = $(BUILD)/$(1)/3_pdn.odb
previous_groute    = $(BUILD)/$(1)/4_place.odb
previous_cts       = $(BUILD)/$(1)/4_place.odb
previous_route     = $(BUILD)/$(1)/6_cts.odb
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

PNR_ENV = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) BLOCK_VIEWS="$(BLOCK_VIEWS_$(1))"

# ============================================================================
# Stage recipes
# ============================================================================

define recipe_synth
	DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  LIB_FILES="$(SS_LIBS)" MACRO_LIBS="$(MEMORY_LIBS) $(foreach view,$(BLOCK_VIEWS_$(1)),$(view)_ss.lib)" \
	  DONT_USE_CELLS="$(SYNTH_DONT_USE)" SDC_FILE=constraints/$(1).sdc \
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
	        $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/fakeram_256x64.lef \
	        $(PLATFORM)/lef/fakeram7_256x32.lef $(foreach view,$(BLOCK_VIEWS_$(1)),$(view).lef) \
	  --gds $(GDS_FILES) $(BLOCK_GDS_$(1)) --allow-empty 'fakeram.*' --out $(BUILD)/$(1)/6_final.gds > $(BUILD)/$(1)/merge_gds.log 2>&1
endef

# One session a corner, from the routed layout and from constraints without the port drivers, which name the
# slow library. The partitions' views serve the top, and the top's serve the chip.
define recipe_abstract
	grep -v set_driving_cell constraints/$(1).sdc > $(BUILD)/$(1)/abstract.sdc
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

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(foreach stage,$(BACK_END),$(eval $(call stage_rule,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call stage_rule,$(level),abstract)))

# The top's synthesis reads the partitions' views.
$(foreach view,$(BLOCK_VIEWS_meq_slice),$(eval $(view)_ss.lib $(view)_ff.lib $(view)_tt.lib: $(view).lef))
$(BUILD)/meq_lane/meq_lane.lef: $(BUILD)/meq_lane/abstract.stamp
$(BUILD)/meq_corr/meq_corr.lef: $(BUILD)/meq_corr/abstract.stamp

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
SPARES_OUT   ?= $(BUILD)/spares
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

# Utilization, channels, outline, layers, SLVT share, cell counts and the slice's port budgets
check-targets: $(FINAL_GDS)
	mkdir -p $(BUILD)/targets
	BUILD=$(BUILD) $(PNR_RUN) -log $(BUILD)/targets/check_targets.log flow/check_targets.tcl > /dev/null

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

flat-timing-eco1: $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/6_final.gds) $(ECO1_TOP_eco1).gds $(ECO1_TOP_revb_eco1).gds
	for set in eco1 revb_eco1; do \
	  mkdir -p $(BUILD)/flat_$$set; \
	  top=$(BUILD)/meq_slice_$$set/6_final; \
	  sdc=$$(case $$set in eco1) echo constraints/meq_slice.sdc;; *) echo constraints/meq_slice_revb.sdc;; esac); \
	  for corner in SS FF; do \
	    CORNER=$$corner OUT_DIR=$(BUILD)/flat_$$set LEVELS_DIR=$(BUILD) TOP_NETLIST=$$top.v TOP_SPEF=$$top.spef \
	      TOP_SDC=$$sdc $(PNR_RUN) -log $(BUILD)/flat_$$set/flat_$$corner.log flow/flat_timing.tcl > /dev/null || exit 1; \
	  done; \
	done

eco1-configs:
	$(PYTHON_EXE) flow/eco1_configs.py --check

spares-eco1:
	$(MAKE) spares SPARE_LEVELS="meq_slice_eco1 meq_slice_revb_eco1" SPARES_OUT=$(BUILD)/spares_eco1

.PHONY: check-targets-eco1 flat-timing-eco1 eco1-configs spares-eco1

# Setup and hold through every level at once, from each level's final netlist and parasitics, one corner a
# session
flat-timing: $(FINAL_GDS)
	mkdir -p $(BUILD)/flat
	for corner in SS FF; do \
	  CORNER=$$corner OUT_DIR=$(BUILD)/flat LEVELS_DIR=$(BUILD) \
	    $(PNR_RUN) -log $(BUILD)/flat/flat_$$corner.log flow/flat_timing.tcl > /dev/null || exit 1; \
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
# Sign-off
# ============================================================================

# The sign-off command judges every level's routed layout, the partitions before the top and one run at a
# time, then revision B's ECO on the routed top, and the project's own checks follow. Every step runs, and the
# target fails if any of them failed. SIGNOFF_FLAGS passes --release for a release.
SIGNOFF_JOBS  ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_RUNS  := $(LEVELS) meq_slice_revb meq_slice_eco1 meq_slice_revb_eco1
OWN_CHECKS    := check-targets flat-timing equiv scan-sim xcheck
REVB_CHECKS   := check-eco check-eco-faults check-frozen-except check-targets-revb flat-timing-revb equiv-meq_slice_revb equiv-revb-base
ECO1_CHECKS   := eco1-configs eco1-bench spares-eco1 equiv-meq_slice_eco1 equiv-meq_slice_eco1-start \
                 equiv-meq_slice_revb_eco1 equiv-meq_slice_revb_eco1-start check-targets-eco1 flat-timing-eco1

signoff: final abstract eco eco1
	mkdir -p $(BUILD)/signoff
	status=0; \
	for run in $(SIGNOFF_RUNS); do \
	  signoff run signoff/$$run.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$run \
	    > $(BUILD)/signoff/$$run.log 2>&1 || status=1; \
	  echo "$$run: $$(tail -n 1 $(BUILD)/signoff/$$run.log)"; \
	done; \
	$(MAKE) -k $(OWN_CHECKS) spares $(REVB_CHECKS) $(ECO1_CHECKS) || status=1; \
	exit $$status

FORCE:
.PHONY: FORCE $(STAGES) $(BACK_END) abstract check-floorplan check-targets flat-timing signoff

# Equivalence of each level's last netlist with its RTL
include eco1.mk
include tools/equiv.mk

# Scan shift and reset X simulations
include tools/sim.mk
include eco.mk
include eco_checks.mk
include handoff.mk
