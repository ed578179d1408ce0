# ============================================================================
# flat_clocks.tcl
# Flat clock insertion delay and skew over the die
# ============================================================================

# Run in sta, one corner and one mode a session, with the inputs of
# flat_timing.tcl. Latencies are taken midway between early and late, so
# the derates do not count as skew.
set ::flat_label     "FLAT CLOCKS"
set ::flat_read_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set insertion_limit 5.1
set domain_limit    0.6
set crossing_limit  0.5

# Shift defines clk_smp alone.
set clocks {}
foreach clock {clk_smp clk_half clk_qtr} {
    if {[llength [get_clocks -quiet $clock]]} {
        lappend clocks $clock
    }
}
if {![llength $clocks]} {
    puts "FLAT CLOCKS FAIL: $mode $corner none of the three clocks is defined"
    exit 1
}

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------

# The divider flip-flops and the divider's own run synchronizer are clocked
# by the port net ahead of the clock muxes. They are part of the clock
# source, not sinks of the tree.
set dividers {}
foreach cell [get_fanin -to [get_pins {u_clk_ctrl.u_mux_*.u_cell/*}] -flat -startpoints_only -only_cells] {
    if {[$cell is_leaf]} {
        dict set dividers [get_full_name $cell] 1
    }
}
foreach cell [get_cells -quiet {u_clk_ctrl.u_sync_div.*}] {
    if {[$cell is_leaf]} {
        dict set dividers [get_full_name $cell] 1
    }
}
puts "$label: cells ahead of the clock muxes, no sinks: [dict keys $dividers]"

# {clock {instance ns}} for every register and SRAM
set sinks {}
dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ni $clocks} {
        continue
    }
    dict for {pin corners} $pins {
        set name [get_full_name [$pin instance]]
        if {[dict exists $dividers $name]} {
            continue
        }
        dict for {scene time} $corners {
            dict set sinks $clock $name [expr {$time * 1e9}]
        }
    }
}

# The SRAMs are no registers to the timer, so their clock pins are read
# one by one. Both ports of an SRAM share one leaf net.
set srams {}
foreach pin [get_pins -hierarchical */A_CLK] {
    set name [get_full_name [$pin instance]]
    lappend srams $name
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        if {$clock ni $clocks} {
            continue
        }
        dict for {scene time} $corners {
            dict set sinks $clock $name [expr {$time * 1e9}]
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew within each domain
# ----------------------------------------------------------------------------

file mkdir $out
set table [open $out/clocks_${mode}_${corner}.tsv w]
puts $table "# mode $mode corner $corner"
puts $table "# netlist mtr_quad $quad_netlist"
puts $table "# netlist mtr_top $top_netlist"
foreach {design spef} $spefs {
    puts $table "# spef $design [dict get $spef_units $design] $spef"
}
puts $table [join {figure clock sinks low_ns high_ns} \t]

puts [format "%-6s %-6s %-9s %7s %7s %7s %7s %7s %6s" mode corner clock sinks mean min max skew sram]
foreach clock $clocks {
    if {![dict exists $sinks $clock]} {
        lappend failures "$clock reaches no register"
        continue
    }
    set times [dict values [dict get $sinks $clock]]
    set sram_times {}
    foreach name $srams {
        if {[dict exists $sinks $clock $name]} {
            lappend sram_times [dict get $sinks $clock $name]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set sram_text [expr {[llength $sram_times] ? [format %.3f [tcl::mathfunc::max {*}$sram_times]] : "-"}]
    puts [format "%-6s %-6s %-9s %7d %7.3f %7.3f %7.3f %7.3f %6s" $mode $corner $clock \
        [llength $times] $mean $low $high [expr {$high - $low}] $sram_text]
    puts $table [join [list domain $clock [llength $times] [format %.4f $low] [format %.4f $high]] \t]

    set latest [lindex [lsort -real -stride 2 -index 1 [dict get $sinks $clock]] end-1]
    set earliest [lindex [lsort -real -stride 2 -index 1 [dict get $sinks $clock]] 0]
    puts "  latest $latest, earliest $earliest"
    if {$high > $insertion_limit} {
        lappend failures [format "%s insertion delay %.3f ns over %.1f ns at %s" $clock $high $insertion_limit $latest]
    }
    if {$high - $low > $domain_limit} {
        lappend failures [format "%s skew %.3f ns over %.1f ns" $clock [expr {$high - $low}] $domain_limit]
    }
}

# ----------------------------------------------------------------------------
# Skew at crossing registers
# ----------------------------------------------------------------------------

# Capture less launch latency over the register pairs of every timed path
# between two of the three clocks. The endpoint count per endpoint reaches
# the widest fan-in of a crossing register.
set paths_per_endpoint [setting FLAT_PATHS_PER_ENDPOINT 64]
if {[llength $clocks] < 2} {
    puts "$label: no crossing among the three clocks in $mode"
}
puts [format "%-6s %-6s %-20s %9s %7s %7s" mode corner crossing endpoints low high]
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} {
            continue
        }
        set pairs {}
        set endpoints {}
        foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                -group_path_count 1000000 -endpoint_path_count $paths_per_endpoint -unique_paths_to_endpoint] {
            set launch  [get_full_name [[get_property $end startpoint] instance]]
            set capture [get_full_name [[get_property $end endpoint] instance]]
            dict set pairs [list $launch $capture] 1
            dict set endpoints $capture 1
        }
        set skews {}
        set worst ""
        foreach pair [dict keys $pairs] {
            lassign $pair launch capture
            if {![dict exists $sinks $from $launch] || ![dict exists $sinks $to $capture]} {
                continue
            }
            set skew [expr {[dict get $sinks $to $capture] - [dict get $sinks $from $launch]}]
            lappend skews $skew
            if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
                set worst [list $skew $launch $capture]
            }
        }
        if {![llength $skews]} {
            puts [format "%-6s %-6s %-20s %9d %7s %7s" $mode $corner "$from>$to" 0 - -]
            continue
        }
        set low  [tcl::mathfunc::min {*}$skews]
        set high [tcl::mathfunc::max {*}$skews]
        puts [format "%-6s %-6s %-20s %9d %7.3f %7.3f" $mode $corner "$from>$to" [dict size $endpoints] $low $high]
        puts "  widest [lindex $worst 1] to [lindex $worst 2]"
        puts $table [join [list crossing "$from>$to" [llength $skews] [format %.4f $low] [format %.4f $high]] \t]
        if {max(abs($low), abs($high)) > $crossing_limit} {
            lappend failures [format "%s to %s skew %.3f to %.3f ns beyond %.1f ns" $from $to $low $high $crossing_limit]
        }
    }
}
close $table

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "FLAT CLOCKS FAIL: $mode $corner $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "FLAT CLOCKS: pass in $mode at $corner"
exit 0
