# ============================================================================
# post_cts.tcl
# Constraints again after the tree, then timing repair
# ============================================================================

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
