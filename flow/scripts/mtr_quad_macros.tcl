# ============================================================================
# mtr_quad_macros.tcl
# SRAM rows along the north and south core edges
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(MTR_SRAM)} {
        lappend srams [list [$inst getName] $inst]
    }
}
if {[llength $srams] != 4} {
    utl::error FLW 901 "expected 4 instances of $::env(MTR_SRAM), found [llength $srams]"
}

# Track order by instance name
set srams [lsort -dictionary -index 0 $srams]

# The pins are on the macro's south edge. The north row stays R0 and the
# south row is mirrored (MX), so that both face the logic band.
set master [[lindex $srams 0 1] getMaster]
set width  [$master getWidth]
set height [$master getHeight]
set gap    [expr {round(20.0 * [$block getDbUnitsPerMicron] / $grid) * $grid}]

set west  [$core xMin]
set north [expr {[$core yMax] - $height}]
set south [$core yMin]

foreach {index x y orient} [list \
        0 $west                         $north R0 \
        1 [expr {$west + $width + $gap}] $north R0 \
        2 $west                         $south MX \
        3 [expr {$west + $width + $gap}] $south MX] {
    set inst [lindex $srams $index 1]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 902 "[$inst getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient"
}
