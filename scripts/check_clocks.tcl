# ============================================================================
# check_clocks.tcl
# Partition clock insertion delay and skew per corner
# ============================================================================

# Both corners are loaded and measured one by one. The three clocks are
# ports of the partition, so no generated clock mixes corners here. Each
# corner reads sign-off's extraction of that corner from CLOCK_SPEF_DIR.
# CLOCK_MODE names the mode (func or shift), CLOCK_ODB another database and
# CLOCK_SPEF one SPEF for every corner. An empty CLOCK_SPEF takes placement
# estimates, for a database before routing.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode     [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : "func"}]
set database [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set spef     [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : "per-corner"}]

# Partition shares of the clock targets
set insertion_limit 2.0
set domain_limit    0.6
set crossing_limit  0.5

read_db $database
if {$spef eq ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
} elseif {$spef ne "per-corner"} {
    read_spef $spef
} else {
    set folder [expr {[info exists ::env(CLOCK_SPEF_DIR)] ? $::env(CLOCK_SPEF_DIR) : ""}]
    foreach corner $::env(CORNERS) {
        set files [glob -nocomplain -directory $folder ${corner}_*.spef]
        if {[llength $files] != 1} {
            utl::error FLW 961 "no single $corner extraction in CLOCK_SPEF_DIR '$folder'"
        }
        read_spef -corner $corner [lindex $files 0]
        utl::info FLW 962 "$corner corner timed on [lindex $files 0]"
    }
}
set ::clock_tree_built 1
read_sdc $::env(MTR_CONSTRAINTS)/mtr_quad_$mode.sdc

set clocks {clk_smp clk_half clk_qtr}
set failures {}

# ----------------------------------------------------------------------------
# Sink latencies
# ----------------------------------------------------------------------------

# {clock {instance {corner ns}}} for every register and SRAM
set sinks {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            dict set sinks $clock [get_full_name [$pin instance]] $corner [expr {$time * 1e9}]
        }
    }
}

# Both clock pins of an SRAM share one leaf net.
set srams {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == A_CLK"] {
    set name [get_full_name [$pin instance]]
    lappend srams $name
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        dict for {corner time} $corners {
            dict set sinks $clock $name $corner [expr {$time * 1e9}]
        }
    }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew within each domain
# ----------------------------------------------------------------------------

set corners $::env(CORNERS)
puts [format "%-6s %-6s %-9s %7s %7s %7s %7s %7s %6s" mode corner clock sinks mean min max skew srams]
foreach corner $corners {
    foreach clock $clocks {
        set times {}
        set sram_times {}
        dict for {name values} [dict get $sinks $clock] {
            if {![dict exists $values $corner]} {
                continue
            }
            lappend times [dict get $values $corner]
            if {$name in $srams} {
                lappend sram_times [dict get $values $corner]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set low  [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set sram_text [expr {[llength $sram_times] ? [format %.3f [tcl::mathfunc::max {*}$sram_times]] : "-"}]
        puts [format "%-6s %-6s %-9s %7d %7.3f %7.3f %7.3f %7.3f %6s" $mode $corner $clock \
            [llength $times] $mean $low $high [expr {$high - $low}] $sram_text]
        if {$high > $insertion_limit} {
            lappend failures [format "%s %s: insertion delay %.3f ns over %.1f ns" $corner $clock $high $insertion_limit]
        }
        if {$high - $low > $domain_limit} {
            lappend failures [format "%s %s: skew %.3f ns over %.1f ns" $corner $clock [expr {$high - $low}] $domain_limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Skew at crossing registers
# ----------------------------------------------------------------------------

# Capture less launch latency over the paths of each directed crossing
# between clk_smp and a divided clock
puts [format "%-6s %-6s %-20s %6s %7s %7s" mode corner crossing pairs low high]
foreach {from to} {clk_smp clk_half clk_half clk_smp clk_smp clk_qtr clk_qtr clk_smp} {
    set pairs {}
    foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set launch [get_full_name [[get_property $end startpoint] instance]]
        set capture [get_full_name [[get_property $end endpoint] instance]]
        dict set pairs [list $launch $capture] 1
    }
    foreach corner $corners {
        set skews {}
        foreach pair [dict keys $pairs] {
            lassign $pair launch capture
            if {![dict exists $sinks $from $launch $corner] || ![dict exists $sinks $to $capture $corner]} {
                continue
            }
            lappend skews [expr {[dict get $sinks $to $capture $corner] - [dict get $sinks $from $launch $corner]}]
        }
        if {![llength $skews]} {
            lappend failures "$corner $from to $to: no crossing register pair found"
            continue
        }
        set low  [tcl::mathfunc::min {*}$skews]
        set high [tcl::mathfunc::max {*}$skews]
        puts [format "%-6s %-6s %-20s %6d %7.3f %7.3f" $mode $corner "$from>$to" [llength $skews] $low $high]
        if {max(abs($low), abs($high)) > $crossing_limit} {
            lappend failures [format "%s %s to %s: skew %.3f to %.3f ns beyond %.1f ns" $corner $from $to \
                $low $high $crossing_limit]
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "CLOCKS FAIL: $mode $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CLOCKS: pass in $mode on $database"
exit 0
