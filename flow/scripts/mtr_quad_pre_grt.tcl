# ============================================================================
# mtr_quad_pre_grt.tcl
# Routing capacity per layer, port and SRAM antenna diodes
# ============================================================================

# Capacity per layer
#
# Metal2 carries the pin escapes and crowds the detailed router most, so it
# keeps a third of its tracks for the router, Metal3 half. Placement still
# reads the flat 0.3 of fastroute.tcl.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Port antenna diodes
#
# The partition's abstract carries no antenna gate area, so the top's
# router cannot see the gates behind a partition input. A diode beside
# every input pin protects the top's nets into the partition.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]
set inset  [expr {2 * [$block getDbUnitsPerMicron]}]
set placed 0

foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set name [string map {[ _ ] {}} [$bterm getName]]
    set inst [odb::dbInst_create $block $diode "antenna_$name"]
    [$inst findITerm A] connect $net

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - [$diode getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset - [$diode getHeight], [$pin yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr placed
}
utl::info FLW 951 "$placed antenna diodes beside the input pins"

# SRAM antenna diodes
#
# The SRAM's own wire behind an input pin takes up to 41% of the antenna
# limit in the GDS, and check_antennas sees only the LEF's share of it.
# Repair left ratios of 246 to 257 on address pins, so a diode goes beside
# every SRAM input and beside every gate that an SRAM output drives. A net
# gets no more diodes than keep it within the Liberty fanout limit of 8.
set fanout_limit  8
set sram_inputs   0
set sram_loads    0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }

        if {[$iterm isInputSignal]} {
            if {$loads >= $fanout_limit} {
                continue
            }
            set pin [$iterm getBBox]
            if {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax]} {
                set y [expr {[$macro yMin] - [$diode getHeight]}]
            } else {
                set y [$macro yMax]
            }
            set diode_inst [odb::dbInst_create $block $diode "sram_antenna_[incr sram_inputs]"]
            [$diode_inst findITerm A] connect $net
            $diode_inst setLocation [$pin xMin] $y
            $diode_inst setPlacementStatus PLACED
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock] || $loads >= $fanout_limit} {
                    continue
                }
                set diode_inst [odb::dbInst_create $block $diode "sram_load_antenna_[incr sram_loads]"]
                [$diode_inst findITerm A] connect $net
                $diode_inst setLocation {*}[$gate getLocation]
                $diode_inst setPlacementStatus PLACED
                incr loads
            }
        }
    }
}
utl::info FLW 954 "antenna diodes: $sram_inputs at SRAM inputs, $sram_loads at gates driven by SRAMs"

detailed_placement
source $::env(MTR_SCRIPTS)/global_connect.tcl
