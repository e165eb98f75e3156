# ===========================================================================
# flow.mk - floorplan to GDS stages of both levels
# ===========================================================================

# The tools include gives pnr_run (SCRIPT, LOG), which runs an OpenROAD Tcl
# script in batch with PNR_THREADS threads.

FLOW_BUILD         ?= build
FLOW_SDC_DIR       ?= constraints
FLOW_PLACE_THREADS := $(or $(FLOW_PLACE_THREADS),$(PNR_THREADS),4)
FLOW_LEVELS        := fgs_grain fgs_top
FLOW_CORNERS       := slow typical fast
OPENROAD           ?= openroad

export FLOW_HOME

FLOW_COMMON := flow/scripts/load.tcl flow/settings/common.tcl

# level, script, log name
flow_run = LEVEL=$(1) FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC_DIR)/$(1)_func.sdc \
	FLOW_THREADS=$(PNR_THREADS) $(call pnr_run,flow/scripts/$(2).tcl,$(FLOW_BUILD)/$(1)/$(3).log) \
	|| { tail -n 40 $(FLOW_BUILD)/$(1)/$(3).log; exit 1; }

# Placement runs may take more threads (FLOW_PLACE_THREADS=8) on a quiet machine.
$(FLOW_BUILD)/%/4_global_place.odb $(FLOW_BUILD)/%/6_place.odb: PNR_THREADS = $(FLOW_PLACE_THREADS)

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------

# Each stage depends on a stamp of its scripts and settings, which changes
# only with their content, so a fresh checkout beside an old build folder
# redoes only the stages whose inputs changed.
FLOW_STAGES := 1_floorplan 2_pdn 3_scan_swap 4_global_place 5_scan_stitch 6_place
FLOW_VIEWS  := abstract timing_view check_floorplan

flow_inputs_1_floorplan    = $(FLOW_SDC_DIR)/$(1)_func.sdc flow/scripts/floorplan.tcl \
                             flow/scripts/outline_$(1).tcl flow/scripts/pin_order.tcl flow/settings/$(1).tcl
flow_inputs_2_pdn          = flow/scripts/pdn.tcl flow/settings/$(1).tcl
flow_inputs_3_scan_swap    = flow/scripts/scan_swap.tcl flow/scripts/scan_common.tcl flow/settings/$(1).tcl
flow_inputs_4_global_place = flow/scripts/global_place.tcl flow/settings/$(1).tcl
flow_inputs_5_scan_stitch  = flow/scripts/scan_stitch.tcl flow/scripts/scan_common.tcl flow/settings/$(1).tcl
flow_inputs_6_place        = flow/scripts/detail_place.tcl $(FLOW_SDC_DIR)/$(1)_func.sdc flow/settings/$(1).tcl
flow_inputs_abstract       = flow/scripts/abstract.tcl
flow_inputs_timing_view    = flow/scripts/timing_view.tcl $(FLOW_SDC_DIR)/$(1)_func.sdc $(TOOLS_DIR)/layout_hooks.tcl
flow_inputs_check_floorplan = flow/scripts/check_floorplan.tcl $(FLOW_TEST_SDCS_$(1)) flow/settings/$(1).tcl

define flow_stamp_rule
$(FLOW_BUILD)/$(1)/$(2).inputs: FORCE
	$$(call content_stamp,$$(call flow_inputs_$(2),$(1)) $(FLOW_COMMON),$(1) $(2))
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_STAGES) $(FLOW_VIEWS), \
    $(eval $(call flow_stamp_rule,$(level),$(stage)))))

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------
$(FLOW_BUILD)/%/1_floorplan.odb: $(FLOW_BUILD)/%/synth.v $(FLOW_BUILD)/%/1_floorplan.inputs
	$(call flow_run,$*,floorplan,1_floorplan)

$(FLOW_BUILD)/%/2_pdn.odb: $(FLOW_BUILD)/%/1_floorplan.odb $(FLOW_BUILD)/%/2_pdn.inputs
	$(call flow_run,$*,pdn,2_pdn)

$(FLOW_BUILD)/%/3_scan_swap.odb: $(FLOW_BUILD)/%/2_pdn.odb $(FLOW_BUILD)/%/3_scan_swap.inputs
	$(call flow_run,$*,scan_swap,3_scan_swap)

$(FLOW_BUILD)/%/4_global_place.odb: $(FLOW_BUILD)/%/3_scan_swap.odb $(FLOW_BUILD)/%/4_global_place.inputs
	$(call flow_run,$*,global_place,4_global_place)

