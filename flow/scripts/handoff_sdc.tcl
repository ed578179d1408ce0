# ============================================================================
# handoff_sdc.tcl
# One mode's constraints resolved on the routed layout
# ============================================================================

define_corners typ
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty -corner typ $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mode's constraints refer to the sign-off helpers for the mean clock
# arrival. Writing them back after the tree gives plain SDC with the
# reference register of every port budget named.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)

foreach clock [sta::all_clocks] {
    set name [get_name $clock]
    if {[$clock is_generated] && [get_ports -quiet $name] ne ""} continue
    utl::info FLW 971 [format "%s mean register latency at typ: %.3f ns" $name [mean_clock_arrival $name]]
}
