# ===========================================================================
# ir_total.mk - static IR drop of both levels together
# ===========================================================================

IR_SRC         := tests/checks
IR_DIR         ?= $(CHECK_DIR)/ir_total
IR_PENDING     ?= $(PENDING)
IR_TIMEOUT     ?= 900
IR_PERIOD_NS   := 0.7407
IR_SUPPLY      := 0.70

# The partition may be rebuilt in another folder (IR_GRAIN_BUILD=DIR). The
# top is read at its newest stage from placement on, and copied first,
# since its folder may be rewritten while the check runs.
IR_GRAIN_BUILD ?= $(BUILD)/fgs_grain
IR_TOP_BUILD   ?= $(BUILD)/fgs_top
IR_GRAIN_ODB   ?= $(IR_GRAIN_BUILD)/final.odb
IR_GRAIN_LIB   ?= $(IR_GRAIN_BUILD)/fgs_grain_typical.lib
IR_GRAIN_VIEWS := IR_BLOCK_LIBS=$(IR_GRAIN_LIB)
IR_TOP_STAGES  := 6_place 7_cts 8_grt 9_drt 9_eco final
ifndef IR_TOP_ODB
IR_TOP_FOUND   := $(foreach stage,$(IR_TOP_STAGES),$(wildcard $(IR_TOP_BUILD)/$(stage).odb))
IR_TOP_ODB     := $(if $(IR_TOP_FOUND),$(firstword $(shell ls -t $(IR_TOP_FOUND))))
endif
IR_TOP_SOURCES ?= $(IR_TOP_BUILD)/power_sources.toml

# The workload runs of tb/runs.txt
IR_GRAIN_RUN   := +test=full +case=grain
IR_TOP_RUN     := +test=workload

# Each bump feeds its M9 strap through a square of the strap's width.
IR_BUMP_SIZE   := 1.6

# ---------------------------------------------------------------------------
# Gate-level workload runs
# ---------------------------------------------------------------------------

