# ============================================================================
# check_floorplan.tcl
# Placed partition against its floorplan and scan targets
# ============================================================================

set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc um {value} {
    return [format %.2f [expr {$value / $::micron}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core, without fill and decap. At placement the
# figure must leave room for the tree and repair (planned 52 % routed).
set cell_area  0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend srams $inst
    } elseif {![$master isFiller] && ![string match {sg13g2_decap*} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization [expr {$cell_area / $micron / $micron}] [expr {$macro_area / $micron / $micron}] \
    [expr {$core_area / $micron / $micron}]]
if {$utilization > 54.0 || $utilization < 40.0} {
    fail [format "utilization %.1f %% outside 40 to 54 %% at placement" $utilization]
}

# ----------------------------------------------------------------------------
# SRAM rows and orientation
# ----------------------------------------------------------------------------

set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {[llength $srams] != 4} {
    fail "[llength $srams] macros, expected 4 SRAMs"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach sram $srams {
    set name [$sram getName]
    set box  [$sram getBBox]
    lassign [$sram getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "$name off the manufacturing grid"
    }
    if {[$box yMin] > $middle} {
        if {[$sram getOrient] ne "R0" || [$box yMax] != [$core yMax]} {
            fail "$name in the north row must be R0 and flush with the core top ([$sram getOrient], top at [um [$box yMax]])"
        }
    } else {
        if {[$sram getOrient] ne "MX" || [$box yMin] != [$core yMin]} {
            fail "$name in the south row must be MX and flush with the core bottom ([$sram getOrient], bottom at [um [$box yMin]])"
        }
    }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# 10 um beside an SRAM and 20 um before its pin edge
set side [expr {round(10 * $micron)}]
set front [expr {round(20 * $micron)}]
set zones {}
foreach sram $srams {
    set box [$sram getBBox]
    set below [expr {[$sram getOrient] eq "R0" ? $front : $side}]
    set above [expr {[$sram getOrient] eq "MX" ? $front : $side}]
    lappend zones [list [$sram getName] [expr {[$box xMin] - $side}] [expr {[$box yMin] - $below}] \
        [expr {[$box xMax] + $side}] [expr {[$box yMax] + $above}]]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[incr intruders] <= 10} {
                fail "[$inst getName] inside the keep-out of $name"
            }
        }
    }
}
if {$intruders > 10} {
    fail "[expr {$intruders - 10}] more cells inside SRAM keep-outs"
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set height     [expr {[$die yMax] - [$die yMin]}]
set die_middle [expr {[$die yMin] + $height / 2}]
set band_low   [expr {[$core yMin] + round(136.97 * $micron)}]
set band_high  [expr {[$core yMax] - round(136.97 * $micron)}]
set reach      [expr {round(20 * $micron)}]
set top_signal 0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set levels($layer) 1
}

foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "$name has no pin"
        continue
    }
    set box   [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]

    if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "TopMetal1"} {
            fail "supply pin $name on $layer, expected TopMetal1"
        }
        continue
    }
    if {![info exists levels($layer)]} {
        fail "signal pin $name on $layer, above Metal5"
    }

    set west [expr {$x <= [$die xMin] + $reach}]
    set east [expr {$x >= [$die xMax] - $reach}]
    switch -glob -- $name {
        smp_data* - det_data* - det_valid - det_ready {
            if {!$west || $y < $band_low || $y > $band_high} {
                fail "$name at [um $x] [um $y], expected the west edge in the logic band"
            }
        }
        clk_* - rst_* {
            if {!$east || abs($y - $die_middle) > $reach} {
                fail "$name at [um $x] [um $y], expected the east edge at mid-height"
            }
        }
        cfg_* - sts_* - test_mode - scan_* {
            if {!$east || $y < $die_middle} {
                fail "$name at [um $x] [um $y], expected the north half of the east edge"
            }
        }
        default {
            if {!$east || $y > $die_middle} {
                fail "$name at [um $x] [um $y], expected the south half of the east edge"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

proc is_buffer {inst} {
    return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Loads of a net, seen through buffers
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[loads $next]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL" && [reaches_port $next $port]} {
                return 1
            }
        }
    }
    return 0
}

# Driver of a net, seen back through buffers, is the named port
proc from_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [is_buffer $inst]} {
            set previous [[$inst findITerm A] getNet]
            return [expr {$previous ne "NULL" && [from_port $previous $port]}]
        }
    }
    return 0
}

set chained 0
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set next ""
        foreach iterm [loads $net] {
            if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan [$iterm getInst]]} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [info exists seen([$next getName])]} {
            break
        }
        set seen([$next getName]) $chain
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    if {$last eq "" || ![reaches_port $net "scan_out\[$chain\]"]} {
        fail "scan chain $chain does not reach scan_out\[$chain\] ($length flip-flops traced)"
    } elseif {[string match -nocase {*sync*q1*} [$last getName]]} {
        fail "scan chain $chain ends on a synchronizer first stage, [$last getName]"
    }
    lappend lengths $length
    incr chained $length
    puts "scan chain $chain: $length flip-flops"
}

set total 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_scan $inst]} {
        incr total
        if {![info exists seen([$inst getName])]} {
            fail "[$inst getName] is on no scan chain"
        }
        set mode [[$inst findITerm SCE] getNet]
        if {$mode eq "NULL" || ![from_port $mode scan_en]} {
            fail "[$inst getName] SCE is not driven from scan_en"
        }
    } elseif {[string match {sg13g2_df*} $name] || [string match {sg13g2_dl*} $name]} {
        incr plain
    }
}
if {$plain} {
    fail "$plain flip-flops or latches are not scan cells"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 2} {
    fail "scan chains differ by $spread flip-flops ($lengths)"
}
puts "scan: $total flip-flops, $chained on chains"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                fail "[$net getName] has a TopMetal2 shape, which belongs to the top"
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "CHECK-FLOORPLAN FAIL: $failure"
}
if {[llength $failures]} {
    puts "CHECK-FLOORPLAN: [llength $failures] failures on $database"
    exit 1
}
puts "CHECK-FLOORPLAN: pass on $database"
