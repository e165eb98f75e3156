# ===========================================================================
# Makefile - model cases, benches, synthesis, layout and sign-off
# ===========================================================================

include tools/tools.mk

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:
SHELL         := bash

# ---------------------------------------------------------------------------
# Threads and seeds
# ---------------------------------------------------------------------------

SYNTH_THREADS   ?= 8
PNR_THREADS     ?= 4
SIM_THREADS     ?= 4
EQUIV_THREADS   ?= 4
SIGNOFF_THREADS ?= 4
SIM_SEED        ?= 1

export TMPDIR := /tmp

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# RVT first, then LVT and SLVT; the slow corner for synthesis
VT_TAGS      := R L SL
SLOW_LIBS    := $(foreach vt,$(VT_TAGS), \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
TECH_LEF     := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 and the falling-edge DFFLQx4 have no scan twin. Scan flops and
# latches come only from the RTL or the scan step. The platform bars the
# *xp* and *x1p* sizes for pin access.
DONT_USE     := DFFHQx4_* DFFLQx4_* SDF* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

BUILD        := build
LEVELS       := fgs_grain fgs_top

json_files    = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) files 2>/dev/null)
json_bench    = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"][sys.argv[2]]))' $(1) $(2) 2>/dev/null)

fgs_grain_SHORT  := grain
fgs_grain_JSON   := designs/fgs_grain.json
fgs_grain_MACROS := fakeram_256x128
fgs_grain_BOXES  :=
fgs_grain_CLOCKS := clk
fgs_grain_PARAMS := $(if $(LANES),LANES=$(LANES))

fgs_top_SHORT    := top
fgs_top_JSON     := design.json
fgs_top_MACROS   := fakeram_256x128 fakeram_256x64
fgs_top_BOXES    := fgs_grain
fgs_top_CLOCKS   := clk reg_clk test_clk
fgs_top_PARAMS   :=
# The chain inputs' lockup latches pass as wires in the equivalence proof
fgs_top_BYPASS   := scan_lockup_[0-9]*

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# $(call content_stamp,FILES,WORDS) rewrites the target only when the
# contents of FILES or the WORDS change. A stage that depends on the stamp
# is redone after a change of content, never after a change of date alone.
define content_stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(strip $(2))'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Help
# ---------------------------------------------------------------------------

.PHONY: help
help:
	@echo "make cases          model cases into tests/cases (cases-check compares)"
	@echo "make model-test     the model's unit tests"
	@echo "make sim            the top's runs of tb/runs.txt"
	@echo "make sim-grain      the partition's runs of tb/runs.txt"
	@echo "make runs-check     design files' plusargs against tb/runs.txt"
	@echo "make synth-grain    synthesis of fgs_grain (LANES=N BUILD=DIR for a study)"
	@echo "make synth-top      synthesis of fgs_top, fgs_grain as a black box"
	@echo "make flow-place     layout stages to placement (flow/flow.mk)"
	@echo "make flow-views     the partition's abstract and corner timing views"
	@echo "make flow-check     floorplan and scan targets of the placed levels"
	@echo "make doc-picture    the README's picture of the routed top"
	@echo "make formal         bounded proofs of the rebuild control and test clocks"
	@echo "make check-scan     shift through every chain of the placed netlists"
	@echo "make check-xreset   four-state reset check of both levels"
	@echo "make check-xport    four-state check of the register port against rst_n at a result"
	@echo "make spef           SPEF views of both routed levels"
	@echo "make flat-timing    flat timing of the routed hierarchy, every mode and corner"
	@echo "make check-targets  routed levels against the targets sign-off does not measure"
	@echo "make check-ir-total static IR drop of both levels together, both load cases"
	@echo "make ir-layers      the top's drop with each layer from the bumps down taken as ideal"
	@echo "make clock-arrivals the test phases' latencies on the routed top"
	@echo "make hold-classes   the top's hold needs by class before the tree and global-route repairs"
	@echo "make bench-signoff  sign-off's design, bench and mutant checks"
	@echo "make early          constraints of each level, on its latest layout or netlist"
	@echo "make equiv          each level's last netlist against its RTL"
	@echo "make power-sources  the top's bump feed points from its layout"
	@echo "make lock           configurations and locked limits"
	@echo "make ci             all that CI runs, in order"
	@echo "make signoff        every level to GDS, its whole sign-off and the own checks"
	@echo "make signoff-grain signoff-top RELEASE=1   the release run, after make signoff"
	@echo "make handoff        hand-off views of both levels in build/handoff"

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

