# ============================================================================
# mtr_top_scan_stitch.tcl
# Spine scan chains stitched by clock and placed location
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::mtr_scan_band [expr {20 * $micron}]

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

# clk_bus flip-flops take chains 18 and 19 and every other one chains 16 and
# 17, so that no chain crosses between clk_bus and the synchronous clocks.
set bus_flops {}
foreach cell [all_registers -clock clk_bus] {
    dict set bus_flops [sta::sta_to_db_inst $cell] 1
}

# Serpentine order over 20 um bands from north to south
proc scan_order {flops} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {-$y / $::mtr_scan_band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    return [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
}

set synchronous {}
set bus {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    if {[dict exists $bus_flops $inst]} {
        lappend bus $inst
    } else {
        lappend synchronous $inst
    }
}
set synchronous [scan_order $synchronous]
set bus [scan_order $bus]
if {[llength $synchronous] < 2 || [llength $bus] < 2} {
    utl::error FLW 981 "scan flip-flops: [llength $synchronous] synchronous, [llength $bus] on clk_bus"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Cells left without a load once a port has been taken from them: the tie
# or buffer that held scan_out low, and what fed it
proc drop_unloaded {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]]} {
            continue
        }
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} {
            continue
        }
        set used 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                set used 1
            }
        }
        if {$used} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

# The enable is taken after the port buffer, so that the port keeps its
# single buffer load.
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1 && [string match {sg13g2_buf_*} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set enable [[[[lindex $loads 0] getInst] findITerm X] getNet]
}
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core   [$block getCoreArea]

proc near_pin {core master bterm} {
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    return [list $x $y]
}

set half_sync [expr {[llength $synchronous] / 2}]
set half_bus  [expr {[llength $bus] / 2}]
set chains [list \
    16 [lrange $synchronous 0 [expr {$half_sync - 1}]] \
    17 [lrange $synchronous $half_sync end] \
    18 [lrange $bus 0 [expr {$half_bus - 1}]] \
    19 [lrange $bus $half_bus end]]

foreach {chain order} $chains {
    # A chain must not end on a synchronizer's first stage, whose scan path
    # would then cross clocks at the output.
    set end [lindex $order end 2]
    if {[string match -nocase {*sync*q1*} $end]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Scan input buffered beside its pin, because the flow buffered the
    # ports before the chain existed
    set port [$block findBTerm "scan_in\[$chain\]"]
    set input [$port getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $input
    }
    set receiver [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$receiver findITerm A] connect $input
    [$receiver findITerm X] connect $previous
    $receiver setLocation {*}[near_pin $core $buffer $port]
    $receiver setPlacementStatus PLACED

    foreach entry $order {
        set inst [lindex $entry 3]
        set data [$inst findITerm SCD]
        set mode [$inst findITerm SCE]
        $data disconnect
        $data connect $previous
        $mode disconnect
        $mode connect $enable
        set previous [net_of $block [$inst findITerm Q] "scan_q_[$inst getId]"]
    }

    # Scan output driven from the last flip-flop through a buffer, in place
    # of the constant of the RTL
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    if {$constant ne "NULL"} {
        $port disconnect
        drop_unloaded $constant
    }
    set output [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $output
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $output
    lassign [[lindex $order end 3] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    utl::info FLW 982 [format "scan chain %d: %d flip-flops, %s to %s" $chain [llength $order] \
        [lindex $order 0 2] [lindex $order end 2]]
}

# Flip-flops whose scan enable is still tied hold the RTL's constant. A
# clock gate's test enable comes from the synthesis netlist, and the
# placer's repair may have buffered it, so it is traced back to the port.
proc from_port {net port_net} {
    while {$net ne $port_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

set port_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set mode [$inst findITerm SCE]
    if {$mode eq "NULL"} {
        continue
    }
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        if {[$mode getNet] eq "NULL" || ![from_port [$mode getNet] $port_net]} {
            utl::error FLW 976 "[$inst getName]: test enable not driven from scan_en"
        }
    } elseif {[$mode getNet] ne $enable} {
        utl::error FLW 983 "[$inst getName] is on no chain"
    }
}

source $::env(MTR_SCRIPTS)/global_connect.tcl
