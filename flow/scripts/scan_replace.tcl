# ============================================================================
# scan_replace.tcl
# Mux-D scan flip-flops in place of plain ones
# ============================================================================

# Swap ahead of the power grid, because scan_replace crashes on IHP once the
# grid is built. The chains are stitched after global placement.
scan_replace
