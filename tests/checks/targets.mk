# ===========================================================================
# targets.mk - routed layout of each level against its targets
# ===========================================================================

# The routed databases are read where the layout left them, and no layout
# run is started. TARGETS_OUT writes the reports and logs elsewhere, and
# TARGETS_DB_<level> reads another database of a level for a trial, which
# the check never passes.
TARGETS_BUILD   ?= $(BUILD)
TARGETS_OUT     ?= $(TARGETS_BUILD)
TARGETS_LEVELS  ?= fgs_grain fgs_top
TARGETS_PENDING ?= $(PENDING)
TARGETS_TIMEOUT ?= 900

# $(call targets_level,LEVEL): the final-stage check of one level. A stale
# report is removed first, so that a crash leaves none behind.
define targets_level
out=$(TARGETS_OUT)/$(1); report=$$out/check_floorplan_final.txt; log=$$out/check_floorplan_final.log; \
mkdir -p $$out && rm -f $$report; \
start=$$(date +%s); \
LEVEL=$(1) FLOW_BUILD=$(TARGETS_BUILD) FLOW_SDC=$(or $(FLOW_SDC_DIR),constraints)/$(1)_func.sdc \
    FLOW_THREADS=$(PNR_THREADS) CHECK_STAGE=final \
    CHECK_DB=$(or $(TARGETS_DB_$(1)),$(TARGETS_BUILD)/$(1)/final.odb) \
    CHECK_PENDING=$(TARGETS_PENDING) CHECK_REPORT=$$report \
    timeout $(TARGETS_TIMEOUT) $(call pnr_run,flow/scripts/check_floorplan.tcl,$$log); \
status=$$?; \
echo "$(1): targets check $$(( $$(date +%s) - start )) s, log $$log"; \
if [ -f $$report ]; then grep -E '^(FAIL|MISS)' $$report; fi; \
if [ $$status -eq 0 ] && [ -f $$report ]; then \
    echo "targets check $(1): PASS, $$(grep -c '^PASS' $$report) measures passed, $$(grep -c '^MISS  targets_' $$report) groups listed as misses"; \
else \
    [ -f $$report ] || tail -n 5 $$log; \
    echo "targets check $(1): FAIL (exit $$status)"; false; \
fi
endef

.PHONY: check-targets
check-targets:
	@passed=0; failed=0; \
	for level in $(TARGETS_LEVELS); do \
	    case $$level in \
	        fgs_grain) if $(call targets_level,fgs_grain); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi ;; \
	        fgs_top)   if $(call targets_level,fgs_top); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi ;; \
	        *)         echo "targets check $$level: FAIL (no such level)"; failed=$$((failed + 1)) ;; \
	    esac; \
	done; \
	echo "check-targets: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
