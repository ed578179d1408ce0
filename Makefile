# ============================================================================
# Makefile
# Build, test and sign-off targets of Samburu-MTR
# ============================================================================

SHELL   := /bin/bash
SIGNOFF ?= signoff
JOBS    ?= 4

include flow/flow.mk

.PHONY: ci lock bench mutants early model signoff

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench mutants ci-quad-place early check-floorplan

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run signoff/mtr_quad.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_quad_bench
	$(SIGNOFF) run signoff/mtr_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/ci_top_bench

mutants:
	$(SIGNOFF) run signoff/mtr_top.toml --only mutants -j $(JOBS) --out build/signoff/ci_top_mutants

early: ci-quad-place top-synth
	$(SIGNOFF) run signoff/mtr_quad.toml --early $(QUAD_RESULTS)/3_3_place_gp.odb -j $(JOBS) --out build/signoff/ci_quad_early
	$(SIGNOFF) run signoff/mtr_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(JOBS) --out build/signoff/ci_top_early
