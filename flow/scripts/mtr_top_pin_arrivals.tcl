# ============================================================================
# mtr_top_pin_arrivals.tcl
# Clock arrival at the partition pins with one corner loaded
# ============================================================================

# With two corners in one session, OpenSTA mixes the corners in the source
# latency of the divided clocks: at the partition pins of the t6 tree it
# gave clk_half 1.386 / 1.091 ns (slow / fast) against 1.706 / 0.736 ns
# with one corner loaded, while clk_smp read 1.623 / 0.701 ns in both. The
# post-CTS hook runs this script once for each corner in a session of its
# own, on a copy of its database, and compares the three clocks with these
# figures. Prints one line 'ARRIVAL pin clock corner ns' for each pin and
# clock, and 'ARRIVALS DONE' at the end.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source /opt/signoff/sdc.tcl

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 981 "arrivals are read one corner a session, CORNERS is '$::env(CORNERS)'"
}
set corner [lindex $::env(CORNERS) 0]
read_db $::env(MTR_ARRIVAL_ODB)
read_sdc $::env(MTR_ARRIVAL_SDC)
# Wire parasitics as the flow's stages set them
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
    foreach clock {clk_smp clk_half clk_qtr} {
        set vertex [lindex [[get_pins $quad/$clock] vertices] 0]
        set found [::clock_arrival::at_vertex $vertex rise 1]
        if {![dict exists $found $clock $corner]} {
            utl::error FLW 982 "$clock reaches $quad/$clock at no $corner arrival"
        }
        puts [format "ARRIVAL %s/%s %s %s %.4f" $quad $clock $clock $corner \
            [sta::time_sta_ui [dict get $found $clock $corner]]]
    }
}
puts "ARRIVALS DONE"
