# ============================================================================
# mtr_top_post_cts.tcl
# Spine taps padded to the partition latency, then repair
# ============================================================================

source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# ----------------------------------------------------------------------------
# Partition latency from its timing views
# ----------------------------------------------------------------------------

# Pin-to-register latency of a partition clock: the mean of the view's
# min_clock_tree_path and max_clock_tree_path rise values, per corner.
proc view_latency {corner clock} {
    set variable "[string toupper $corner]_LIB_FILES"
    foreach file $::env($variable) {
        if {[string match {*mtr_quad_*.lib} [file tail $file]]} {
            set stream [open $file]
            set text [read $stream]
            close $stream
            set start [string first "pin(\"$clock\")" $text]
            set values {}
            foreach kind {min_clock_tree_path max_clock_tree_path} {
                set at [string first "timing_type : $kind" $text $start]
                regexp -start $at {cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)} $text -> value
                lappend values $value
            }
            return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
        }
    }
    utl::error FLW 991 "no mtr_quad view in $variable"
}

# Clock arrival at a partition pin, midway between early and late
proc pin_arrival {name clock corner} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise 1]
    return [sta::time_sta_ui [dict get $found $clock $corner]]
}

proc partition_latency {clock corner} {
    set sum 0.0
    foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
        set sum [expr {$sum + [pin_arrival $quad/$clock $clock $corner]}]
    }
    return [expr {$sum / 4 + [view_latency $corner $clock]}]
}

# ----------------------------------------------------------------------------
# Tap padding
# ----------------------------------------------------------------------------

# Each spine register belongs to the tap whose tree reaches it, found by
# walking up from its clock pin through the tree's buffers.
set tap_nets {}
foreach {root tap} $::mtr_taps {
    dict set tap_nets [[[::mtr_clock_pin [$block findInst $tap] out] getNet] getName] $tap
}

proc tap_above {net tap_nets} {
    while {![dict exists $tap_nets [$net getName]]} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {[[$inst getMaster] isSequential] || $input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return [dict get $tap_nets [$net getName]]
}

set tap_pins {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        set tap [tap_above [[sta::sta_to_db_pin $pin] getNet] $tap_nets]
        if {$tap ne ""} {
            dict lappend tap_pins $tap $pin
        }
    }
}

# Mean arrival of a tap's registers at both corners, and the worse of the
# two errors against the targets
proc tap_error {clock pins targets} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set worst 0.0
    set means {}
    foreach corner {slow fast} {
        set sum 0.0
        foreach pin $pins {
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            set sum [expr {$sum + [dict get $found $clock $corner]}]
        }
        set mean [sta::time_sta_ui [expr {$sum / [llength $pins]}]]
        lappend means $mean
        set worst [expr {max($worst, abs([dict get $targets $corner] - $mean))}]
    }
    return [list $worst {*}$means]
}

