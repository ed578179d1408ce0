# ============================================================================
# global_connect.tcl
# Supplies of added cells and of kept cells
# ============================================================================

# Repair and the tree add buffers without supply connections, and
# global_connect skips every dont_touch instance (ODB-0383). The kept clock
# cells are released for the connection and kept again.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
    }
}

global_connect

foreach inst $kept {
    $inst setDoNotTouch 1
}