CASES_DIR := tests/cases

.PHONY: cases cases-check model-test
cases:
	$(PYTHON) model/gen_cases.py --out $(CASES_DIR)

# The committed cases must equal what the model writes
cases-check:
	$(PYTHON) model/gen_cases.py --check --out $(CASES_DIR)

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

# ---------------------------------------------------------------------------
# Benches
# ---------------------------------------------------------------------------

SIM_DIR   := $(BUILD)/sim
RUNS_FILE := tb/runs.txt

# Kit cells that the RTL instantiates, and the benches' own SRAM models
KIT_MODELS  := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SRAM_MODELS := tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

# The runs of one bench: the lines under its '# BENCH_TOP' heading
bench_lines = awk -v bench=$(1) '/^\#/ { section = ($$3 == "" ? $$2 : $$2 "_" $$3); next } NF && section == bench' $(RUNS_FILE)

# $(call bench_runs,LEVEL,BENCH_TOP,PERIOD_NS[,SECTION]): one simulation for
# each run of the bench, or of a section of the run list other than the
# bench's own; a run passes on BENCH PASS without BENCH FAIL
# A run that fails is a miss only while signoff/pending lists it under
# sim_BENCH_RUN, and a listed run that passes fails, so the row comes out.
PENDING := signoff/pending

define bench_runs
@mkdir -p $(SIM_DIR)/$(1)
@printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) $(call json_files,$($(1)_JSON)) \
    $(call json_bench,$($(1)_JSON),files) > $(SIM_DIR)/$(1)/files.f
@$(call bench_lines,$(or $(4),$(2))) > $(SIM_DIR)/$(1)/$(or $(4),runs).txt
@status=0; count=0; \
while IFS= read -r args; do \
    count=$$((count + 1)); \
    log=$(SIM_DIR)/$(1)/$(if $(4),$(4)_)run$$count.log; \
    key="sim_$(2)_$$(echo $$args | sed -e 's/^+test=//' -e 's/[ +=]\+/_/g')"; \
    listed=$$(grep -c "^$$key " $(PENDING) || true); \
    if $(call sim_run,$(SIM_DIR)/$(1)/files.f,$(2),$$args +period_ns=$(3),$(SIM_SEED)) > $$log 2>&1 \
       && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
        if [ $$listed -ne 0 ]; then echo "FAIL $(2) $$args passes but $$key is still listed"; status=1; \
        else echo "PASS $(2) $$args"; fi; \
    elif [ $$listed -ne 0 ]; then \
        echo "MISS $(2) $$args, listed as $$key ($$log)"; \
    else \
        echo "FAIL $(2) $$args ($$log)"; status=1; \
    fi; \
done < $(SIM_DIR)/$(1)/$(or $(4),runs).txt; \
if [ $$count -eq 0 ]; then echo "no run of $(or $(4),$(2)) in $(RUNS_FILE)"; status=1; fi; \
exit $$status
endef

include tests/checks/checks.mk
include tests/checks/flat_timing.mk
include tests/checks/targets.mk
include tests/checks/ir_total.mk

.PHONY: sim sim-grain runs-check
sim:
	$(call bench_runs,fgs_top,fgs_top_tb,0.7407)
	$(call bench_runs,fgs_top,fgs_top_tb,0.7407,fgs_top_tb_extra)