$(FLOW_BUILD)/%/5_scan_stitch.odb: $(FLOW_BUILD)/%/4_global_place.odb $(FLOW_BUILD)/%/5_scan_stitch.inputs
	$(call flow_run,$*,scan_stitch,5_scan_stitch)

$(FLOW_BUILD)/%/6_place.odb: $(FLOW_BUILD)/%/5_scan_stitch.odb $(FLOW_BUILD)/%/6_place.inputs
	$(call flow_run,$*,detail_place,6_place)

# The top places the partition by its abstract and slow view.
$(FLOW_BUILD)/fgs_top/1_floorplan.odb: $(FLOW_BUILD)/fgs_grain/fgs_grain.lef \
	$(FLOW_BUILD)/fgs_grain/fgs_grain_slow.lib

# ---------------------------------------------------------------------------
# Partition views
# ---------------------------------------------------------------------------
# Written from the routed partition, so the top is placed after it.
$(FLOW_BUILD)/fgs_grain/fgs_grain.lef: $(FLOW_BUILD)/fgs_grain/final.odb $(FLOW_BUILD)/fgs_grain/abstract.inputs
	$(call flow_run,fgs_grain,abstract,10_abstract)

$(FLOW_BUILD)/fgs_grain/fgs_grain_%.lib: $(FLOW_BUILD)/fgs_grain/final.odb $(FLOW_BUILD)/fgs_grain/timing_view.inputs
	FLOW_CORNER=$* $(call flow_run,fgs_grain,timing_view,10_timing_view_$*)

# ---------------------------------------------------------------------------
# Pictures and checks
# ---------------------------------------------------------------------------
$(FLOW_BUILD)/%/6_place.png: $(FLOW_BUILD)/%/6_place.odb flow/scripts/image.tcl
	LEVEL=$* FLOW_BUILD=$(FLOW_BUILD) STAGE=6_place QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -exit -no_init -no_splash flow/scripts/image.tcl \
		> $(FLOW_BUILD)/$*/6_place_image.log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/$*/6_place_image.log; exit 1; }

$(FLOW_BUILD)/%/check_floorplan_1_floorplan.txt: $(FLOW_BUILD)/%/1_floorplan.odb $(FLOW_BUILD)/%/check_floorplan.inputs
	CHECK_STAGE=1_floorplan $(call flow_run,$*,check_floorplan,check_floorplan_1_floorplan)

$(FLOW_BUILD)/%/check_floorplan_6_place.txt: $(FLOW_BUILD)/%/6_place.odb $(FLOW_BUILD)/%/check_floorplan.inputs
	CHECK_STAGE=6_place $(call flow_run,$*,check_floorplan,check_floorplan_6_place)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
# The README's pictures: the routed top at one micrometre a pixel, and the
# partition at half a micrometre
DOC_IMAGE_RESOLUTION_fgs_top   := 1.0
DOC_IMAGE_RESOLUTION_fgs_grain := 0.5

doc/images/%_final.png: $(FLOW_BUILD)/%/final.def flow/scripts/image.tcl
	@mkdir -p $(@D)
	LEVEL=$* FLOW_BUILD=$(FLOW_BUILD) STAGE=final IMAGE_RESOLUTION=$(DOC_IMAGE_RESOLUTION_$*) IMAGE_FILE=$@ \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash flow/scripts/image.tcl \
		> $(FLOW_BUILD)/$*/readme_image.log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/$*/readme_image.log; exit 1; }

# The test phases' latencies at the top's registers and the partitions'
# pins, read from the routed top
.PHONY: clock-arrivals
clock-arrivals:
	@[ -f $(FLOW_BUILD)/fgs_top/final.odb ] || { echo "clock arrivals: FAIL (no routed top)"; exit 1; }
	@for mode in shift capture; do \
	    LEVEL=fgs_top FLOW_BUILD=$(FLOW_BUILD) ARRIVALS_MODE=$$mode ARRIVALS_REPORT=$(FLOW_BUILD)/fgs_top/clock_arrivals_$$mode.txt \
	        $(call pnr_run,flow/scripts/clock_arrivals.tcl,$(FLOW_BUILD)/fgs_top/clock_arrivals_$$mode.log) \
	        || { tail -n 20 $(FLOW_BUILD)/fgs_top/clock_arrivals_$$mode.log; exit 1; }; \
	    echo "clock arrivals: $(FLOW_BUILD)/fgs_top/clock_arrivals_$$mode.txt"; \
	done

