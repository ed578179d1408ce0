# ============================================================================
# config.mk
# ORFS settings of the mtr_top level
# ============================================================================

MTR_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MTR_CONSTRAINTS = $(MTR_ROOT)/constraints
export MTR_SCRIPTS     = $(MTR_ROOT)/flow/scripts

export DESIGN_NAME     = mtr_top
export DESIGN_NICKNAME = mtr_top
export PLATFORM        = ihp-sg13g2
export NUM_CORES      ?= 8

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The partition enters as the views of its routed database.
QUAD_RESULTS ?= $(MTR_ROOT)/build/flow/mtr_quad/results/ihp-sg13g2/mtr_quad/base

export ADDITIONAL_LEFS = $(QUAD_RESULTS)/mtr_quad.lef
export ADDITIONAL_LIBS = $(QUAD_RESULTS)/mtr_quad_slow.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(QUAD_RESULTS)/mtr_quad_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(QUAD_RESULTS)/mtr_quad_fast.lib
# The SRAM's view only lets the partition's RTL parse while mtr_quad is a
# black box.
export LIB_FILES      = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

MTR_RTL ?= $(MTR_ROOT)/rtl
export VERILOG_FILES          ?= $(sort $(wildcard $(MTR_RTL)/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_BLACKBOXES        = mtr_quad
export SDC_FILE                = $(MTR_CONSTRAINTS)/mtr_top_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS  = 5555.6
export ABC_AREA                = 1
export REMOVE_ABC_BUFFERS      = 1
export SYNTH_CANONICALIZE_TCL  = $(MTR_SCRIPTS)/mtr_top_synth_keep.tcl

# sg13g2_dlygate4sd1_1 is the matched delay of the clk_smp root, and its
# simulation model is written for that place alone.
export DONT_USE_CELLS += sg13g2_dlygate4sd1_1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline derived in the implementation document (section 2)
TOP_WIDTH  ?= 3084.48
TOP_HEIGHT ?= 2570.40
export DIE_AREA  = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = 0.96 3.78 $(shell echo "$(TOP_WIDTH) - 0.96" | bc) $(shell echo "$(TOP_HEIGHT) - 3.78" | bc)

export MAKE_TRACKS         = $(MTR_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL       = $(MTR_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1
export PRE_FLOORPLAN_TCL   = $(MTR_SCRIPTS)/mtr_top_keep.tcl
export POST_FLOORPLAN_TCL  = $(MTR_SCRIPTS)/mtr_top_scan_replace.tcl
export IO_CONSTRAINTS      = $(MTR_SCRIPTS)/mtr_top_pins.tcl
export MACRO_PLACEMENT_TCL = $(MTR_SCRIPTS)/mtr_top_macros.tcl
export TAPCELL_TCL         = $(MTR_SCRIPTS)/mtr_top_rows.tcl
export PDN_TCL             = $(MTR_SCRIPTS)/mtr_top_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL  = $(MTR_SCRIPTS)/global_connect.tcl
export POST_GLOBAL_PLACE_TCL  = $(MTR_SCRIPTS)/mtr_top_post_gpl.tcl

# Repair sizes nets 20 % under their capacitance limits, as in the
# partition, because routed nets come out above their placed estimate.
export CAP_MARGIN             = 20
# Routed slews came out 4 % above the limit (run t5), so slews get the same
# margin.
export SLEW_MARGIN            = 20

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the leaf trees too. The trunks are
# placed by PRE_CTS_TCL, which hands the builder the tap nets alone.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export CTS_BUF_LIST           = sg13g2_buf_8 sg13g2_buf_4
export PRE_CTS_TCL            = $(MTR_SCRIPTS)/mtr_top_trunks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(MTR_SCRIPTS)/mtr_top_post_cts.tcl
export MTR_SDC                = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 0.1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(MTR_SCRIPTS)/mtr_top_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(MTR_SCRIPTS)/mtr_top_post_grt.tcl
export PRE_DETAIL_ROUTE_TCL  = $(MTR_SCRIPTS)/mtr_top_fill.tcl
export POST_DETAIL_ROUTE_TCL = $(MTR_SCRIPTS)/mtr_top_post_drt.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Plain fill only, because the kit's decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# The stage reports time paths from the clock inputs, and that search had
# not ended after 10 minutes at global routing (runs t5 and t6), since
# test_mode selects the clocks ahead of their reference pins. The project's
# own timing sessions and sign-off report instead.
export SKIP_REPORT_METRICS = 1

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The partition's GDS holds its SRAMs, so the top's GDS holds every cell.
export ADDITIONAL_GDS = $(QUAD_RESULTS)/6_final.gds