sim-grain:
	$(call bench_runs,fgs_grain,fgs_grain_tb,0.7407)

# Each design file lists exactly its bench's runs, in the order of the run list
runs-check:
	@for level in $(LEVELS); do \
	    case $$level in fgs_top) json=$(fgs_top_JSON) ;; *) json=$(fgs_grain_JSON) ;; esac; \
	    bench=$$($(PYTHON) -c 'import json,sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $$json); \
	    $(call bench_lines,$$bench) | $(PYTHON) -c 'import json,sys; \
	    runs = sys.stdin.read().splitlines(); listed = json.load(open(sys.argv[1]))["bench"]["plusargs"]; \
	    sys.exit(0 if runs == listed else sys.argv[1] + ": plusargs differ from the runs of " + sys.argv[2] + " in $(RUNS_FILE)")' $$json $$bench \
	        || exit 1; \
	    echo "$$json: plusargs match $(RUNS_FILE)"; \
	done
	@$(call bench_lines,fgs_top_tb_extra) | $(PYTHON) -c 'import sys, tomllib; \
	runs = sys.stdin.read().splitlines(); benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
	listed = [arg for bench in benches if bench["top"] == "fgs_top_tb" for arg in bench["plusargs"]]; \
	sys.exit(0 if runs and runs == listed else sys.argv[1] + ": extra bench plusargs differ from the fgs_top_tb extra runs in $(RUNS_FILE)")' signoff/fgs_top.toml
	@echo "signoff/fgs_top.toml: extra bench plusargs match $(RUNS_FILE)"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synth_level,LEVEL): the run writes into build/synth/LEVEL/, and
# synth.v and synth.sdc are replaced only when their contents change, so that
# the layout stages behind them stand after a run that changed nothing
define synth_level
$(1)_RTL    = $$(call json_files,$$($(1)_JSON))
$(1)_SDC    = constraints/$(1)_func.sdc
$(1)_MLIBS  = $$(foreach macro,$$($(1)_MACROS),$(LIB_DIR)/$$(macro).lib)
$(1)_MLEFS  = $$(foreach macro,$$($(1)_MACROS),$(LEF_DIR)/$$(macro).lef)
$(1)_SYNTH_WORDS = top=$(1) filelist=$(BUILD)/synth/$(1)/rtl.f sdc=$$($(1)_SDC) \
    out=$(BUILD)/synth/$(1) threads=$(SYNTH_THREADS) \
    $$(addprefix lib=,$(SLOW_LIBS)) $$(addprefix macro_lib=,$$($(1)_MLIBS)) \
    $$(addprefix lef=,$(TECH_LEF) $(CELL_LEFS) $$($(1)_MLEFS)) \
    $$(addprefix param=,$$($(1)_PARAMS)) $$(addprefix blackbox=,$$($(1)_BOXES)) \
    $$(foreach pattern,$(DONT_USE),'dont_use=$$(pattern)')

$(BUILD)/synth/$(1)/synth.hash: FORCE
	$$(call content_stamp,$$($(1)_RTL) $$($(1)_SDC) $(TOOLS_DIR)/synth.tcl,$$($(1)_SYNTH_WORDS) $$(shell $(synth_version)))

$(BUILD)/synth/$(1)/done: $(BUILD)/synth/$(1)/synth.hash
	@rm -f $$@ $(BUILD)/synth/$(1)/synth.v
	@mkdir -p $(BUILD)/synth/$(1) $(BUILD)/$(1)
	@printf '%s\n' $$($(1)_RTL) > $(BUILD)/synth/$(1)/rtl.f
	@echo "synthesis of $(1)"
	@$$(call synth_run,$$($(1)_SYNTH_WORDS)) > $(BUILD)/synth/$(1)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/synth/$(1)/synth.log; exit 1; }
	@$$(call synth_summary,$(BUILD)/synth/$(1)/synth.log)
	@cmp -s $(BUILD)/synth/$(1)/synth.v $(BUILD)/$(1)/synth.v \
	    || cp $(BUILD)/synth/$(1)/synth.v $(BUILD)/$(1)/synth.v
	@cmp -s $$($(1)_SDC) $(BUILD)/$(1)/synth.sdc || cp $$($(1)_SDC) $(BUILD)/$(1)/synth.sdc
	@touch $$@

