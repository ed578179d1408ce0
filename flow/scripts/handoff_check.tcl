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

# Port groups of the top against their budgets
if {$level eq "mtr_top"} {
    foreach {group direction pattern} {
        samples       from {smp_w_data* smp_e_data*}
        det_ready     from {det_w_ready* det_e_ready*}
        det_data      to   {det_w_data* det_w_valid* det_e_data* det_e_valid*}
        servo         to   {srv_offset* srv_slope* srv_update srv_lock* srv_loop_lock}
        reg_inputs    from {reg_req reg_write reg_addr* reg_wdata*}
        reg_outputs   to   {reg_ack reg_rdata*}
        resets        from {rst_n bus_rst_n}
        wbus_in       from {wbus_in*}
        wbus_out      to   {wbus_out*}
        scan_in       from {scan_in*}
        scan_out      to   {scan_out*}
    } {
        set worst {}
        foreach side {max min} {
            set slack ""
            foreach path [find_timing_paths -$direction [get_ports $pattern] -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
                if {$slack eq "" || [$path slack] < $slack} { set slack [$path slack] }
            }
            lappend worst [expr {$slack eq "" ? "none" : [format %.3f [sta::time_sta_ui $slack]]}]
        }
        puts [format "HANDOFF PORTS: %-5s %-4s %-12s setup %8s  hold %8s" $mode $corner $group {*}$worst]
    }
}
