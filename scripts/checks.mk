# ============================================================================
# checks.mk
# Flat timing, clock, crossing and channel checks of the top
# ============================================================================

MTR_ROOT     ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
QUAD_RESULTS ?= $(MTR_ROOT)/build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base
# The top's final layout is that of its ECO.
TOP_FINAL    ?= $(MTR_ROOT)/build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco

# Tables and path reports of the flat runs
FLAT_OUT ?= $(MTR_ROOT)/build/flat

# Runs named in the crossing report, as in 'make crossing-report TOP_RUN=t5'.
# Left empty, the last run of each level in runs/runs.csv is named.
QUAD_RUN ?=
TOP_RUN  ?=

FLAT_STA = QUAD_RESULTS=$(QUAD_RESULTS) TOP_RESULTS=$(TOP_FINAL) FLAT_OUT=$(FLAT_OUT) sta -no_splash -exit

.PHONY: flat-timing flat-clocks crossing-report channels

# ----------------------------------------------------------------------------
# Flat checks
# ----------------------------------------------------------------------------

# Every mode and corner is run, each in a session of its own, and the
# target fails when any of them failed.
flat-timing:
	@mkdir -p $(FLAT_OUT); status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) $(MTR_ROOT)/scripts/flat_timing.tcl \
	        > $(FLAT_OUT)/timing_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^FLAT TIMING( FAIL)?: ' $(FLAT_OUT)/timing_$${mode}_$${corner}.log | grep -E 'FAIL|worst|pass'; \
	done; done; exit $$status

flat-clocks:
	@mkdir -p $(FLAT_OUT); status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) $(MTR_ROOT)/scripts/flat_clocks.tcl \
	        > $(FLAT_OUT)/clocks_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(FLAT CLOCKS FAIL: |FLAT CLOCKS: pass|mode|func|shift)' $(FLAT_OUT)/clocks_$${mode}_$${corner}.log; \
	done; done; exit $$status

# Deliverable 1 from the func tables of flat-timing
crossing-report:
	cd $(MTR_ROOT) && python3 scripts/crossing_report.py --tables $(FLAT_OUT) --quad-run "$(QUAD_RUN)" --top-run "$(TOP_RUN)" \
	    --pdk-root "$(PDK_ROOT)" --flow-home "$(FLOW_HOME)" --output doc/crossing_report.rst --command "make crossing-report"

channels:
	CHANNEL_ODB=$(TOP_FINAL)/6_final.odb openroad -no_splash -exit $(MTR_ROOT)/scripts/check_channels.tcl
