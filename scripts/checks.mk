# ============================================================================
# checks.mk
# Flat timing, clock, crossing, channel and antenna checks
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

# Netlists of both levels with their antenna diodes, written from the final
# databases as the hand-off netlists are. The flow's 6_final.v leaves the
# diodes out, while the extraction names them, and a diode's pin inside a
# net's RC tree would cut the tree there.
FLAT_NETLISTS     ?= $(MTR_ROOT)/build/flat_netlists
FLAT_QUAD_NETLIST  = $(FLAT_NETLISTS)/mtr_quad.v
FLAT_TOP_NETLIST   = $(FLAT_NETLISTS)/mtr_top.v

FLAT_STA = QUAD_RESULTS=$(QUAD_RESULTS) TOP_RESULTS=$(TOP_FINAL) FLAT_OUT=$(FLAT_OUT) \
           FLAT_QUAD_NETLIST=$(FLAT_QUAD_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
           FLAT_QUAD_PARASITICS=$(QUAD_PARASITICS) FLAT_TOP_PARASITICS=$(TOP_PARASITICS) sta -no_splash -exit

.PHONY: flat-timing flat-clocks crossing-report channels flat-parasitics
.PHONY: flat-netlists

# ----------------------------------------------------------------------------
# Parasitics of the flat checks
# ----------------------------------------------------------------------------

# Sign-off's extraction of each level, one SPEF per corner, made by the
# flow's quad-parasitics and top-parasitics (flow/flow.mk), which the
# partition's views and the hand-off SPEF read too. The checks must not
# read build/signoff/mtr_top, which the top's own sign-off empties while
# make signoff runs them.
flat-parasitics: quad-parasitics top-parasitics

# ----------------------------------------------------------------------------
# Netlists of the flat checks
# ----------------------------------------------------------------------------

# $(call flat_netlist,LEVEL,DATABASE,NETLIST)
# The netlist is stamped with the content hash of its database and of the
# script, and is not written again while that hash holds.
define flat_netlist
	@sum=$$(cat $(2) $(MTR_ROOT)/flow/scripts/handoff_netlist.tcl | sha256sum | cut -c1-16) || exit 1; \
	if [ -s $(3) ] && [ "$$(cat $(3).inputs 2>/dev/null)" = "$$sum" ]; then echo "$(1) netlist: up to date in $(3)"; exit 0; fi; \
	mkdir -p $(dir $(3)); rm -f $(3) $(3).inputs; echo "$(1) netlist: writing $(3) from $(2)"; \
	if HANDOFF_ODB=$(2) HANDOFF_NETLIST=$(3) openroad -no_splash -threads 1 -exit \
	        $(MTR_ROOT)/flow/scripts/handoff_netlist.tcl > $(basename $(3)).log 2>&1 && [ -s $(3) ]; then \
	    echo $$sum > $(3).inputs; else echo "$(1) netlist: not written, see $(basename $(3)).log"; exit 1; fi
endef

flat-netlists:
	$(call flat_netlist,mtr_quad,$(QUAD_RESULTS)/6_final.odb,$(FLAT_QUAD_NETLIST))
	$(call flat_netlist,mtr_top,$(TOP_FINAL)/6_final.odb,$(FLAT_TOP_NETLIST))

# ----------------------------------------------------------------------------
# Flat checks
# ----------------------------------------------------------------------------

# Every mode and corner is run, each in a session of its own, and the
# target fails when any of them failed.
flat-timing: flat-parasitics flat-netlists
	@mkdir -p $(FLAT_OUT); status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) $(MTR_ROOT)/scripts/flat_timing.tcl \
	        > $(FLAT_OUT)/timing_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^FLAT TIMING( FAIL)?: ' $(FLAT_OUT)/timing_$${mode}_$${corner}.log | grep -E 'FAIL|worst|pass|extraction of|not fully annotated'; \
	done; done; exit $$status

flat-clocks: flat-parasitics flat-netlists
	@mkdir -p $(FLAT_OUT); status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) $(MTR_ROOT)/scripts/flat_clocks.tcl \
	        > $(FLAT_OUT)/clocks_$${mode}_$${corner}.log 2>&1 || status=1; \
	    grep -E '^(FLAT CLOCKS FAIL: |FLAT CLOCKS: pass|FLAT CLOCKS: .*(extraction of|not fully annotated)|mode|func|shift)' \
	        $(FLAT_OUT)/clocks_$${mode}_$${corner}.log; \
	done; done; exit $$status

# Deliverable 1 from the func tables of flat-timing
crossing-report:
	cd $(MTR_ROOT) && python3 scripts/crossing_report.py --tables $(FLAT_OUT) --quad-run "$(QUAD_RUN)" --top-run "$(TOP_RUN)" \
	    --pdk-root "$(PDK_ROOT)" --flow-home "$(FLOW_HOME)" --output doc/crossing_report.rst --command "make crossing-report"

channels:
	CHANNEL_ODB=$(TOP_FINAL)/6_final.odb openroad -no_splash -exit $(MTR_ROOT)/scripts/check_channels.tcl

# ----------------------------------------------------------------------------
# Strict antenna check of each level's GDS
# ----------------------------------------------------------------------------

# The GDS holds the SRAMs' and partitions' own metal and gates, which
# check_antennas does not read. antenna-case runs the check on two small
# layouts from tests/cases/antenna: the first must fail, the second pass.
ANTENNA_OUT     ?= $(MTR_ROOT)/build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_PYTHON  ?= $(or $(PYTHON_EXE),python3)
ANTENNA_CHECK    = $(ANTENNA_PYTHON) $(MTR_ROOT)/scripts/antenna_strict.py --threads $(ANTENNA_THREADS)

.PHONY: antenna-quad antenna-top antenna-case

antenna-quad:
	$(ANTENNA_CHECK) --gds $(QUAD_RESULTS)/6_final.gds --top mtr_quad --out $(ANTENNA_OUT)/mtr_quad

antenna-top:
	$(ANTENNA_CHECK) --gds $(TOP_FINAL)/6_final.gds --top mtr_top --out $(ANTENNA_OUT)/mtr_top

antenna-case:
	@mkdir -p $(ANTENNA_OUT)/case; status=0; \
	for layout in bad good; do \
	    $(ANTENNA_PYTHON) $(MTR_ROOT)/tests/cases/antenna/make_case.py $$layout $(ANTENNA_OUT)/case/$$layout.gds || exit 1; \
	done; \
	if $(ANTENNA_CHECK) --gds $(ANTENNA_OUT)/case/bad.gds --top antenna_case --out $(ANTENNA_OUT)/case/bad; then \
	    echo "antenna-case: FAIL, the bad layout passed"; status=1; fi; \
	$(ANTENNA_CHECK) --gds $(ANTENNA_OUT)/case/good.gds --top antenna_case --out $(ANTENNA_OUT)/case/good || \
	    { echo "antenna-case: FAIL, the good layout failed"; status=1; }; \
	[ $$status -eq 0 ] && echo "antenna-case: pass"; exit $$status
