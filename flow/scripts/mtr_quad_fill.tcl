# ============================================================================
# mtr_quad_fill.tcl
# Fill cells ahead of detailed routing
# ============================================================================

# Fill placed before the router is routed around and stays clean, fill
# placed after it breaks spacing to the finished wires.
filler_placement $::env(FILL_CELLS)
check_placement
source $::env(MTR_SCRIPTS)/global_connect.tcl
