# ============================================================================
# mtr_top_port_buffers.tcl
# Port buffers moved into the edge channels beside their pins
# ============================================================================

# Global placement pulls each port buffer towards the partition pin that it
# serves, which lies behind the partition's own outline. Each buffer is moved
# beside its pin instead, into the rows of the edge channel, and detailed
# placement legalizes it there.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set inset  [expr {4 * [$block getDbUnitsPerMicron]}]
set moved  0

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [$inst isFixed]} {
        continue
    }

    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {max([$die xMin] + $inset, min([$die xMax] - $inset, $x))}]
    set y [expr {max([$die yMin] + $inset, min([$die yMax] - $inset, $y))}]
    $inst setLocation $x $y
    incr moved
}
utl::info FLW 931 "$moved port buffers moved beside their pins"
