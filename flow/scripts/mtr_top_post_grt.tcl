# ============================================================================
# mtr_top_post_grt.tcl
# Timing after the repair at global route
# ============================================================================

# The stage's own report is skipped (SKIP_REPORT_METRICS), so the slack
# after repair is logged here for the run record.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antenna ratios on the global route
check_antennas -verbose -report_file $::env(REPORTS_DIR)/grt_antennas_verbose.rpt
