# ============================================================================
# mtr_top_channel_blockages.tcl
# Channels outside the spine closed to global placement
# ============================================================================

# The rows of the edge channels and of the channel between the two
# partitions of a column hold the port buffers and the forwarded clocks'
# buffers, which are placed after global placement. The spine's logic
# belongs in the spine: left free, global placement spreads it into these
# channels once the spine fills, and nets then cross the partitions, where
# no horizontal track is free. Hard placement blockages close the channels
# outside the spine's span while global placement runs, and
# mtr_top_post_gpl.tcl removes them before any cell is placed there.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set master [[$block findInst u_quad0] getMaster]
set qw     [$master getWidth]
set qh     [$master getHeight]
set west_q [[[$block findInst u_quad0] getBBox] xMin]
set east_q [[[$block findInst u_quad2] getBBox] xMin]
set south_q [[[$block findInst u_quad1] getBBox] yMin]
set north_q [[[$block findInst u_quad0] getBBox] yMin]

set spine_x0 [expr {$west_q + $qw}]
set spine_x1 $east_q
set mid_y0   [expr {$south_q + $qh}]
set mid_y1   $north_q

set boxes [list \
    [list [$die xMin] [$die yMin] $west_q [$die yMax]] \
    [list [expr {$east_q + $qw}] [$die yMin] [$die xMax] [$die yMax]] \
    [list $west_q [$die yMin] $spine_x0 $south_q] \
    [list $spine_x1 [$die yMin] [expr {$east_q + $qw}] $south_q] \
    [list $west_q [expr {$north_q + $qh}] $spine_x0 [$die yMax]] \
    [list $spine_x1 [expr {$north_q + $qh}] [expr {$east_q + $qw}] [$die yMax]] \
    [list $west_q $mid_y0 $spine_x0 $mid_y1] \
    [list $spine_x1 $mid_y0 [expr {$east_q + $qw}] $mid_y1]]

foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 > $x0 && $y1 > $y0} {
        odb::dbBlockage_create $block $x0 $y0 $x1 $y1
    }
}
utl::info FLW 941 "[llength [$block getBlockages]] channel blockages for global placement"
