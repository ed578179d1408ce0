# ============================================================================
# mtr_top_views.tcl
# One corner's Liberty model of the routed top
# ============================================================================

set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# write_timing_model counts an input's driving cell into every arc from
# that port, so the flow constraints are read with set_driving_cell turned
# off, and the constraints in effect are written out and checked for it.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

write_sdc -no_timestamp $::env(HANDOFF_MODEL_SDC)
set file [open $::env(HANDOFF_MODEL_SDC)]
set model_sdc [read $file]
close $file
if {[string first set_driving_cell $model_sdc] >= 0} {
    utl::error FLW 972 "model constraints $::env(HANDOFF_MODEL_SDC) still hold set_driving_cell"
}

write_timing_model -library_name mtr_top_$corner -cell_name mtr_top $::env(HANDOFF_LIB)

# Ports with arcs in the model
# The model writer relates arcs to the pins on which a clock is defined.
# Ports timed against the divided clocks, which are defined inside the
# block, get no arcs, and the forwarded clocks get arcs related to
# themselves, which Liberty readers drop. Both are listed.
set file [open $::env(HANDOFF_LIB)]
set covered {}
set self_related {}
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> group]} {
        set port [regsub {\[\d+\]$} $group {}]
    } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        if {$related eq $port} {
            dict set self_related $port 1
        } else {
            dict set covered $port 1
        }
    }
}
close $file
set missing {}
foreach port [lsort -unique [lmap pin [get_ports *] {regsub {\[\d+\]$} [get_name $pin] {}}]] {
    if {![dict exists $covered $port] && ![string match clk_* $port] && $port ni {VDD VSS}} {
        lappend missing $port
    }
}
utl::info FLW 974 "model $corner: [dict size $covered] ports with arcs, none on [join $missing {, }]"
utl::info FLW 975 "model $corner: arcs related to the pin itself on [join [dict keys $self_related] {, }]"

foreach clock {clk_smp clk_half clk_qtr clk_bus} {
    utl::info FLW 973 [format "%s mean register latency at %s: %.3f ns" $clock $corner [mean_clock_arrival $clock]]
}