$(BUILD)/$(1)/synth.v: $(BUILD)/synth/$(1)/done
	@test -f $$@ || cp $(BUILD)/synth/$(1)/synth.v $$@

$(BUILD)/$(1)/synth.sdc: $(BUILD)/synth/$(1)/done
	@test -f $$@ || cp $$($(1)_SDC) $$@

.PHONY: synth-$$($(1)_SHORT)
synth-$$($(1)_SHORT): $(BUILD)/$(1)/synth.v
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

.PHONY: synth
synth: synth-grain synth-top

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

-include flow/flow.mk

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The last netlist of a level: that of its latest layout stage, else the
# synthesized one
last_def  = $(or $(wildcard $(BUILD)/$(1)/final.def),$(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.def))))
box_lefs  = $(foreach box,$($(1)_BOXES),$(BUILD)/$(box)/$(box).lef)

define equiv_level
.PHONY: equiv-$$($(1)_SHORT)
equiv-$$($(1)_SHORT): $(BUILD)/$(1)/synth.v
	@mkdir -p $(BUILD)/synth/$(1)/equiv
	@printf '%s\n' $$($(1)_RTL) > $(BUILD)/synth/$(1)/equiv/rtl.f
	@netlist=$(BUILD)/$(1)/synth.v; def='$$(call last_def,$(1))'; \
	if [ -n "$$$$def" ]; then \
	    netlist=$(BUILD)/synth/$(1)/equiv/layout.v; \
	    $$(call pnr_def2v,$(TECH_LEF) $(CELL_LEFS) $$($(1)_MLEFS) $$(call box_lefs,$(1)),$$$$def,$$$$netlist) \
	        || { echo "no netlist from $$$$def"; exit 1; }; \
	fi; \
	echo "equivalence of $(1): $$$$netlist"; \
	$$(call equiv_run,top=$(1) netlist=$$$$netlist filelist=$(BUILD)/synth/$(1)/equiv/rtl.f \
	    stages=$(BUILD)/synth/$(1)/stages work=$(BUILD)/synth/$(1)/equiv threads=$(EQUIV_THREADS) \
	    $$(addprefix clock=,$$($(1)_CLOCKS)) $$(addprefix lib=,$(SLOW_LIBS)) \
	    $$(addprefix macro_lib=,$$($(1)_MLIBS)) $$(addprefix blackbox=,$$($(1)_BOXES)) \
	    $$(addprefix param=,$$($(1)_PARAMS)) $$(foreach pattern,$$($(1)_BYPASS),'bypass=$$(pattern)') \
	    remove_port=scan_out constant=scan_en=0)
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_level,$(level))))

.PHONY: equiv
equiv: equiv-grain equiv-top

# ---------------------------------------------------------------------------
# Bump feed points
# ---------------------------------------------------------------------------

# The top's configuration carries the feed points that the power stage
# writes, so that it reads without a layout. power-sources copies them in,
# and power-sources-check holds the two equal.
POWER_SOURCES := $(BUILD)/fgs_top/power_sources.toml
TOP_CONFIG    := signoff/fgs_top.toml

.PHONY: power-sources power-sources-check
power-sources: $(POWER_SOURCES)
	@$(PYTHON) -c 'import sys; \
	config = open(sys.argv[1]).read(); built = open(sys.argv[2]).read(); \
	head = "[power]\n"; assert built.startswith(head), "no [power] table in " + sys.argv[2]; \
	start = config.index("sources.VDD = ["); \
	open(sys.argv[1], "w").write(config[:start] + built[len(head):])' $(TOP_CONFIG) $(POWER_SOURCES)
	@echo "$(TOP_CONFIG): feed points from $(POWER_SOURCES)"

