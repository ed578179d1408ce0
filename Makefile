# ============================================================================
# Makefile
# Build, test and sign-off targets of Samburu-MTR
# ============================================================================

SHELL   := /bin/bash
SIGNOFF ?= signoff
JOBS    ?= 4

include flow/flow.mk
include scripts/checks.mk
include tests/scan/scan.mk

.PHONY: ci lint lock bench coverage mutants early signoff handoff picture xcheck

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: lint bench coverage mutants ci-quad-place early check-floorplan

lock:
	$(SIGNOFF) lock

# Port connections and widths of the whole RTL, with the kit's cell and SRAM models
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mtr_top.json'))['files']))")

lint:
	verilator --lint-only -DFUNCTIONAL -Wno-fatal -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	    -Werror-PINMISSING -Werror-PINNOTFOUND -Werror-IMPLICIT -Werror-MULTIDRIVEN \
	    --top-module mtr_top $(RTL_FILES) $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v \
	    $(KIT_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

bench:
	$(SIGNOFF) run signoff/mtr_quad.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_quad_bench
	$(SIGNOFF) run signoff/mtr_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_top_bench

coverage:
	$(SIGNOFF) run signoff/mtr_quad.toml --only coverage -j $(JOBS) --out build/signoff/ci_quad_coverage
	$(SIGNOFF) run signoff/mtr_top.toml --only coverage -j $(JOBS) --out build/signoff/ci_top_coverage

mutants:
	$(SIGNOFF) run signoff/mtr_top.toml --only mutants -j $(JOBS) --out build/signoff/ci_top_mutants

early: ci-quad-place top-synth
	$(SIGNOFF) run signoff/mtr_quad.toml --early $(QUAD_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/ci_quad_early
	$(SIGNOFF) run signoff/mtr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/signoff/ci_top_early

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------------

# The layout of each level is built first and stops the target if it
# fails. Every check then runs, and the target fails at the end if any
# check failed, so one run lists every miss. A level passes only with
# SIGNOFF PASS: an OPEN verdict leaves it open.
SIGNOFF_JOBS ?= 8
OWN_CHECKS = quad-utilization quad-clocks channels flat-timing flat-clocks crossing-report \
             xcheck scan-sim deliverable2

signoff:
	$(MAKE) -f flow/flow.mk quad-views top-final FLOW_JOBS=$(SIGNOFF_JOBS)
	@failed=""; \
	for level in mtr_quad mtr_top; do \
	    mkdir -p build/signoff; \
	    $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level | tee build/signoff/$$level.log; \
	    grep -q "^SIGNOFF PASS" build/signoff/$$level.log || failed="$$failed $$level"; \
	done; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and own check passed"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

include flow/handoff.mk

# ----------------------------------------------------------------------------
# Layout pictures of the top and the partition
# ----------------------------------------------------------------------------

# The top is drawn with the partition's cells and SRAMs in each instance.
# PICTURE_ODB can point at a copy of the top, because a new top run
# rewrites its results folder.
PICTURE_ODB      ?= $(TOP_RESULTS)/6_final.odb
PICTURE_QUAD_ODB ?= $(QUAD_RESULTS)/6_final.odb
PICTURE_DIR      ?= build/picture
PICTURE_LEF       = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef \
                    $(QUAD_RESULTS)/mtr_quad.lef

picture:
	mkdir -p $(PICTURE_DIR)
	ODB=$(PICTURE_QUAD_ODB) DEF=$(PICTURE_DIR)/mtr_quad.def openroad -no_splash -threads 1 -exit scripts/write_def.tcl
	ODB=$(PICTURE_ODB) DEF=$(PICTURE_DIR)/mtr_top.def openroad -no_splash -threads 1 -exit scripts/write_def.tcl
	python3 scripts/layout_picture.py $(PICTURE_DIR)/mtr_top.def doc/layout_top.png \
	    --partition $(PICTURE_DIR)/mtr_quad.def --width 960 --tile 30 --lef $(PICTURE_LEF)
	python3 scripts/layout_picture.py $(PICTURE_DIR)/mtr_quad.def doc/layout_quad.png \
	    --width 800 --tile 15 --lef $(PICTURE_LEF)

# ----------------------------------------------------------------------------
# Four-state check of the synthesized netlists after reset
# ----------------------------------------------------------------------------

xcheck: quad-synth top-synth
	sh tests/xcheck/run.sh
