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

# The parts of ci run at once, each in a make of its own with its own log
# in build/ci. A failed part stops no other one, and ci prints the log of
# every failed part at the end and then fails. The thread counts fill the
# 15 cores of the CI machine, where the top's mutants and the partition
# flow are the longest parts. A smaller machine takes lower counts on the
# command line. check-floorplan runs within ci-quad-place. The flow's
# copies of the sources are made before the parts start, so that the two
# flow parts only compare them.
CI_LOGS           = build/ci
CI_PARTS         ?= 9
CI_JOBS          ?= 2
CI_FLOW_JOBS     ?= 3
TOP_MUTANT_JOBS  ?= 9
QUAD_MUTANT_JOBS ?= 3
CI_PART_LIST     ?= mutants-top mutants-quad early-quad early-top coverage-top coverage-quad \
                    bench-top bench-quad lint
CI_RESULTS        = ^(PASS|FAIL|OPEN|ERROR|N/A|SIGNOFF|CI-CHECK|CHECK-FLOORPLAN|%Error| +fail | +error )

ci: flow-src
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); start=$$(date +%s); status=0; failed=""; \
	$(MAKE) --no-print-directory -k -j $(CI_PARTS) $(addprefix ci-part-,$(CI_PART_LIST)) || status=1; \
	for part in $(CI_PART_LIST); do \
	    [ -f $(CI_LOGS)/$$part.passed ] && continue; \
	    failed="$$failed $$part"; \
	    echo "==== $(CI_LOGS)/$$part.log"; cat $(CI_LOGS)/$$part.log; \
	done; \
	echo "make ci: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ] || [ -n "$$failed" ]; then echo "make ci: failed:$$failed"; exit 1; fi; \
	echo "make ci: every part passed"

# Each part's result lines go out in one write, so that parts that end
# together do not mix their lines.
ci-part-%:
	@echo "ci: $* started"; start=$$(date +%s); result=FAILED; \
	$(MAKE) --no-print-directory -S -j1 $* JOBS=$(CI_JOBS) FLOW_JOBS=$(CI_FLOW_JOBS) > $(CI_LOGS)/$*.log 2>&1 && \
	    result=passed && touch $(CI_LOGS)/$*.passed; \
	lines=$$(grep -E '$(CI_RESULTS)' $(CI_LOGS)/$*.log | sed -E 's/; not run: .*//; s/^/$*: /'; \
	    echo "ci: $* $$result in $$(( $$(date +%s) - start )) s"); \
	echo "$$lines"; [ $$result = passed ]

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

.PHONY: bench-quad bench-top coverage-quad coverage-top mutants-top mutants-quad early-quad early-top

bench: bench-quad bench-top

bench-quad:
	$(SIGNOFF) run signoff/mtr_quad.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_quad_bench

bench-top:
	$(SIGNOFF) run signoff/mtr_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_top_bench

coverage: coverage-quad coverage-top

coverage-quad:
	$(SIGNOFF) run signoff/mtr_quad.toml --only coverage -j $(JOBS) --out build/signoff/ci_quad_coverage

coverage-top:
	$(SIGNOFF) run signoff/mtr_top.toml --only coverage -j $(JOBS) --out build/signoff/ci_top_coverage

mutants: mutants-top mutants-quad

mutants-top:
	$(SIGNOFF) run signoff/mtr_top.toml --only mutants -j $(TOP_MUTANT_JOBS) --out build/signoff/ci_top_mutants

mutants-quad:
	$(SIGNOFF) run signoff/mtr_quad.toml --only mutants -j $(QUAD_MUTANT_JOBS) --out build/signoff/ci_quad_mutants

early: early-quad early-top