power-sources-check: $(POWER_SOURCES)
	@$(PYTHON) -c 'import sys, tomllib; \
	ours = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	built = tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"]; \
	sys.exit(0 if ours == built else sys.argv[1] + ": feed points differ from " + sys.argv[2] + " (make power-sources)")' \
	    $(TOP_CONFIG) $(POWER_SOURCES)
	@echo "$(TOP_CONFIG): feed points match the layout"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# --early takes the latest placed DEF of a level, else its netlist
early_input = $(or $(call last_def,$(1)),$(BUILD)/$(1)/synth.v)

.PHONY: lock early early-grain early-top signoff signoff-grain signoff-top

lock:
	$(SIGNOFF) validate signoff/fgs_grain.toml
	$(SIGNOFF) validate signoff/fgs_top.toml
	$(SIGNOFF) lock

early-grain: $(BUILD)/fgs_grain/synth.v
	$(call signoff_early,signoff/fgs_grain.toml,$(call early_input,fgs_grain))

early-top: $(BUILD)/fgs_top/synth.v
	$(call signoff_early,signoff/fgs_top.toml,$(call early_input,fgs_top))

early: early-grain early-top

# A sign-off run records its figures in runs/signoff.csv. RELEASE=1 runs it
# under the release bars instead: nothing may be open, and the figures are
# compared with the record, so a release run can't write it.
SIGNOFF_BARS := $(if $(RELEASE),--release,--record)

signoff-grain:
	$(call signoff_run,$(SIGNOFF_BARS) signoff/fgs_grain.toml)

signoff-top: power-sources-check
	$(call signoff_run,$(SIGNOFF_BARS) signoff/fgs_top.toml)

# Every level from its RTL to GDS, the whole sign-off of each (the top's
# levels check needs the partition's run first), then the project's own
# checks. Every step runs, and any that fails fails the target.
# After it, 'make signoff-grain signoff-top RELEASE=1' is the release run.
SIGNOFF_STEPS := flow-route-fgs_grain signoff-grain flow-route-fgs_top signoff-top \
                 check-scan check-xreset check-xport spef flat-timing check-targets check-ir-total handoff

signoff:
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "=== $$step failed"; }; \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STEPS)) steps failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each level's views for chip integration, made from its routed layout and
# the committed constraints. The target starts no layout run, so a missing
# or stale input fails it. An earlier run's views are removed first,
# sessions write into the work folder, and the views reach build/handoff
# only once every session has passed.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift capture

# Supply pin layers and scan chains of each level; the top's chains include
# the partitions' 64
fgs_grain_SUPPLY_LAYERS := M6
fgs_top_SUPPLY_LAYERS   := M8 M9
fgs_grain_CHAINS        := 16
fgs_top_CHAINS          := 68

GRAIN_VIEWS    := $(BUILD)/fgs_grain/fgs_grain.lef \
                  $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/fgs_grain/fgs_grain_$(corner).lib)
HANDOFF_INPUTS := $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,final.odb final.gds final.v \
                      scan_chains.txt pin_order.txt) $(foreach mode,$(HANDOFF_MODES),constraints/$(level)_$(mode).sdc)) \
                  $(GRAIN_VIEWS)

# FILE:EARLIER pairs: each file must be written after the other. The top
# must be laid out against the partition's present views.
HANDOFF_ORDER  := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final.gds:$(BUILD)/$(level)/final.odb) \
                  $(foreach view,$(GRAIN_VIEWS),$(view):$(BUILD)/fgs_grain/final.odb $(BUILD)/fgs_top/final.odb:$(view)) \
                  $(BUILD)/fgs_top/final.gds:$(BUILD)/fgs_grain/final.gds

