# ============================================================================
# mtr_top_trunks.tcl
# Clock trunks placed by script, leaf trees left to the builder
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set ::mtr_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set ::mtr_centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# A trunk buffer drives at most 250 um of wire. An sg13g2_buf_16 drove
# its segment of about 50 fF in 0.12 ns and drew 2.06 mW over 83 buffers
# (run t8). An sg13g2_buf_8 has half its internal energy and drives the
# segment in about 0.15 ns (Samburu-MTR Power, section 2.3).
set ::mtr_trunk_step [expr {250 * $micron}]
set ::mtr_trunk_cell sg13g2_buf_8

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Buffer and net are named apart, because a cell and a net of one name
# break the netlist for sign-off.
proc trunk_buffer {name master x y input {output_name ""}} {
    set block [ord::get_db_block]
    if {$output_name eq ""} {
        set output_name "${name}_net"
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Buffers from one point to another, at most one trunk step apart, the
# first one trunk step from the start. Returns the last output net.
proc trunk_chain {prefix input x0 y0 x1 y1 {output_name ""}} {
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil(double($distance) / $::mtr_trunk_step)))}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
        set name [expr {$index == $count ? $output_name : ""}]
        set net [trunk_buffer "${prefix}_buffer_$index" $::mtr_trunk_cell $x $y $net $name]
    }
    return $net
}