# Delay cells go in series ahead of each tap buffer or spine clock gate. Every step tries each
# cell and keeps the one that brings the worse corner nearest its target,
# and the chain ends when no cell brings it nearer.
proc pad_tap {tap cell} {
    set block [ord::get_db_block]
    set input [::mtr_clock_pin $tap in]
    set source [$input getNet]
    set name "[$tap getName]_pad_[incr ::mtr_pad_count]"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $input disconnect
    $input connect $output
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $output
    $inst setLocation {*}[$tap getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

proc unpad_tap {tap inst} {
    set source [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    set input [::mtr_clock_pin $tap in]
    $input disconnect
    $input connect $source
    odb::dbNet_destroy $output
}

set ::mtr_pad_count 0

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------

# The partition is signed off with its three clocks arriving together at
# its pins. The divider's flip-flop puts clk_half behind clk_smp, and flat
# timing of run t6 found the partition pins seeing clk_half 0.11 ns after
# clk_smp and 0.06 ns after clk_qtr at the slow corner, which failed hold
# on the partition's shortest scan hops from clk_smp to clk_half (-0.031 ns)
# and to clk_qtr (-0.009 ns) at the fast corner. The clk_smp and clk_qtr
# trunks to each side's partition pins are therefore padded ahead of their
# first buffer to the mean clk_half arrival at that side's pins, at both
# corners. The spine taps below follow the padded pins.
proc side_pins {root side} {
    set block [ord::get_db_block]
    set net [$block findNet "clk_${root}_${side}_pins"]
    if {$net eq "NULL"} {
        utl::error FLW 996 "no net clk_${root}_${side}_pins"
    }
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $pins] != 2} {
        utl::error FLW 996 "clk_${root}_${side}_pins reaches [llength $pins] partition pins, not 2"
    }
    return $pins
}

# Arrivals at every partition pin from one session a corner, on a copy of
# this database (mtr_top_pin_arrivals.tcl): a dict of pin, corner and ns.
proc single_corner_arrivals {label} {
    set odb "$::env(RESULTS_DIR)/4_1_cts_arrivals.odb"
    set sdc "$::env(RESULTS_DIR)/4_1_cts_arrivals.sdc"
    write_db $odb
    write_sdc $sdc
    set arrivals {}
    set corners $::env(CORNERS)
    foreach corner {slow fast} {
        set ::env(CORNERS) $corner
        set ::env(MTR_ARRIVAL_ODB) $odb
        set ::env(MTR_ARRIVAL_SDC) $sdc
        set failed [catch {exec $::env(OPENROAD_EXE) -no_splash -threads 2 -exit \
            $::env(MTR_SCRIPTS)/mtr_top_pin_arrivals.tcl 2>@1} output]
        set ::env(CORNERS) $corners
        if {$failed || [string first "ARRIVALS DONE" $output] < 0} {
            utl::error FLW 983 "$label: arrivals at $corner failed: [string range $output end-2000 end]"
        }
        foreach line [split $output "\n"] {
            if {[lindex $line 0] eq "ARRIVAL"} {
                dict set arrivals [lindex $line 1] [lindex $line 3] [lindex $line 4]
            }
        }
    }
    file delete $odb $sdc
    if {[dict size $arrivals] != 12} {
        utl::error FLW 983 "$label: [dict size $arrivals] partition pins read, not 12"
    }
    return $arrivals
}

# Mean arrival at a list of pins in this session, both corners, with the
# correction of each clock for the corners' mixing
proc pins_mean {clock pins} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    foreach corner {slow fast} {
        set sum 0.0
        foreach pin $pins {
            set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            set sum [expr {$sum + [dict get $found $clock $corner]}]
        }
        dict set means $corner [expr {[sta::time_sta_ui [expr {$sum / [llength $pins]}]] + \
            [dict get $::mtr_mixing $clock $corner]}]
    }
    return $means
}

proc pins_error {clock pins targets} {
    set means [pins_mean $clock $pins]
    set worst 0.0
    foreach corner {slow fast} {
        set worst [expr {max($worst, abs([dict get $targets $corner] - [dict get $means $corner]))}]
    }
    return [list $worst [dict get $means slow] [dict get $means fast]]
}

# The correction of each clock: one-corner arrival less this session's, as
# a mean over the four partition pins. It lies upstream of every padding
# cell, in the divided clocks' source latency, so it is taken once.
set ::mtr_mixing {}
foreach clock {clk_smp clk_half clk_qtr} {
    foreach corner {slow fast} {
        dict set ::mtr_mixing $clock $corner 0.0
    }
}
set true_arrivals [single_corner_arrivals "before padding"]
foreach clock {clk_smp clk_half clk_qtr} {
    set pins [lmap quad {u_quad0 u_quad1 u_quad2 u_quad3} {get_pins $quad/$clock}]
    set session [pins_mean $clock $pins]
    foreach corner {slow fast} {
        set sum 0.0
        foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
            set sum [expr {$sum + [dict get $true_arrivals $quad/$clock $corner]}]
        }
        dict set ::mtr_mixing $clock $corner [expr {$sum / 4 - [dict get $session $corner]}]
    }
    utl::info FLW 984 [format "%s at the partition pins: %.3f / %.3f ns with one corner loaded, %+.3f / %+.3f ns from this session" \
        $clock [expr {[dict get $session slow] + [dict get $::mtr_mixing $clock slow]}] \
        [expr {[dict get $session fast] + [dict get $::mtr_mixing $clock fast]}] \
        [dict get $::mtr_mixing $clock slow] [dict get $::mtr_mixing $clock fast]]
}

foreach side {north south} {
    set targets [pins_mean clk_half [side_pins half $side]]
    foreach root {smp qtr} {
        set clock "clk_$root"
        set pins [side_pins $root $side]
        set first [$block findInst "clk_${root}_${side}_buffer_1"]
        if {$first eq "NULL"} {
            utl::error FLW 996 "no trunk buffer clk_${root}_${side}_buffer_1"
        }
        lassign [pins_error $clock $pins $targets] error slow fast
        utl::info FLW 997 [format "%s %s pins at %.3f / %.3f ns, clk_half at %.3f / %.3f ns (slow / fast)" \
            $clock $side $slow $fast [dict get $targets slow] [dict get $targets fast]]
        set cells 0
        while {1} {
            set best ""
            set best_error $error
            foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_buf_1} {
                set inst [pad_tap $first $cell]
                set trial [lindex [pins_error $clock $pins $targets] 0]
                unpad_tap $first $inst
                if {$trial < $best_error} {
                    set best $cell
                    set best_error $trial
                }
            }
            if {$best eq ""} {
                break
            }
            pad_tap $first $best
            lassign [pins_error $clock $pins $targets] error slow fast
            incr cells
            utl::info FLW 997 [format "%s %s pins padded with %s, %.3f / %.3f ns" $clock $side $best $slow $fast]
        }
        utl::info FLW 998 [format "%s %s pins: %d padding cells, %.3f / %.3f ns against clk_half %.3f / %.3f ns" \
            $clock $side $cells $slow $fast [dict get $targets slow] [dict get $targets fast]]
    }
}