# $(call handoff_run,LEVEL,SCRIPT,STEP,VARIABLES): one session, logged in
# the work folder
handoff_run = LEVEL=$(1) FLOW_BUILD=$(HANDOFF_WORK) FLOW_THREADS=$(PNR_THREADS) $(4) \
	$(call pnr_run,flow/scripts/$(2).tcl,$(HANDOFF_WORK)/logs/$(1)_$(3).log) \
	|| { tail -n 10 $(HANDOFF_WORK)/logs/$(1)_$(3).log; echo "handoff: FAIL in $(3) of $(1)"; exit 1; }

# $(call handoff_level,LEVEL): the sessions of one level. The partition's
# come first, since the top reads its timing views and scan chains, and
# its views must equal those in its build folder, which the top was laid
# out against and sign-off read.
define handoff_level
@echo "hand-off sessions of $(1)"
@$(call handoff_run,$(1),supply_pins,supply_pins,SUPPLY_INPUT=$(BUILD)/$(1)/final.odb \
    SUPPLY_OUTPUT=$(HANDOFF_WORK)/$(1)/final.odb SUPPLY_LAYERS="$($(1)_SUPPLY_LAYERS)")
@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,$(1),timing_view,timing_view_$(corner),FLOW_CORNER=$(corner)) &&) true
@$(call handoff_run,$(1),abstract,abstract)
@$(call handoff_run,$(1),check_abstract,check_abstract,ABSTRACT_DB=$(HANDOFF_WORK)/$(1)/final.odb \
    ABSTRACT_LEF=$(HANDOFF_WORK)/$(1)/$(1).lef SUPPLY_LAYERS="$($(1)_SUPPLY_LAYERS)")
@$(call handoff_run,$(1),spef,spef,SPEF_INPUT=$(BUILD)/$(1)/final.odb SPEF_FILE=$(HANDOFF_WORK)/$(1)/$(1).spef)
@$(call handoff_run,$(1),scan_def,scan_def,SCAN_FILE=$(HANDOFF_WORK)/$(1)/$(1).scan_chains.txt \
    SCAN_STITCH=$(BUILD)/$(1)/scan_chains.txt SCAN_CHAINS=$($(1)_CHAINS) \
    $(if $(filter fgs_top,$(1)),SCAN_PARTITION=$(HANDOFF_WORK)/fgs_grain/fgs_grain.scan_chains.txt))
@$(call handoff_run,$(1),pin_list,pin_list,PIN_ORDER=$(BUILD)/$(1)/pin_order.txt \
    PIN_FILE=$(HANDOFF_WORK)/$(1)/$(1).pin_order.txt)
endef

# What each view is made by, for its header line and the README
handoff_from_gds   = the layout's final stage (flow/scripts/gds_merge.py) from $(BUILD)/$(1)/final.def$(if \
                     $(filter fgs_top,$(1)), with the partition's GDS merged and the SRAMs as the kit's empty cells)
handoff_from_lef   = flow/scripts/abstract.tcl on $(BUILD)/$(1)/final.odb, its $($(1)_SUPPLY_LAYERS) straps \
                     as supply pins (flow/scripts/supply_pins.tcl)
handoff_from_lib   = flow/scripts/timing_view.tcl on $(BUILD)/$(1)/final.odb, $(2) corner alone, \
                     constraints/$(1)_func.sdc without set_driving_cell
handoff_from_v     = the layout's final stage (flow/scripts/final.tcl), without fillers
handoff_from_spef  = flow/scripts/spef.tcl on $(BUILD)/$(1)/final.odb. The kit's extraction rules hold one RC \
                     corner, so this one extraction stands for both the minimum and the maximum corner
handoff_from_sdc   = constraints/$(1)_$(2).sdc as committed
handoff_from_scan  = flow/scripts/scan_def.tcl, traced in $(BUILD)/$(1)/final.odb
handoff_from_pins  = flow/scripts/pin_list.tcl from the pins of $(BUILD)/$(1)/final.odb, as planned in \
                     $(BUILD)/$(1)/pin_order.txt