early-quad: ci-quad-place
	$(SIGNOFF) run signoff/mtr_quad.toml --early $(QUAD_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/ci_quad_early

early-top: top-synth
	$(SIGNOFF) run signoff/mtr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/signoff/ci_top_early

# ----------------------------------------------------------------------------
# Sign-off of both levels from a clean checkout
# ----------------------------------------------------------------------------

# The partition's layout, sign-off's extraction of it at each corner and
# its views on that extraction are made first, and stop the target if they
# fail. Its sign-off and own checks then run beside the top's layout, which
# is built on those views, and once that is built, the top's sign-off
# beside its own checks, so that the two long runs overlap. Each part
# writes its log to build/signoff, a failed part stops no other one except
# those that need its layout, and the target fails at the end if any part
# failed, so one run lists every miss. A level passes only with SIGNOFF
# PASS: an OPEN verdict leaves it open.
SIGNOFF_JOBS      ?= 8
QUAD_SIGNOFF_JOBS ?= 6
# The partition of record (run q18) was built with eight flow jobs. The
# release builds it with the same count, because another count may route it
# differently.
QUAD_FLOW_JOBS    ?= 8
SIGNOFF_PARTS      = build/signoff/parts
OWN_CHECKS_QUAD    = quad-utilization quad-clocks antenna-quad
OWN_CHECKS_TOP     = xcheck channels antenna-top flat-timing flat-clocks crossing-report scan-sim deliverable2 deliverable2-fourstate
OWN_CHECKS         = $(OWN_CHECKS_QUAD) $(OWN_CHECKS_TOP)

.PHONY: signoff-parts signoff-level-mtr_quad signoff-level-mtr_top signoff-top-layout \
        signoff-checks-quad signoff-checks-top

signoff:
	$(MAKE) -f flow/flow.mk quad-views FLOW_JOBS=$(QUAD_FLOW_JOBS)
	@rm -rf $(SIGNOFF_PARTS); mkdir -p $(SIGNOFF_PARTS); \
	$(MAKE) --no-print-directory -k -j 5 signoff-parts; \
	failed=$$(cat $(SIGNOFF_PARTS)/failed 2>/dev/null | tr '\n' ' '); \
	for level in mtr_quad mtr_top; do grep -h "^SIGNOFF " build/signoff/$$level.log 2>/dev/null; done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi; \
	echo "make signoff: every level and own check passed"

signoff-parts: signoff-level-mtr_quad signoff-checks-quad signoff-level-mtr_top signoff-checks-top

# The flow's and the checks' own makes run serially: given the parts' job
# server, ORFS looked for its floorplan constraints before writing them.
signoff-top-layout:
	@MAKEFLAGS= $(MAKE) -j1 -f flow/flow.mk top-eco FLOW_JOBS=$(SIGNOFF_JOBS) > build/signoff/top_layout.log 2>&1 || \
	    { echo top-layout >> $(SIGNOFF_PARTS)/failed; tail -30 build/signoff/top_layout.log; exit 1; }

# $(call signoff_level,NAME,CORES)
define signoff_level
	@$(SIGNOFF) run signoff/$(1).toml -j $(2) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
	grep -q "^SIGNOFF PASS" build/signoff/$(1).log || { echo $(1) >> $(SIGNOFF_PARTS)/failed; }; \
	tail -3 build/signoff/$(1).log
endef

# $(call signoff_checks,CHECKS)
define signoff_checks
	@for check in $(1); do \
	    MAKEFLAGS= $(MAKE) -j1 --no-print-directory $$check > build/signoff/check_$$check.log 2>&1 \
	        && echo "own check $$check: pass" \
	        || { echo "own check $$check: FAIL (build/signoff/check_$$check.log)"; echo $$check >> $(SIGNOFF_PARTS)/failed; }; \
	done
endef

signoff-level-mtr_quad:
	$(call signoff_level,mtr_quad,$(QUAD_SIGNOFF_JOBS))

signoff-level-mtr_top: signoff-top-layout
	$(call signoff_level,mtr_top,$(SIGNOFF_JOBS))

signoff-checks-quad:
	$(call signoff_checks,$(OWN_CHECKS_QUAD))

signoff-checks-top: signoff-top-layout
	$(call signoff_checks,$(OWN_CHECKS_TOP))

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
PICTURE_ODB      ?= $(TOP_FINAL)/6_final.odb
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