# The padded pins read again with one corner loaded, for the log
set true_arrivals [single_corner_arrivals "after padding"]
foreach corner {slow fast} {
    set line "partition pins at $corner with one corner loaded:"
    foreach clock {clk_smp clk_half clk_qtr} {
        set sum 0.0
        foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
            set sum [expr {$sum + [dict get $true_arrivals $quad/$clock $corner]}]
        }
        append line [format " %s %.3f ns" $clock [expr {$sum / 4}]]
    }
    utl::info FLW 999 $line
}

# ----------------------------------------------------------------------------
# Spine taps
# ----------------------------------------------------------------------------

foreach {root name} $::mtr_taps {
    set clock "clk_$root"
    set tap [$block findInst $name]
    if {![dict exists $tap_pins $name]} {
        utl::error FLW 990 "$name reaches no register"
    }
    set pins [dict get $tap_pins $name]
    set targets {}
    foreach corner {slow fast} {
        dict set targets $corner [partition_latency $clock $corner]
    }
    lassign [tap_error $clock $pins $targets] error slow fast
    utl::info FLW 992 [format "%s: partition latency %.3f / %.3f ns, %d registers at %.3f / %.3f ns (slow / fast)" \
        $name [dict get $targets slow] [dict get $targets fast] [llength $pins] $slow $fast]
    set cells 0
    while {1} {
        set best ""
        set best_error $error
        foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_buf_1} {
            set inst [pad_tap $tap $cell]
            set trial [lindex [tap_error $clock $pins $targets] 0]
            unpad_tap $tap $inst
            if {$trial < $best_error} {
                set best $cell
                set best_error $trial
            }
        }
        if {$best eq ""} {
            break
        }
        pad_tap $tap $best
        lassign [tap_error $clock $pins $targets] error slow fast
        incr cells
        utl::info FLW 993 [format "%s padded with %s, %.3f / %.3f ns" $name $best $slow $fast]
    }
    utl::info FLW 994 [format "%s: %d padding cells, %.3f / %.3f ns against %.3f / %.3f ns" $name $cells \
        $slow $fast [dict get $targets slow] [dict get $targets fast]]
}

detailed_placement
source $::env(MTR_SCRIPTS)/global_connect.tcl

# ----------------------------------------------------------------------------
# Forwarded clocks against their data
# ----------------------------------------------------------------------------

# The forwarded clocks are built by hand, so their arrival at the drivers
# of the ports is logged for the output paths that count from them.
estimate_parasitics -placement
foreach {port driver} {det_w_clk u_fwd_det_w det_e_clk u_fwd_det_e srv_clk u_fwd_srv} {
    set vertex [lindex [[get_pins "u_clk_ctrl.$driver.u_cell/X"] vertices] 0]
    dict for {clock times} [::clock_arrival::at_vertex $vertex rise 1] {
        utl::info FLW 995 [format "%s driver: %.3f / %.3f ns (%s, slow / fast)" $port \
            [sta::time_sta_ui [dict get $times slow]] [sta::time_sta_ui [dict get $times fast]] $clock]
    }
}

# ----------------------------------------------------------------------------
# Constraints and repair
# ----------------------------------------------------------------------------

# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)

# With both corners loaded, the forwarded clocks take the slow latency up to
# the divider at the fast corner too, so repair saw hold misses on every
# detector and servo port and filled the edge channels with 1,056 delay
# cells (run t5). Their hold is left out of the flow and judged with one
# corner loaded.
set_false_path -hold -to [get_ports {det_w_data[*] det_w_valid[*] det_e_data[*] det_e_valid[*]}]
set_false_path -hold -to [get_ports {srv_offset[*] srv_slope[*] srv_update srv_lock[*] srv_loop_lock}]
set_false_path -hold -from [get_ports {det_w_ready[*] det_e_ready[*]}]

# The same mixing put the slow latency of clk_half and clk_qtr on their
# registers inside the spine too, so hold repair here placed 1,228 delay
# cells (run t8), 1,079 of them on paths that sign-off's fast corner, one
# corner loaded, timed at over 0.5 ns of hold slack. Hold is therefore
# repaired only in the fast session of the ECO, on sign-off's extraction,
# and the flow repairs setup alone.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
source $::env(MTR_SCRIPTS)/global_connect.tcl