# The top's hold needs by class before the tree stage's and the global-route
# stage's repairs, and where each stage's hold buffers stand
.PHONY: hold-classes
hold-classes:
	@for stage in 7_cts_tree 7_cts 8_grt; do \
	    [ -f $(FLOW_BUILD)/fgs_top/$$stage.odb ] || { echo "hold classes: FAIL (no $$stage.odb of the top)"; exit 1; }; \
	done
	@for stage in tree grt; do \
	    LEVEL=fgs_top FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC_DIR)/fgs_top_func.sdc HOLD_STAGE=$$stage \
	        HOLD_REPORT=$(FLOW_BUILD)/fgs_top/hold_classes_$$stage.txt \
	        $(call pnr_run,flow/scripts/hold_classes.tcl,$(FLOW_BUILD)/fgs_top/hold_classes_$$stage.log) \
	        || { tail -n 20 $(FLOW_BUILD)/fgs_top/hold_classes_$$stage.log; exit 1; }; \
	    echo "hold classes: $(FLOW_BUILD)/fgs_top/hold_classes_$$stage.txt"; \
	done
	@before=; for stage in 7_cts 8_grt; do \
	    HOLD_INPUT=$(FLOW_BUILD)/fgs_top/$$stage.odb HOLD_BEFORE=$$before \
	        HOLD_NAMES=$(FLOW_BUILD)/fgs_top/hold_names_$$stage.txt \
	        HOLD_REPORT=$(FLOW_BUILD)/fgs_top/hold_buffers_$$stage.txt \
	        $(call pnr_run,flow/scripts/hold_buffers.tcl,$(FLOW_BUILD)/fgs_top/hold_buffers_$$stage.log) \
	        || { tail -n 20 $(FLOW_BUILD)/fgs_top/hold_buffers_$$stage.log; exit 1; }; \
	    echo "hold buffers: $(FLOW_BUILD)/fgs_top/hold_buffers_$$stage.txt"; \
	    before=$(FLOW_BUILD)/fgs_top/hold_names_$$stage.txt; \
	done

.PHONY: flow-place flow-views flow-pictures flow-check doc-picture
doc-picture: doc/images/fgs_top_final.png doc/images/fgs_grain_final.png

flow-place: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/6_place.odb)
flow-place-fgs_grain: $(FLOW_BUILD)/fgs_grain/6_place.odb
flow-place-fgs_top: $(FLOW_BUILD)/fgs_top/6_place.odb
flow-views: $(FLOW_BUILD)/fgs_grain/fgs_grain.lef $(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/fgs_grain/fgs_grain_$(corner).lib)
flow-pictures: $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/6_place.png)
flow-check: $(foreach level,$(FLOW_LEVELS),$(foreach stage,1_floorplan 6_place,$(FLOW_BUILD)/$(level)/check_floorplan_$(stage).txt))

.PRECIOUS: $(FLOW_BUILD)/%/1_floorplan.odb $(FLOW_BUILD)/%/2_pdn.odb $(FLOW_BUILD)/%/3_scan_swap.odb \
	$(FLOW_BUILD)/%/4_global_place.odb $(FLOW_BUILD)/%/5_scan_stitch.odb $(FLOW_BUILD)/%/6_place.odb \
	$(FLOW_BUILD)/fgs_grain/fgs_grain_%.lib

# ===========================================================================
# Clock tree, routing and final stages
# ===========================================================================

# These stages time the slow and fast corners in one session.
FLOW_ROUTE_STAGES := 7_cts 8_grt 9_drt 9_eco 10_final
FLOW_ROUTE_COMMON := flow/scripts/load_corners.tcl flow/scripts/report_stage.tcl flow/scripts/port_hold_credit.tcl \
                     flow/settings/common.tcl \
                     $(TOOLS_DIR)/layout_hooks.tcl
FLOW_GDS_MERGE    := flow/scripts/gds_merge.py
KLAYOUT           ?= klayout

# The test modes that a level's settings name in stage_modes are timed from
# the tree on, so their SDCs are inputs of those stages too.
FLOW_TEST_SDCS_fgs_top := $(FLOW_SDC_DIR)/fgs_top_shift.sdc $(FLOW_SDC_DIR)/fgs_top_capture.sdc

flow_inputs_7_cts    = flow/scripts/cts.tcl $(FLOW_SDC_DIR)/$(1)_func.sdc $(FLOW_TEST_SDCS_$(1)) flow/settings/$(1).tcl
flow_inputs_8_grt    = flow/scripts/global_route.tcl $(FLOW_SDC_DIR)/$(1)_func.sdc $(FLOW_TEST_SDCS_$(1)) flow/settings/$(1).tcl
flow_inputs_9_drt    = flow/scripts/detail_route.tcl $(FLOW_SDC_DIR)/$(1)_func.sdc $(FLOW_TEST_SDCS_$(1)) flow/settings/$(1).tcl
flow_inputs_9_eco    = flow/scripts/eco.tcl flow/scripts/port_setup_reference.tcl $(FLOW_SDC_DIR)/$(1)_func.sdc $(FLOW_TEST_SDCS_$(1)) flow/settings/$(1).tcl \
                       $(wildcard flow/settings/$(1)_eco.tcl)
