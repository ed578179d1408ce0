# ============================================================================
# mtr_quad_pre_grt.tcl
# Routing capacity per layer and port antenna diodes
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

detailed_placement
source $::env(MTR_SCRIPTS)/global_connect.tcl