# $(call handoff_views,LEVEL): the level's views, each through view()
handoff_views = view $(BUILD)/$(1)/final.gds $(1)/$(1).gds "$(call handoff_from_gds,$(1))" && \
	view $(HANDOFF_WORK)/$(1)/$(1).lef $(1)/$(1).lef "$(call handoff_from_lef,$(1))" && \
	$(foreach corner,$(HANDOFF_CORNERS),view $(HANDOFF_WORK)/$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).lib \
	    "$(call handoff_from_lib,$(1),$(corner))" &&) \
	view $(BUILD)/$(1)/final.v $(1)/$(1).v "$(call handoff_from_v,$(1))" && \
	view $(HANDOFF_WORK)/$(1)/$(1).spef $(1)/$(1).spef "$(call handoff_from_spef,$(1))" && \
	$(foreach mode,$(HANDOFF_MODES),view constraints/$(1)_$(mode).sdc $(1)/$(1)_$(mode).sdc \
	    "$(call handoff_from_sdc,$(1),$(mode))" &&) \
	view $(HANDOFF_WORK)/$(1)/$(1).scan_chains.txt $(1)/$(1).scan_chains.txt "$(call handoff_from_scan,$(1))" && \
	view $(HANDOFF_WORK)/$(1)/$(1).pin_order.txt $(1)/$(1).pin_order.txt "$(call handoff_from_pins,$(1))" &&

# Each view goes into a staging folder with a header line in its format's
# comments (none in GDS), and into the README with its generator. The
# staging folder replaces build/handoff when every view is in.
handoff_gather = run=$$(git describe --always --dirty) || { echo "handoff: FAIL, no commit to name the run"; exit 1; }; \
	date=$$(date -u '+%Y-%m-%d %H:%M UTC'); \
	staging=$(HANDOFF).new; rm -rf $$staging; mkdir -p $$staging; \
	printf '%s\n' "Hand-off views of $(LEVELS), run $$run, $$date" \
	    "Each file below, with what made it. The SDCs source the sign-off helper /opt/signoff/sdc.tcl." "" \
	    > $$staging/README; \
	view() { \
	    if [ ! -s $$1 ]; then echo "handoff: FAIL, $$1 is missing or empty"; return 1; fi; \
	    mkdir -p $$(dirname $$staging/$$2); \
	    case $$2 in \
	        *.gds)      cp $$1 $$staging/$$2 ;; \
	        *.lib)      { echo "/* $$(basename $$2): $$3. Run $$run, $$date */"; cat $$1; } > $$staging/$$2 ;; \
	        *.v|*.spef) { echo "// $$(basename $$2): $$3. Run $$run, $$date"; cat $$1; } > $$staging/$$2 ;; \
	        *)          { echo "\# $$(basename $$2): $$3. Run $$run, $$date"; cat $$1; } > $$staging/$$2 ;; \
	    esac || return 1; \
	    printf '%s\n    %s\n' "$$2" "$$3" >> $$staging/README; \
	}; \
	$(foreach level,$(LEVELS),$(call handoff_views,$(level))) \
	rm -rf $(HANDOFF) && mv $$staging $(HANDOFF)