flow_inputs_10_final = flow/scripts/final.tcl $(FLOW_SDC_DIR)/$(1)_func.sdc $(FLOW_TEST_SDCS_$(1)) flow/settings/$(1).tcl

define flow_route_stamp_rule
$(FLOW_BUILD)/$(1)/$(2).inputs: FORCE
	$$(call content_stamp,$$(call flow_inputs_$(2),$(1)) $(FLOW_ROUTE_COMMON),$(1) $(2))
endef

$(foreach level,$(FLOW_LEVELS),$(foreach stage,$(FLOW_ROUTE_STAGES), \
    $(eval $(call flow_route_stamp_rule,$(level),$(stage)))))

$(FLOW_BUILD)/%/7_cts.odb: $(FLOW_BUILD)/%/6_place.odb $(FLOW_BUILD)/%/7_cts.inputs
	$(call flow_run,$*,cts,7_cts)

$(FLOW_BUILD)/%/8_grt.odb: $(FLOW_BUILD)/%/7_cts.odb $(FLOW_BUILD)/%/8_grt.inputs
	$(call flow_run,$*,global_route,8_grt)

$(FLOW_BUILD)/%/9_drt.odb: $(FLOW_BUILD)/%/8_grt.odb $(FLOW_BUILD)/%/9_drt.inputs
	$(call flow_run,$*,detail_route,9_drt)

# The ECO stage repairs what routing left, and passes the routed database
# on unchanged where nothing is below its margins.
$(FLOW_BUILD)/%/9_eco.odb: $(FLOW_BUILD)/%/9_drt.odb $(FLOW_BUILD)/%/9_eco.inputs
	$(call flow_run,$*,eco,9_eco)

$(FLOW_BUILD)/%/final.odb $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.v: \
	$(FLOW_BUILD)/%/9_eco.odb $(FLOW_BUILD)/%/10_final.inputs
	$(call flow_run,$*,final,10_final)

# The top's tree balances against the routed partition's own tree, whose
# insertion delay its timing views carry.
$(foreach stage,7_cts 8_grt 9_drt 9_eco,$(FLOW_BUILD)/fgs_top/$(stage).odb) $(FLOW_BUILD)/fgs_top/final.odb: \
	$(foreach corner,slow fast,$(FLOW_BUILD)/fgs_grain/fgs_grain_$(corner).lib)

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# The kit's cells and, at the top, the partition's own GDS. The fakerams
# have no layout and stay empty cells, as in the platform.
FLOW_CELL_GDS     = $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_[RL]_*.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_*.gds)
flow_block_gds    = $(if $(filter fgs_top,$(1)),$(FLOW_BUILD)/fgs_grain/final.gds)
flow_block_lef    = $(if $(filter fgs_top,$(1)),$(FLOW_BUILD)/fgs_grain/fgs_grain.lef)

$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.def $(FLOW_GDS_MERGE)
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram_256x64.lef $(call flow_block_lef,$*)" \
	GDS_FILES="$(FLOW_CELL_GDS) $(call flow_block_gds,$*)" GDS_ALLOW_EMPTY='fakeram_.*' \
	TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt DEF_FILE=$< GDS_OUT=$@ \
		$(KLAYOUT) -zz -r $(FLOW_GDS_MERGE) > $(FLOW_BUILD)/$*/10_gds.log 2>&1 \
		|| { tail -n 20 $(FLOW_BUILD)/$*/10_gds.log; exit 1; }

$(FLOW_BUILD)/fgs_top/final.gds: $(FLOW_BUILD)/fgs_grain/final.gds

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: flow-route flow-route-fgs_grain flow-route-fgs_top
flow_route_files = $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.gds $(FLOW_BUILD)/$(1)/final.v

flow-route-fgs_grain: $(call flow_route_files,fgs_grain) $(FLOW_BUILD)/fgs_grain/fgs_grain.lef \
	$(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/fgs_grain/fgs_grain_$(corner).lib)
flow-route-fgs_top: $(call flow_route_files,fgs_top)
flow-route: flow-route-fgs_grain flow-route-fgs_top

.PRECIOUS: $(FLOW_BUILD)/%/7_cts.odb $(FLOW_BUILD)/%/8_grt.odb $(FLOW_BUILD)/%/9_drt.odb $(FLOW_BUILD)/%/9_eco.odb \
	$(FLOW_BUILD)/%/final.odb $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.v
