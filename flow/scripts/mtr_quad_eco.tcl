# ============================================================================
# mtr_quad_eco.tcl
# Clock root balance and hold ECO on the routed partition
# ============================================================================

# Reads the routed partition with sign-off's slow and fast extraction,
# balances the three clock roots at the slow corner, repairs hold and
# routes the touched nets again. The flow pads the roots on its own
# estimates, and on the extraction of run q17 clk_half reached the
# registers 0.34 ns after clk_smp. The flow's hold repair works on its
# estimates too, and on the same extraction one SRAM address pin missed
# hold by 0.011 ns at the fast corner. The result is 6_1_fill of the eco
# variant, from which the flow's final report and GDS steps make 6_final.
# The partition has no generated clock, so the two corners can share one
# session.
source $::env(SCRIPTS_DIR)/load.tcl

set from    $::env(MTR_ECO_FROM)
set spef    $::env(MTR_ECO_SPEF)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $from/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
read_spef -corner slow [glob $spef/slow_*.spef]
read_spef -corner fast [glob $spef/fast_*.spef]

proc eco_report {label} {
    puts "$label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "before the ECO"

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,],[$inst getOrient]"
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set before [$net getName] [net_signature $net]
}

# Only new cells may move in legalization.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock root balance
# ----------------------------------------------------------------------------

# Each clock's mean register latency at slow is brought within 0.02 ns of
# the latest by a chain of up to two cells between its port and its root
# buffer, placed beside that buffer. The chain's own short nets are timed
# without wire, and sign-off's extraction of the result gives the figures.
proc balance_pad {port cell location} {
    set block [ord::get_db_block]
    set input [[$block findBTerm $port] getNet]
    set output [odb::dbNet_create $block "${port}_balanced_[incr ::mtr_balance_count]"]
    foreach iterm [$input getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${port}_balance_$::mtr_balance_count"]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc balance_unpad {inst} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

set ::mtr_balance_count 0
set clocks {clk_smp clk_half clk_qtr}
set target 0.0
foreach clock $clocks {
    set latency($clock) [mean_clock_arrival $clock slow]
    set target [expr {max($target, $latency($clock))}]
}
utl::info FLW 977 [format "mean latency at slow on the extraction: clk_smp %.3f clk_half %.3f clk_qtr %.3f ns" \
    $latency(clk_smp) $latency(clk_half) $latency(clk_qtr)]

set cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set chains {}
foreach first $cells {
    lappend chains [list $first]
    foreach second [lrange $cells [lsearch $cells $first] end] {
        lappend chains [list $first $second]
    }
}

foreach clock $clocks {
    if {$target - $latency($clock) < 0.02} {
        continue
    }
    set root [lindex [[[$block findBTerm $clock] getNet] getITerms] 0]
    set location [[$root getInst] getLocation]
    set best {}
    set best_error [expr {$target - $latency($clock)}]
    foreach chain $chains {
        set added {}
        foreach cell $chain {
            lappend added [balance_pad $clock $cell $location]
        }
        set padded [mean_clock_arrival $clock slow]
        foreach inst [lreverse $added] {
            balance_unpad $inst
        }
        if {abs($target - $padded) < $best_error - 0.001} {
            set best $chain
            set best_error [expr {abs($target - $padded)}]
        }
    }
    foreach cell $best {
        balance_pad $clock $cell $location
    }
    set latency($clock) [mean_clock_arrival $clock slow]
    utl::info FLW 978 [format "%s balanced with {%s}, mean %.3f ns" $clock $best $latency($clock)]
}
utl::info FLW 979 [format "mean latency at slow after the balance: clk_smp %.3f clk_half %.3f clk_qtr %.3f ns" \
    $latency(clk_smp) $latency(clk_half) $latency(clk_qtr)]

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The repair times the nets it touches on estimates in place of the
# extraction, and on q17 it read the SRAM address pin as mended at +0.05 ns
# while sign-off read the same -0.011 ns again. A macro input under the
# margin on the extraction therefore first gets a delay cell of its own.
set late {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} {
            utl::error FLW 976 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack >= $::env(MTR_ECO_HOLD_MARGIN)} {
            continue
        }
        lappend late $pin
        utl::info FLW 974 [format "%s: hold %.3f ns" [get_full_name $pin] $slack]
    }
}

set delays 0
foreach pin $late {
    incr delays
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin \
        -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays
}
utl::info FLW 975 "$delays delay cells at macro pins"
repair_timing -hold -hold_margin $::env(MTR_ECO_HOLD_MARGIN) -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        incr moved
    }
}
utl::info FLW 971 "$moved new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
source $::env(MTR_SCRIPTS)/global_connect.tcl

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
utl::info FLW 972 "$touched nets routed again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_placement
    source $::env(MTR_SCRIPTS)/global_connect.tcl
    detailed_route {*}$route_args
    incr round
}
utl::info FLW 973 "$round rounds of antenna repair after the ECO route"
check_antennas -report_file $reports/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(MTR_SCRIPTS)/global_connect.tcl

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

eco_report "after the ECO (touched nets not extracted)"

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
