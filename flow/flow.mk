# ============================================================================
# flow.mk
# Physical flow targets for mtr_quad and mtr_top
# ============================================================================

MTR_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_JOBS ?= 8

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile MTR_ROOT=$(MTR_ROOT) NUM_CORES=$(FLOW_JOBS)

QUAD_WORK   ?= $(MTR_ROOT)/build/flow/mtr_quad
QUAD_FLOW    = $(ORFS) DESIGN_CONFIG=$(MTR_ROOT)/flow/mtr_quad/config.mk WORK_HOME=$(QUAD_WORK)
QUAD_RESULTS = $(QUAD_WORK)/results/ihp-sg13g2/mtr_quad/base

TOP_WORK   ?= $(MTR_ROOT)/build/flow/mtr_top
TOP_FLOW    = $(ORFS) DESIGN_CONFIG=$(MTR_ROOT)/flow/mtr_top/config.mk WORK_HOME=$(TOP_WORK) QUAD_RESULTS=$(QUAD_RESULTS)
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/mtr_top/base

.PHONY: quad-synth quad-floorplan quad-place quad-gp quad-cts quad-abstract quad-clean
.PHONY: top-synth top-floorplan top-place top-clean ci-quad-place ci-quad-check check-floorplan

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

quad-synth:
	$(QUAD_FLOW) synth
	$(QUAD_FLOW) synth-report

# ORFS does not track its configuration, hooks and sourced constraints, so
# a change to any of them starts the level again from the floorplan.
QUAD_INPUTS = $(MTR_ROOT)/flow/mtr_quad/config.mk $(MTR_ROOT)/constraints/mtr_quad_func.sdc \
              $(filter-out %/ci_check.tcl %/mtr_top_%,$(wildcard $(MTR_ROOT)/flow/scripts/*.tcl))
TOP_INPUTS  = $(MTR_ROOT)/flow/mtr_top/config.mk $(MTR_ROOT)/constraints/mtr_top_func.sdc \
              $(filter-out %/ci_check.tcl %/mtr_quad_% %/scan_%,$(wildcard $(MTR_ROOT)/flow/scripts/*.tcl))

quad-floorplan: quad-synth
	@if [ -n "$$(find $(QUAD_INPUTS) -newer $(QUAD_RESULTS)/2_1_floorplan.odb 2>/dev/null)" ]; then \
	    $(QUAD_FLOW) clean_floorplan clean_place clean_cts; fi
	$(QUAD_FLOW) floorplan

quad-gp: quad-floorplan
	$(QUAD_FLOW) $(QUAD_RESULTS)/3_3_place_gp.odb

quad-place: quad-floorplan
	$(QUAD_FLOW) place

quad-cts: quad-place
	$(QUAD_FLOW) cts

# Abstract of the partition after its clock tree, enough until it is
# routed. Before the tree its clock nets are unbuffered and the views carry
# a clock insertion of 10 ns. Each corner's view is written in a session of
# its own, because with both corners loaded the fast view takes the slow
# clock-to-output.
quad-abstract: quad-cts
	$(QUAD_FLOW) ABSTRACT_SOURCE=4_cts CORNERS=fast do-generate_abstract
	$(QUAD_FLOW) ABSTRACT_SOURCE=4_cts CORNERS=slow do-generate_abstract

quad-clean:
	rm -rf $(QUAD_WORK)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's netlist needs no partition view, its database does. Yosys
# writes the black box's parameters on each partition instance, which the
# Verilog readers of OpenROAD and sign-off refuse, so they are dropped.
top-synth:
	$(TOP_FLOW) $(TOP_RESULTS)/1_2_yosys.v
	sed -i -E '/^ *mtr_quad #\($$/,/^ *\) u_quad[0-9]+ \($$/{/^ *mtr_quad #\($$/d;/^ *\./d;s/^ *\) (u_quad[0-9]+) \($$/  mtr_quad \1 (/}' \
	    $(TOP_RESULTS)/1_2_yosys.v

top-floorplan: top-synth quad-abstract
	@if [ -n "$$(find $(TOP_INPUTS) -newer $(TOP_RESULTS)/2_1_floorplan.odb 2>/dev/null)" ]; then \
	    $(TOP_FLOW) clean_floorplan clean_place; fi
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place

top-clean:
	rm -rf $(TOP_WORK)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Floorplan and scan targets on the placed partition
check-floorplan:
	$(QUAD_FLOW) run RUN_SCRIPT=$(MTR_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Unconstrained endpoints, constraints that match nothing, illegal macros
# and unconnected supplies on the placed partition. CI_ODB and CI_SDC point
# the check at another database or constraint file.
ci-quad-check:
	$(QUAD_FLOW) run RUN_SCRIPT=$(MTR_ROOT)/flow/scripts/ci_check.tcl RUN_LOG_NAME_STEM=ci_check

# The CI runs the partition through placement and stops on any failure of
# either check.
ci-quad-place: quad-place
	$(MAKE) -f $(MTR_ROOT)/flow/flow.mk ci-quad-check check-floorplan
