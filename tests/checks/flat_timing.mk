# ===========================================================================
# flat_timing.mk - SPEF views and flat timing of the hierarchy
# ===========================================================================

# ---------------------------------------------------------------------------
# SPEF views
# ---------------------------------------------------------------------------
# Each level's parasitics are extracted from its final database with the
# kit's rules. They are hand-off views, and the flat timing reads them.
SPEF_BUILD  ?= $(BUILD)
SPEF_LEVELS := fgs_grain fgs_top

$(SPEF_BUILD)/%/final.spef: $(BUILD)/%/final.odb flow/scripts/spef.tcl flow/settings/common.tcl
	@mkdir -p $(@D)
	LEVEL=$* FLOW_BUILD=$(BUILD) SPEF_INPUT=$< SPEF_FILE=$@ \
	    $(call pnr_run,flow/scripts/spef.tcl,$(@D)/10_spef.log) \
	    || { tail -n 20 $(@D)/10_spef.log; exit 1; }

.PHONY: spef
spef: $(foreach level,$(SPEF_LEVELS),$(SPEF_BUILD)/$(level)/final.spef)

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# The top's netlist is timed with the partition's own routed netlist and SPEF
# in each of its four places, in every mode at the slow and the fast corner,
# one session each. The target reads the levels' files where the layout left
# them and starts no layout run, so a missing or stale input fails.
#
# FLAT_TOP_STAGE=7_cts (or 8_grt) times the top's stage database instead,
# with parasitics estimated from its placement (or global routes), for
# trials before the top is routed. Such a run is never a sign-off result.
FLAT_DIR        ?= $(BUILD)/checks/flat_timing
FLAT_MODES      ?= func shift capture
FLAT_CORNERS    ?= slow fast
FLAT_TOP_DIR    ?= $(BUILD)/fgs_top
FLAT_GRAIN_DIR  ?= $(BUILD)/fgs_grain
FLAT_GRAIN_SPEF ?= $(FLAT_GRAIN_DIR)/final.spef
FLAT_TOP_STAGE  ?= final
FLAT_PENDING    ?= signoff/pending
FLAT_TIMEOUT    ?= 1800

ifeq ($(FLAT_TOP_STAGE),final)
FLAT_TOP_NETLIST := $(FLAT_TOP_DIR)/final.v
FLAT_TOP_SPEF    ?= $(FLAT_TOP_DIR)/final.spef
FLAT_TOP_REPORT  := $(FLAT_TOP_DIR)/10_final_report.txt
FLAT_TOP_ORIGIN  := extracted
else
FLAT_ESTIMATE    := $(if $(filter 8_grt,$(FLAT_TOP_STAGE)),global_routing,placement)
FLAT_TOP_NETLIST := $(FLAT_DIR)/fgs_top_$(FLAT_TOP_STAGE).v
FLAT_TOP_SPEF    := $(FLAT_DIR)/fgs_top_$(FLAT_TOP_STAGE).spef
FLAT_TOP_REPORT  := $(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE)_report.txt
FLAT_TOP_ORIGIN  := estimated from the $(subst _, ,$(FLAT_ESTIMATE)) of $(FLAT_TOP_STAGE), not for sign-off
endif

FLAT_SUMMARY := $(FLAT_DIR)/summary.txt

# $(call flat_run,MODE,CORNER) runs one session, which writes MODE_CORNER.txt
# and prints its summary line and verdicts to its log
# The top's own port delays at that mode and corner come first, from a
# session with the partitions as their views (flat_reference.tcl).
define flat_run
rm -f $(FLAT_DIR)/$(1)_$(2).log; \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
FLAT_GRAIN_LIB=$(FLAT_GRAIN_DIR)/fgs_grain_$(2).lib FLAT_PORTS=$(FLAT_DIR)/$(1)_$(2)_ports.sdc \
    timeout $(FLAT_TIMEOUT) $(call pnr_run,tests/checks/flat_reference.tcl,$(FLAT_DIR)/$(1)_$(2)_ports.log) \
    || { cp $(FLAT_DIR)/$(1)_$(2)_ports.log $(FLAT_DIR)/$(1)_$(2).log; false; } && \
FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
FLAT_TOP_ORIGIN='$(FLAT_TOP_ORIGIN)' FLAT_GRAIN_NETLIST=$(FLAT_GRAIN_DIR)/final.v \
FLAT_GRAIN_SPEF=$(FLAT_GRAIN_SPEF) FLAT_FLOW_REPORT=$(FLAT_TOP_REPORT) FLAT_PENDING=$(FLAT_PENDING) \
FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).txt FLAT_PORTS=$(FLAT_DIR)/$(1)_$(2)_ports.sdc \
    timeout $(FLAT_TIMEOUT) $(call pnr_run,tests/checks/flat_timing.tcl,$(FLAT_DIR)/$(1)_$(2).log)
endef

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/*_*.txt $(FLAT_DIR)/*_ports.sdc $(FLAT_SUMMARY)
	@{ echo "# Flat timing of fgs_top with fgs_grain expanded (tests/checks/flat_timing.mk)"; \
	   echo "# top $(FLAT_TOP_NETLIST), parasitics $(FLAT_TOP_SPEF) ($(FLAT_TOP_ORIGIN))"; \
	   echo "# partition $(FLAT_GRAIN_DIR)/final.v, parasitics $(FLAT_GRAIN_SPEF)"; \
	   echo "# slacks in ps against $(FLAT_TOP_REPORT), ends are failing endpoints"; } > $(FLAT_SUMMARY)
	@missing=""; \
	for file in $(FLAT_GRAIN_DIR)/final.odb $(FLAT_GRAIN_DIR)/final.v $(FLAT_GRAIN_SPEF) $(FLAT_TOP_REPORT) \
	            $(foreach corner,$(FLAT_CORNERS),$(FLAT_GRAIN_DIR)/fgs_grain_$(corner).lib) \
	            $(if $(filter final,$(FLAT_TOP_STAGE)),$(FLAT_TOP_DIR)/final.odb $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF),$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb); do \
	    [ -f $$file ] || missing="$$missing $$file"; \
	done; \
	for pair in $(FLAT_GRAIN_SPEF):$(FLAT_GRAIN_DIR)/final.odb \
	            $(if $(filter final,$(FLAT_TOP_STAGE)),$(FLAT_TOP_SPEF):$(FLAT_TOP_DIR)/final.odb); do \
	    spef=$${pair%%:*}; odb=$${pair#*:}; \
	    if [ -f $$spef ] && [ -f $$odb ] && [ $$spef -ot $$odb ]; then missing="$$missing $$spef(older than $$odb)"; fi; \
	done; \
	if [ -n "$$missing" ]; then \
	    echo "flat timing: FAIL (missing or stale:$$missing; make spef writes the SPEF views)" | tee -a $(FLAT_SUMMARY); \
	    exit 1; \
	fi
ifneq ($(FLAT_TOP_STAGE),final)
	@echo "flat timing: top parasitics $(FLAT_TOP_ORIGIN)"
	@LEVEL=fgs_top FLOW_BUILD=$(BUILD) SPEF_INPUT=$(FLAT_TOP_DIR)/$(FLAT_TOP_STAGE).odb SPEF_FILE=$(FLAT_TOP_SPEF) \
	    SPEF_ESTIMATE=$(FLAT_ESTIMATE) $(call pnr_run,flow/scripts/spef.tcl,$(FLAT_DIR)/fgs_top_$(FLAT_TOP_STAGE)_spef.log) \
	    || { tail -n 20 $(FLAT_DIR)/fgs_top_$(FLAT_TOP_STAGE)_spef.log; \
	         echo "flat timing: FAIL (no estimate of $(FLAT_TOP_STAGE))" | tee -a $(FLAT_SUMMARY); exit 1; }
endif
	@status=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in $(FLAT_CORNERS); do \
	        log=$(FLAT_DIR)/$${mode}_$$corner.log; \
	        $(call flat_run,$${mode},$${corner}); \
	        code=$$?; \
	        line=$$(sed -n 's/^flat summary: //p' $$log); \
	        if [ -n "$$line" ]; then \
	            echo "$$line" >> $(FLAT_SUMMARY); \
	            grep '^flat verdict: \(FAIL\|MISS\)' $$log | sed 's/^flat verdict: /    /' >> $(FLAT_SUMMARY); \
	        else \
	            printf '%-8s %-5s  FAIL (exit %s, no result; %s)\n' $$mode $$corner $$code \
	                "$$(grep -m 1 -o 'FAIL (.*' $$log || tail -n 1 $$log)" >> $(FLAT_SUMMARY); \
	        fi; \
	        if [ $$code -ne 0 ] || [ -z "$$line" ]; then status=1; fi; \
	    done; \
	done; \
	cat $(FLAT_SUMMARY); \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; else echo "flat timing: PASS"; fi; \
	exit $$status
