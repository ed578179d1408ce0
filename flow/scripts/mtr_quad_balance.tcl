# ============================================================================
# mtr_quad_balance.tcl
# Clock roots balanced on the slow extraction
# ============================================================================

# The tree step pads the three roots to one latency on placement estimates,
# and the extraction moves them apart: clk_half came 0.34 ns after clk_smp
# in run q17's slow view. This session reads the routed partition as its
# views are written (slow extraction, no port drivers) and swaps the
# masters of the tree step's root delay cells until each clock's mean
# register latency is within 0.02 ns of the latest. A swap keeps every net,
# so the extraction stays valid for each trial. The cells that legalization
# moves are written to MTR_BALANCE_NETS, and the hold ECO routes their nets
# again.
source $::env(SCRIPTS_DIR)/load.tcl

set from    $::env(MTR_ECO_FROM)
set spef    $::env(MTR_ECO_SPEF)
set results $::env(RESULTS_DIR)
file mkdir $results

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $from/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

source /opt/signoff/sdc.tcl
set ::mtr_no_drivers 1
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow [glob $spef/slow_*.spef]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Latency before the swaps
# ----------------------------------------------------------------------------

set clocks {clk_smp clk_half clk_qtr}
set target 0.0
foreach clock $clocks {
    set latency($clock) [mean_clock_arrival $clock slow]
    set target [expr {max($target, $latency($clock))}]
}
utl::info FLW 932 [format "mean latency at slow, before the swaps: clk_smp %.3f clk_half %.3f clk_qtr %.3f ns" \
    $latency(clk_smp) $latency(clk_half) $latency(clk_qtr)]

# ----------------------------------------------------------------------------
# Root delay cells
# ----------------------------------------------------------------------------

# The tree step names its root delay cells CLOCK_delay_N. Every
# combination of masters for a clock's cells is timed, at most 16 for two
# cells.
set masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set swapped {}

proc combinations {count choices} {
    if {$count == 0} {
        return [list {}]
    }
    set result {}
    foreach rest [combinations [expr {$count - 1}] $choices] {
        foreach choice $choices {
            lappend result [concat [list $choice] $rest]
        }
    }
    return $result
}

foreach clock $clocks {
    set pads {}
    foreach inst [$block getInsts] {
        if {[string match "${clock}_delay_*" [$inst getName]]} {
            lappend pads $inst
        }
    }
    if {$target - $latency($clock) < 0.02} {
        continue
    }
    if {[llength $pads] == 0} {
        utl::warn FLW 933 [format "%s is %.3f ns early and has no root delay cell" $clock \
            [expr {$target - $latency($clock)}]]
        continue
    }
    set original {}
    foreach pad $pads {
        lappend original [[$pad getMaster] getName]
    }
    set best $original
    set best_error [expr {$target - $latency($clock)}]
    foreach choice [combinations [llength $pads] $masters] {
        foreach pad $pads master $choice {
            $pad swapMaster [[ord::get_db] findMaster $master]
        }
        set trial [mean_clock_arrival $clock slow]
        if {abs($target - $trial) < $best_error - 0.001} {
            set best $choice
            set best_error [expr {abs($target - $trial)}]
        }
    }
    foreach pad $pads master $best was $original {
        $pad swapMaster [[ord::get_db] findMaster $master]
        if {$master ne $was} {
            lappend swapped $pad
        }
    }
    set latency($clock) [mean_clock_arrival $clock slow]
    utl::info FLW 934 [format "%s root cells {%s} -> {%s}, mean %.3f ns" $clock $original $best $latency($clock)]
}
utl::info FLW 935 [format "mean latency at slow, after the swaps: clk_smp %.3f clk_half %.3f clk_qtr %.3f ns" \
    $latency(clk_smp) $latency(clk_half) $latency(clk_qtr)]

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only the swapped cells may move. Their nets are routed again by the hold
# ECO.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $swapped $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set nets {}
foreach pad $swapped {
    foreach iterm [$pad getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets [$net getName]
        }
    }
}
set channel [open $::env(MTR_BALANCE_NETS) w]
puts $channel [join [lsort -unique $nets] "\n"]
close $channel
utl::info FLW 936 "[llength $swapped] root cells swapped, [llength [lsort -unique $nets]] nets to route again"

write_db $results/6_0_balance.odb