.PHONY: handoff
handoff:
	@rm -rf $(HANDOFF) $(HANDOFF).new $(HANDOFF_WORK)
	@missing=""; \
	for file in $(HANDOFF_INPUTS); do [ -s $$file ] || missing="$$missing $$file"; done; \
	for pair in $(HANDOFF_ORDER); do \
	    file=$${pair%%:*}; earlier=$${pair#*:}; \
	    if [ -f $$file ] && [ -f $$earlier ] && [ $$file -ot $$earlier ]; then missing="$$missing $$file(older than $$earlier)"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL, missing or stale:$$missing"; exit 1; fi
	@mkdir -p $(HANDOFF_WORK)/logs $(foreach level,$(LEVELS),$(HANDOFF_WORK)/$(level))
	$(call handoff_level,fgs_grain)
	@for view in $(GRAIN_VIEWS); do \
	    cmp -s $$view $(HANDOFF_WORK)/fgs_grain/$$(basename $$view) || { \
	        echo "handoff: FAIL, the partition's $$(basename $$view) differs from $$view, which the top was laid out against"; \
	        exit 1; }; \
	done
	$(call handoff_level,fgs_top)
	@$(call handoff_gather)
	@echo "hand-off views in $(HANDOFF)"

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# Sign-off's function checks and, since RTL freeze, coverage, each level in
# a folder of its own so that a later whole run keeps its report
.PHONY: bench-signoff bench-signoff-grain bench-signoff-top formal

bench-signoff-grain:
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_fgs_grain \
	    --only lock,design,bench,mutants,coverage signoff/fgs_grain.toml

bench-signoff-top:
	$(SIGNOFF) run -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ci_fgs_top \
	    --only lock,design,bench,mutants,coverage signoff/fgs_top.toml

bench-signoff: bench-signoff-grain bench-signoff-top

# Bounded proofs of the rebuild control and the test clock divider
formal:
	@mkdir -p $(BUILD)/formal
	@for proof in $(wildcard tests/formal/*.sby); do \
	    name=$$(basename $$proof .sby); \
	    echo "proof $$name"; \
	    ( cd tests/formal && sby -f --prefix ../../$(BUILD)/formal/$$name $$name.sby ) \
	        > $(BUILD)/formal/$$name.log 2>&1 \
	        || { grep -E 'DONE|failed|Assert' $(BUILD)/formal/$$name.log | tail -n 20; exit 1; }; \
	done

# Router violations, wiring faults and slack of each routed level, against
# the open-items list
.PHONY: route-check route-check-grain route-check-top
route-check-grain: $(BUILD)/fgs_grain/final.odb
	$(PYTHON) flow/scripts/check_route.py fgs_grain $(BUILD)/fgs_grain/9_eco_report.txt $(PENDING)

route-check-top: $(BUILD)/fgs_top/final.odb
	$(PYTHON) flow/scripts/check_route.py fgs_top $(BUILD)/fgs_top/9_eco_report.txt $(PENDING)

route-check: route-check-grain route-check-top

# CI runs two lanes side by side, each step after the other: the function
# checks, and synthesis with the layout of both levels through routing and
# the checks that read it. Each lane's log is printed when both have ended.
CI_FUNCTION := lock runs-check model-test cases-check formal sim-grain sim check-xreset check-xport bench-signoff
CI_LAYOUT   := synth-grain synth-top flow-route-fgs_grain route-check-grain flow-route-fgs_top \
               power-sources-check route-check-top flow-check check-targets spef flat-timing check-ir-total check-scan early equiv

ci_lane = passed=0; failed=0; \
	for step in $(2); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "=== $$step failed"; fi; \
	done; \
	echo "$$passed $$failed" > $(BUILD)/ci/$(1).count

.PHONY: ci
ci:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/*.count
	@( $(call ci_lane,function,$(CI_FUNCTION)) ) > $(BUILD)/ci/function.log 2>&1 & \
	( $(call ci_lane,layout,$(CI_LAYOUT)) ) > $(BUILD)/ci/layout.log 2>&1 & \
	wait; \
	passed=0; failed=0; \
	for lane in function layout; do \
	    echo "##### lane $$lane"; cat $(BUILD)/ci/$$lane.log; \
	    if [ -f $(BUILD)/ci/$$lane.count ]; then \
	        read lane_passed lane_failed < $(BUILD)/ci/$$lane.count; \
	    else \
	        lane_passed=0; lane_failed=1; echo "=== lane $$lane ended without a count"; \
	    fi; \
	    passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
