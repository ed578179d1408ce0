# ============================================================================
# mtr_top_post_grt.tcl
# Repair on global-route parasitics, then a second global route
# ============================================================================

# The flow repairs at this stage between incremental routes, and on the top
# that incremental route did not end (run t5). Repair runs here instead, on
# the parasitics of the full route, and the design is then routed again in
# full, which takes under two minutes.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design_helper
detailed_placement
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(MTR_SCRIPTS)/global_connect.tcl

# ----------------------------------------------------------------------------
# Second route
# ----------------------------------------------------------------------------

global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_repaired.log
source $::env(MTR_SCRIPTS)/global_connect.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