# The kept clock cells are released for the move and kept again.
proc move_loads {iterms net} {
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Clock input and output of a tap: a buffer's A and X, or a clock gate's
# CLK and GCLK
proc ::mtr_clock_pin {inst direction} {
    foreach name [expr {$direction eq "in" ? {A CLK} : {X GCLK}}] {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    utl::error FLW 979 "[$inst getName] has no clock $direction pin"
}

proc centre_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Trunk columns
# ----------------------------------------------------------------------------

# With every trunk on the centre line, global routing overflowed in that
# one column of cells and its incremental route after repair did not end
# (run t5). Each trunk therefore runs on its own column, 15 um apart.
foreach {name offset} {input -30 smp -15 half 0 qtr 15 srv 30} {
    dict set ::mtr_column $name [expr {$::mtr_centre_x + round($offset * $micron)}]
}

# ----------------------------------------------------------------------------
# clk_smp trunk from the north pin to the die centre
# ----------------------------------------------------------------------------

# Double width and double spacing on every routing layer
set rule_width {}
set rule_spacing {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} {
        continue
    }
    lappend rule_width [$layer getName] [expr {2.0 * [$layer getWidth] / $micron}]
    lappend rule_spacing [$layer getName] [expr {2.0 * [$layer getSpacing] / $micron}]
}
create_ndr -name clk_trunk -width $rule_width -spacing $rule_spacing

set port [$block findBTerm clk_smp]
set port_net [$port getNet]
set sinks [loads_of $port_net]
lassign [centre_of [[lindex [$port getBPins] 0] getBBox]] pin_x pin_y
set start_y [expr {$pin_y - 10 * $micron}]
set first [trunk_buffer clk_smp_trunk_buffer_0 $::mtr_trunk_cell $pin_x $start_y $port_net clk_smp_trunk_0]
set last [trunk_chain clk_smp_trunk $first $pin_x $start_y [dict get $::mtr_column input] $::mtr_centre_y]
move_loads $sinks $last

set trunk_nets [list $port_net]
foreach net [$block getNets] {
    if {[string match {clk_smp_trunk_*} [$net getName]]} {
        lappend trunk_nets $net
    }
}
foreach net $trunk_nets {
    assign_ndr -ndr clk_trunk -net [$net getName]
}
utl::info FLW 986 "clk_smp trunk: [llength $trunk_nets] nets on the double rule"

# ----------------------------------------------------------------------------
# Divider outputs
# ----------------------------------------------------------------------------

# A divider flip-flop drives its clock mux and also the divider, apply and
# reset logic and a scan hop across the spine. That load took its
# clock-to-output to 0.92 ns at the slow corner against 0.27 ns for the
# matched delay, and the divided clocks came 1 ns after clk_smp (run t3).
# Every load but the mux moves behind a buffer beside the flip-flop.
foreach iterm $sinks {
    set flop [$iterm getInst]
    if {![[$flop getMaster] isSequential]} {
        continue
    }
    set output [[$flop findITerm Q] getNet]
    set data {}
    foreach load [loads_of $output] {
        if {![string match {u_clk_ctrl.u_mux_*} [[$load getInst] getName]]} {
            lappend data $load
        }
    }
    lassign [$flop getLocation] x y
    set name [string map {. _} [lindex [split [$flop getName] {$}] 0]]
    set buffered [trunk_buffer "${name}_data_buffer" sg13g2_buf_2 $x $y $output "${name}_data"]
    $buffered setSigType SIGNAL
    move_loads $data $buffered
    utl::info FLW 989 "[$flop getName]: [llength $data] loads behind ${name}_data_buffer"
}

# ----------------------------------------------------------------------------
# Three parallel trunks from the clock muxes
# ----------------------------------------------------------------------------

# Each mux drives a centre buffer. From it one trunk runs north and one
# south to the partition clock pins at mid-height, and tap buffers take the
# spine's own registers, whose leaf trees the builder makes. The taps are
# padded after the tree.

# The spine's registers of one clock spread over the die's height, and one
# tree over all of them clocked the velocity loop's clk_half registers
# 0.7 ns after the clk_smp registers that they feed (run t5). Each clock's
# spine registers are cut by height into bands of equal count, and each
# band gets its own tap and tree.
set bands 4
set forwarded {
    half {u_clk_ctrl.u_fwd_det_w.u_cell det_w_clk u_clk_ctrl.u_fwd_det_e.u_cell det_e_clk}
    qtr  {u_clk_ctrl.u_fwd_srv.u_cell srv_clk}
}
set ::mtr_taps {}
foreach root {smp half qtr} {
    set mux [$block findInst "u_clk_ctrl.u_mux_$root.u_cell"]
    set root_net [[$mux findITerm X] getNet]
    set north {}
    set south {}
    set spine {}
    set gates {}
    set fanout {}
    foreach iterm [loads_of $root_net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lassign [centre_of [$iterm getBBox]] x y
            if {$y > $::mtr_centre_y} {
                lappend north $iterm
            } else {
                lappend south $iterm
            }
        } elseif {[string match {u_clk_ctrl.u_fwd_*} [$inst getName]]} {
            dict set fanout [$inst getName] $iterm
        } elseif {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gates $iterm
        } else {
            lappend spine $iterm
        }
    }

    set column [dict get $::mtr_column $root]
    set centre [trunk_buffer "clk_${root}_centre_buffer" $::mtr_trunk_cell $column $::mtr_centre_y \
        $root_net "clk_${root}_centre"]

    foreach side {north south} {
        set pins [set $side]
        set pin_y 0
        foreach iterm $pins {
            set pin_y [expr {$pin_y + [lindex [centre_of [$iterm getBBox]] 1]}]
        }
        set pin_y [expr {$pin_y / [llength $pins]}]
        set end [trunk_chain "clk_${root}_$side" $centre $column $::mtr_centre_y \
            $column $pin_y "clk_${root}_${side}_pins"]
        move_loads $pins $end
    }

    set feeds {}
    set ranked {}
    foreach iterm $spine {
        lappend ranked [list [lindex [[$iterm getInst] getLocation] 1] $iterm]
    }
    set ranked [lsort -integer -index 0 $ranked]
    set count [llength $ranked]
    for {set band 0} {$band < $bands} {incr band} {
        set members [lrange $ranked [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        if {![llength $members]} {
            continue
        }
        set band_y 0
        foreach member $members {
            set band_y [expr {$band_y + [lindex $member 0]}]
        }
        set band_y [expr {$band_y / [llength $members]}]
        set feed [trunk_chain "clk_${root}_band_$band" $centre $column $::mtr_centre_y $column $band_y]
        lappend feeds $band_y $feed
        set tap [trunk_buffer "clk_${root}_tap_${band}_buffer" sg13g2_buf_8 $column $band_y $feed \
            "clk_${root}_tap_$band"]
        move_loads [lmap member $members {lindex $member 1}] $tap
        lappend ::mtr_taps $root "clk_${root}_tap_${band}_buffer"
        utl::info FLW 985 [format "clk_%s band %d: %d spine sinks, tap at y %.1f um" $root $band \
            [llength $members] [expr {$band_y / double($micron)}]]
    }

    # A spine clock gate takes the place of a tap: it shares the feed of the
    # band nearest the mean height of its registers, stands on the trunk
    # column beside that band's tap, and the builder makes the tree behind
    # it. Hung on a tap's tree instead, its registers would lag the others
    # by the gate and a second tree. A chain of its own from the centre
    # buffer took that buffer's fanout to 12 (run t9b).
    set gate_index 0
    foreach iterm $gates {
        set gate [$iterm getInst]
        set loads [loads_of [[::mtr_clock_pin $gate out] getNet]]
        if {![llength $loads]} {
            utl::error FLW 978 "[$gate getName] clocks no register"
        }
        set gate_y 0
        foreach load $loads {
            set gate_y [expr {$gate_y + [lindex [[$load getInst] getLocation] 1]}]
        }
        set gate_y [expr {$gate_y / [llength $loads]}]
        set nearest ""
        foreach {band_y feed} $feeds {
            if {$nearest eq "" || abs($band_y - $gate_y) < abs($nearest_y - $gate_y)} {
                set nearest $feed
                set nearest_y $band_y
            }
        }
        # The builder cannot find a listed net whose name holds brackets.
        [[::mtr_clock_pin $gate out] getNet] rename "clk_${root}_gated_$gate_index"
        move_loads [list $iterm] $nearest
        $gate setLocation [expr {round($column)}] [expr {round($nearest_y)}]
        $gate setPlacementStatus PLACED
        lappend ::mtr_taps $root [$gate getName]
        utl::info FLW 977 [format "clk_%s gate %s: %d registers at y %.1f um, on the feed of the band at %.1f um" \
            $root [$gate getName] [llength $loads] [expr {$gate_y / double($micron)}] \
            [expr {$nearest_y / double($micron)}]]
        incr gate_index
    }

    # Forwarded clocks: det_w_clk and det_e_clk along the channel between
    # the partitions of each column, srv_clk down the spine and along the
    # south edge channel.
    if {[dict exists $forwarded $root]} {
        foreach {name port} [dict get $forwarded $root] {
            set driver [dict get $fanout $name]
            lassign [centre_of [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] x y
            set x [expr {max([$die xMin] + 10 * $micron, min([$die xMax] - 10 * $micron, $x))}]
            set y [expr {max([$die yMin] + 10 * $micron, min([$die yMax] - 10 * $micron, $y))}]
            if {$port eq "srv_clk"} {
                set srv_x [dict get $::mtr_column srv]
                set corner [trunk_chain "${port}_spine" $centre $srv_x $::mtr_centre_y $srv_x $y]
                set end [trunk_chain "${port}_edge" $corner $srv_x $y $x $y "${port}_source"]
            } else {
                set end [trunk_chain "${port}_channel" $centre $column $::mtr_centre_y $x $::mtr_centre_y \
                    "${port}_source"]
            }
            move_loads [list $driver] $end
        }
    }
    utl::info FLW 987 [format "clk_%s: %d and %d partition pins, %d spine sinks on %d taps and %d gates" $root \
        [llength $north] [llength $south] [llength $spine] $bands [llength $gates]]
}

# Every clock gate of the spine must be on a root net and so taken as a tap.
set gate_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        incr gate_count
    }
}
set gate_taps [llength [lsearch -all -glob $::mtr_taps {*u_cg_*}]]
if {$gate_count != $gate_taps} {
    utl::error FLW 975 "$gate_count clock gates in the spine, $gate_taps of them taken as taps"
}

# ----------------------------------------------------------------------------
# Leaf trees
# ----------------------------------------------------------------------------

# clk_bus has no partition, and the builder takes it from its port.
set leaf_nets [list [[[$block findBTerm clk_bus] getNet] getName]]
foreach {root tap} $::mtr_taps {
    lappend leaf_nets [[[::mtr_clock_pin [$block findInst $tap] out] getNet] getName]
}
# Leaves of at most eight flip-flops take sg13g2_buf_2, and no load cells
# balance the branches, as in the partition (Samburu-MTR Power, section 2).
set ::env(CTS_ARGS) [list -clk_nets $leaf_nets -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load -apply_ndr none]
utl::info FLW 988 "leaf trees: clock_tree_synthesis $::env(CTS_ARGS)"

source $::env(MTR_SCRIPTS)/global_connect.tcl
