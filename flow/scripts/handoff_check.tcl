# ============================================================================
# handoff_check.tcl
# Hand-off netlist, SPEF and SDC read together
# ============================================================================

set level  $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode   $::env(HANDOFF_MODE)
set views  $::env(HANDOFF_DIR)/$level

foreach lib $::env(HANDOFF_LIBS_${level}_${corner}) {
    read_liberty $lib
}
read_verilog $views/$level.v
link_design $level
read_spef $views/${level}_$corner.spef
read_sdc $views/${level}_$mode.sdc

# Annotation and slack
report_parasitic_annotation
set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
puts [format "HANDOFF VIEWS: %-8s %-5s %-4s setup %7.3f ns  hold %7.3f ns" $level $mode $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
