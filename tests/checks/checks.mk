# ===========================================================================
# checks.mk - scan shift and four-state reset checks
# ===========================================================================

CHECK_SRC     := tests/checks
CHECK_DIR     := $(BUILD)/checks
CHECK_MODELS  := $(CHECK_DIR)/models
CHECK_TIMEOUT ?= 300

# The placed netlists and chain files are read where the layout left them.
# Neither check starts a layout or synthesis run.
SCAN_BUILD    ?= $(BUILD)
CHECK_RTL     ?= rtl

# ---------------------------------------------------------------------------
# Cell models for the placed netlists
# ---------------------------------------------------------------------------

CELL_VTS      := R L SL
TAP_MODEL     := $(PLATFORM_DIR)/verilog/stdcell/empty.v

# The kit has models for RVT alone, so each model file is copied once per
# threshold with its cell names renamed. The copies give flops and latches a
# 10 ps clock-to-output delay. Without it a flop behind a clock gate, clocked
# a few deltas after its neighbour in the chain, could take the neighbour's
# new value in the zero-delay simulation.
$(CHECK_MODELS)/done: $(KIT_MODELS) $(CHECK_SRC)/checks.mk
	@test -n "$(KIT_MODELS)" || { echo "no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@rm -rf $(CHECK_MODELS)
	@mkdir -p $(CHECK_MODELS)
	@for vt in $(CELL_VTS); do \
	    for model in $(KIT_MODELS); do \
	        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	            -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' \
	            $$model > $(CHECK_MODELS)/$$(basename $$model .v)_$$vt.v || exit 1; \
	    done; \
	    delayed=$$(cat $(CHECK_MODELS)/*SEQ*_$$vt.v | grep -c 'buf #0.01' || true); \
	    [ "$$delayed" -gt 0 ] || { echo "no flop output found to delay in the $$vt models"; exit 1; }; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# $(call scan_level,LEVEL,BENCH,CHAINS,MODELS,OPTIONS): simulate the level's
# placed netlist in shift and compare every chain with the level's chain file
define scan_level
netlist=$(SCAN_BUILD)/$(1)/6_place.v; chains=$(SCAN_BUILD)/$(1)/scan_chains.txt; \
log=$(CHECK_DIR)/$(2).log; \
if [ ! -f $$netlist ] || [ ! -f $$chains ]; then \
    echo "scan check $(1): FAIL (no $$netlist or $$chains)"; false; \
else \
    { echo +incdir+$(CHECK_SRC); ls $(CHECK_MODELS)/*.v; \
      printf '%s\n' $(TAP_MODEL) $(4) $$netlist $(CHECK_SRC)/$(2).sv; } > $(CHECK_DIR)/$(2).f; \
    start=$$(date +%s); \
    timeout $(CHECK_TIMEOUT) $(call sim_run,$(CHECK_DIR)/$(2).f,$(2),,$(SIM_SEED)) > $$log 2>&1; \
    status=$$?; \
    echo "$(1): shift simulation $$(( $$(date +%s) - start )) s, log $$log"; \
    if [ $$status -ne 0 ]; then \
        echo "scan check $(1): FAIL (simulation exit $$status)"; tail -n 5 $$log; false; \
    else \
        $(PYTHON) $(CHECK_SRC)/scan_check.py --level $(1) --chains $$chains --count $(3) \
            --netlist $$netlist $(5) $$log; \
    fi; \
fi
endef

.PHONY: check-scan
check-scan: $(CHECK_MODELS)/done
	@passed=0; failed=0; \
	if $(call scan_level,fgs_grain,scan_grain_tb,16,$(SRAM_MODELS)); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	if $(call scan_level,fgs_top,scan_top_tb,4,$(SRAM_MODELS) $(CHECK_SRC)/grain_stub.v,--model-chains 0-63); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "check-scan: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

# $(call xreset_level,LEVEL,BENCH,JSON): simulate the level's RTL from an
# all-X start through the shortest resets
define xreset_level
log=$(CHECK_DIR)/$(2).log; \
{ echo +incdir+$(CHECK_SRC); \
  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) \
      $(patsubst rtl/%,$(CHECK_RTL)/%,$(call json_files,$(3))) $(CHECK_SRC)/$(2).sv; } > $(CHECK_DIR)/$(2).f; \
start=$$(date +%s); \
timeout $(CHECK_TIMEOUT) $(call sim_run,$(CHECK_DIR)/$(2).f,$(2),,$(SIM_SEED)) > $$log 2>&1; \
status=$$?; \
echo "$(1): reset simulation $$(( $$(date +%s) - start )) s, log $$log"; \
grep -E '^  [^ ]|^ID read|^resets? released' $$log; \
verdict=$$(grep "^xreset check $(1): " $$log | tail -n 1); \
if [ $$status -eq 0 ] && [ "$${verdict%%,*}" = "xreset check $(1): PASS" ]; then \
    echo "$$verdict"; \
else \
    echo "$${verdict:-xreset check $(1): FAIL (no verdict, simulation exit $$status)}"; \
    [ -n "$$verdict" ] || tail -n 5 $$log; \
    false; \
fi
endef

.PHONY: check-xreset
check-xreset:
	@mkdir -p $(CHECK_DIR)
	@passed=0; failed=0; \
	if $(call xreset_level,fgs_grain,xreset_grain_tb,$(fgs_grain_JSON)); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	if $(call xreset_level,fgs_top,xreset_top_tb,$(fgs_top_JSON)); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); fi; \
	echo "check-xreset: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Four-state core reset at a register result
# ---------------------------------------------------------------------------

# The top's RTL with rst_n unknown around the reg_clk edges at which the
# port takes a read's result, swept over clk phases
XPORT_LOG := $(CHECK_DIR)/xport_top_tb.log

.PHONY: check-xport
check-xport:
	@mkdir -p $(CHECK_DIR)
	@{ echo +incdir+$(CHECK_SRC); \
	  printf '%s\n' $(KIT_MODELS) $(SRAM_MODELS) \
	      $(patsubst rtl/%,$(CHECK_RTL)/%,$(call json_files,$(fgs_top_JSON))) $(CHECK_SRC)/xport_top_tb.sv; \
	} > $(CHECK_DIR)/xport_top_tb.f
	@start=$$(date +%s); \
	timeout $(CHECK_TIMEOUT) $(call sim_run,$(CHECK_DIR)/xport_top_tb.f,xport_top_tb,,$(SIM_SEED)) > $(XPORT_LOG) 2>&1; \
	status=$$?; \
	echo "fgs_top: port reset simulation $$(( $$(date +%s) - start )) s, log $(XPORT_LOG)"; \
	grep -E '^  [^ ]' $(XPORT_LOG); \
	verdict=$$(grep "^xport check fgs_top: " $(XPORT_LOG) | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$${verdict%%,*}" = "xport check fgs_top: PASS" ]; then \
	    echo "$$verdict"; \
	else \
	    echo "$${verdict:-xport check fgs_top: FAIL (no verdict, simulation exit $$status)}"; \
	    [ -n "$$verdict" ] || tail -n 5 $(XPORT_LOG); \
	    false; \
	fi
