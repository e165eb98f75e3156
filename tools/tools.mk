# ===========================================================================
# tools.mk - tool commands and their options
# ===========================================================================

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
PNR_TOOL    := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck
SIGNOFF     := signoff
PYTHON      ?= python3

TOOLS_DIR   := tools

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synth_run,OPTIONS): the level's options are key=value words read
# by the script
synth_run     = TMPDIR=/tmp $(SYNTH_TOOL) $(TOOLS_DIR)/synth.tcl $(1)

# $(call synth_summary,LOG): cells, area and slack of a run
synth_summary = grep -E 'FLOW-04[0-2]' $(1) || true

# the version, part of every synthesis stamp
synth_version = $(SYNTH_TOOL) --version

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------

# $(call pnr_run,SCRIPT,LOG): a Tcl script in batch mode
pnr_run      = $(PNR_TOOL) -exit -no_init -threads $(PNR_THREADS) $(1) > $(2) 2>&1

# $(call pnr_def2v,LEFS,DEF,NETLIST): the netlist of a placed or routed level
pnr_def2v    = LEF_FILES="$(1)" DEF_FILE=$(2) NETLIST_FILE=$(3) \
               $(PNR_TOOL) -exit -no_init $(TOOLS_DIR)/def2v.tcl > $(3).log 2>&1

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# $(call sim_run,FILELIST,TOP,PLUSARGS,SEED)
sim_run      = $(SIM_TOOL) sim --threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(4) $(3)

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# $(call equiv_run,LEVEL,NETLIST): reference, job file and proof in
# build/LEVEL/equiv
equiv_run    = $(TOOLS_DIR)/equiv.sh $(1) $(2)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff_run   = $(SIGNOFF) run -j $(SIGNOFF_THREADS) $(1)
signoff_early = $(SIGNOFF) run -j $(SIGNOFF_THREADS) $(1) --early $(2)
