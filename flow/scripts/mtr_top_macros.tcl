# ============================================================================
# mtr_top_macros.tcl
# Partitions two by two around the spine
# ============================================================================

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

# Edge channels of 20.16 um (west, east) and 22.68 um (north, south), which
# keep whole rows for the port buffers
set edge_x [expr {round(20.16 * $micron)}]
set edge_y [expr {round(22.68 * $micron)}]

set master [[$block findInst u_quad0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

set west  [expr {[$die xMin] + $edge_x}]
set east  [expr {[$die xMax] - $edge_x - $width}]
set south [expr {[$die yMin] + $edge_y}]
set north [expr {[$die yMax] - $edge_y - $height}]

foreach {name x y orient} [list \
        u_quad0 $west $north R0 \
        u_quad1 $west $south MX \
        u_quad2 $east $north MY \
        u_quad3 $east $south R180] {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    utl::info FLW 921 "$name at [expr {$x / double($micron)}] [expr {$y / double($micron)}] $orient"
}