# $(call ir_filelist,NETLIST,RTL,BENCH_FILES,MONITOR,LIST): cell models,
# SRAM models, the level's netlist, the partitions' RTL at the top, the
# bench and the monitor bound into it
define ir_filelist
{ ls $(CHECK_MODELS)/*.v; printf '%s\n' $(TAP_MODEL) $(SRAM_MODELS) $(1) $(2) $(3) $(4); } > $(5)
endef

# $(call ir_workload,FILELIST,BENCH,PLUSARGS,LOG): one run of the workload,
# which must pass
define ir_workload
timeout $(IR_TIMEOUT) $(call sim_run,$(1),$(2),$(3) +period_ns=$(IR_PERIOD_NS),$(SIM_SEED)) > $(4) 2>&1 \
    && [ "$$(tail -n 1 $(4))" = "BENCH PASS" ] \
    || { echo "ir total: FAIL (workload run $(4))"; tail -n 5 $(4); exit 1; }
endef

# $(call ir_layout,LEVEL,CASE,ODB,LOG,SETTINGS): one analysis in the router
define ir_layout
IR_LEVEL=$(1) IR_CASE=$(2) IR_ODB=$(3) IR_OUT=$(IR_DIR) IR_SUPPLY=$(IR_SUPPLY) IR_PERIOD_NS=$(IR_PERIOD_NS) $(5) \
    $(call pnr_run,$(IR_SRC)/ir_total.tcl,$(4)) \
    || { echo "ir total: FAIL ($(1) $(2), $(4))"; grep -E 'IR_TOTAL_ERROR|ERROR|Error' $(4) | tail -n 5; exit 1; }
endef

.PHONY: check-ir-total
check-ir-total: $(CHECK_MODELS)/done
	@rm -rf $(IR_DIR)
	@mkdir -p $(IR_DIR)
	@[ -n "$(IR_TOP_ODB)" ] || { echo "ir total: FAIL (no placed or later database in $(IR_TOP_BUILD))"; exit 1; }
	@for input in $(IR_GRAIN_ODB) $(IR_GRAIN_LIB) $(IR_TOP_ODB) $(IR_TOP_SOURCES); do \
	    [ -f "$$input" ] || { echo "ir total: FAIL (no $$input)"; exit 1; }; \
	done
	@for run in '$(IR_GRAIN_RUN)' '$(IR_TOP_RUN)'; do \
	    grep -qxF -- "$$run" $(RUNS_FILE) || { echo "ir total: FAIL ($$run is no run of $(RUNS_FILE))"; exit 1; }; \
	done
	@cp $(IR_TOP_ODB) $(IR_DIR)/top.odb
	@cp $(IR_TOP_SOURCES) $(IR_DIR)/power_sources.toml
	@echo "ir total: partition $(IR_GRAIN_ODB), top $(IR_TOP_ODB)"

	@# netlists and monitors
	@$(call ir_layout,fgs_grain,netlist,$(IR_GRAIN_ODB),$(IR_DIR)/grain_netlist.log,IR_NETLIST=$(IR_DIR)/grain.v)
	@$(call ir_layout,fgs_top,netlist,$(IR_DIR)/top.odb,$(IR_DIR)/top_netlist.log,$(IR_GRAIN_VIEWS) IR_NETLIST=$(IR_DIR)/top.v)
	@$(PYTHON) $(IR_SRC)/ir_total.py monitor --level fgs_grain --netlist $(IR_DIR)/grain.v --out $(IR_DIR)/grain_monitor.sv
	@$(PYTHON) $(IR_SRC)/ir_total.py monitor --level fgs_top --netlist $(IR_DIR)/top.v --out $(IR_DIR)/top_monitor.sv
	@$(call ir_filelist,$(IR_DIR)/grain.v,,$(call json_bench,$(fgs_grain_JSON),files),$(IR_DIR)/grain_monitor.sv,$(IR_DIR)/grain.f)
	@$(call ir_filelist,$(IR_DIR)/top.v,$(call json_files,$(fgs_grain_JSON)),$(call json_bench,$(fgs_top_JSON),files),$(IR_DIR)/top_monitor.sv,$(IR_DIR)/top.f)

	@# full-load window of each level, then its dump
	@echo "ir total: workload runs of the partition's netlist"
	@$(call ir_workload,$(IR_DIR)/grain.f,fgs_grain_tb,$(IR_GRAIN_RUN),$(IR_DIR)/grain_run.log)
	@$(PYTHON) $(IR_SRC)/ir_total.py window --log $(IR_DIR)/grain_run.log --period $(IR_PERIOD_NS) --out $(IR_DIR)/grain_window.txt
	@$(call ir_workload,$(IR_DIR)/grain.f,fgs_grain_tb,$(IR_GRAIN_RUN) +ir_dump_file=$(IR_DIR)/grain.vcd \
	    +ir_dump_from=$$(awk '/^dump_from_ns/ { print $$2 }' $(IR_DIR)/grain_window.txt),$(IR_DIR)/grain_dump.log)
	@$(PYTHON) $(IR_SRC)/ir_total.py srams --window $(IR_DIR)/grain_window.txt --vcd $(IR_DIR)/grain.vcd \
	    --log $(IR_DIR)/grain_dump.log --out $(IR_DIR)/grain_srams.txt
	@echo "ir total: workload runs of the top's netlist"
	@$(call ir_workload,$(IR_DIR)/top.f,fgs_top_tb,$(IR_TOP_RUN),$(IR_DIR)/top_run.log)
	@$(PYTHON) $(IR_SRC)/ir_total.py window --log $(IR_DIR)/top_run.log --period $(IR_PERIOD_NS) --out $(IR_DIR)/top_window.txt
	@$(call ir_workload,$(IR_DIR)/top.f,fgs_top_tb,$(IR_TOP_RUN) +ir_dump_file=$(IR_DIR)/top.vcd \
	    +ir_dump_from=$$(awk '/^dump_from_ns/ { print $$2 }' $(IR_DIR)/top_window.txt),$(IR_DIR)/top_dump.log)
	@$(PYTHON) $(IR_SRC)/ir_total.py srams --window $(IR_DIR)/top_window.txt --vcd $(IR_DIR)/top.vcd \
	    --log $(IR_DIR)/top_dump.log --out $(IR_DIR)/top_srams.txt

	@# partition at both loads, then the top with each partition's current on its pins
	@echo "ir total: drop analyses"
	@$(call ir_layout,fgs_grain,full,$(IR_GRAIN_ODB),$(IR_DIR)/grain_full.log, \
	    IR_VCD=$(IR_DIR)/grain.vcd IR_VCD_SCOPE=fgs_grain_tb/dut IR_SRAM_RATES=$(IR_DIR)/grain_srams.txt)
	@$(call ir_layout,fgs_grain,shift,$(IR_GRAIN_ODB),$(IR_DIR)/grain_shift.log,)
	@for case in full shift; do \
	    $(PYTHON) $(IR_SRC)/ir_total.py probe-loads --loads $(IR_DIR)/fgs_grain_$${case}_loads.txt \
	        --out $(IR_DIR)/grain_$${case}_probes.txt || exit 1; \
	done
	@$(PYTHON) $(IR_SRC)/ir_total.py sources --toml $(IR_DIR)/power_sources.toml --size $(IR_BUMP_SIZE) \
	    --volts $(IR_SUPPLY) --out-prefix $(IR_DIR)/
	@$(call ir_layout,fgs_top,full,$(IR_DIR)/top.odb,$(IR_DIR)/top_full.log, \
	    $(IR_GRAIN_VIEWS) IR_VCD=$(IR_DIR)/top.vcd IR_VCD_SCOPE=fgs_top_tb/dut IR_SRAM_RATES=$(IR_DIR)/top_srams.txt \
	    IR_PARTITION_LOADS=$(IR_DIR)/grain_full_probes.txt IR_VSRC_PREFIX=$(IR_DIR)/)
	@$(call ir_layout,fgs_top,shift,$(IR_DIR)/top.odb,$(IR_DIR)/top_shift.log, \
	    $(IR_GRAIN_VIEWS) IR_PARTITION_LOADS=$(IR_DIR)/grain_shift_probes.txt IR_VSRC_PREFIX=$(IR_DIR)/)
	@rm -f $(IR_DIR)/grain.vcd $(IR_DIR)/top.vcd

	@$(PYTHON) $(IR_SRC)/ir_total.py summary \
	    --grain-full $(IR_DIR)/grain_full.log --grain-shift $(IR_DIR)/grain_shift.log \
	    --top-full $(IR_DIR)/top_full.log --top-shift $(IR_DIR)/top_shift.log \
	    --grain-window $(IR_DIR)/grain_window.txt --top-window $(IR_DIR)/top_window.txt \
	    --grain-odb $(IR_GRAIN_ODB) --top-odb $(IR_TOP_ODB) --top-stage $(basename $(notdir $(IR_TOP_ODB))) \
	    --voltages $(IR_DIR) --pending $(IR_PENDING) --out $(IR_DIR)/summary.txt

# ---------------------------------------------------------------------------
# Drop by layer
# ---------------------------------------------------------------------------

# The top's drop in the shift case (which carries the partitions' power)
# with each layer of the path from the bumps to the partitions' pins taken
# as ideal in turn. It reads the inputs that check-ir-total left.
IR_LAYER_SETS := none M9 V8 M8 V7 M7 V6

.PHONY: ir-layers
ir-layers:
	@for input in $(IR_DIR)/top.odb $(IR_DIR)/grain_shift_probes.txt $(IR_DIR)/VDD.vsrc $(IR_DIR)/VSS.vsrc; do \
	    [ -f $$input ] || { echo "ir layers: FAIL (no $$input, run check-ir-total first)"; exit 1; }; \
	done
	@mkdir -p $(IR_DIR)/layers
	@for layers in $(IR_LAYER_SETS); do \
	    ideal=$$( [ $$layers = none ] || echo $$layers ); \
	    $(call ir_layout,fgs_top,shift,$(IR_DIR)/top.odb,$(IR_DIR)/layers/top_shift_$$layers.log, \
	        $(IR_GRAIN_VIEWS) IR_PARTITION_LOADS=$(IR_DIR)/grain_shift_probes.txt IR_VSRC_PREFIX=$(IR_DIR)/ \
	        IR_IDEAL_LAYERS="$$ideal"); \
	    printf '%-5s ' $$layers; \
	    awk '/^IR_TOTAL_ANALYSIS [a-z]+ [A-Z]+$$/ { rail = $$3 } /^Worstcase IR drop/ { sub(/.*:[ \t]*/, ""); printf "%s %s  ", rail, $$0 } \
	         END { print "" }' $(IR_DIR)/layers/top_shift_$$layers.log; \
	done | tee $(IR_DIR)/layers/summary.txt
