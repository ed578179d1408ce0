# ============================================================================
# check_channels.tcl
# Plain channel widths around the partitions of the top
# ============================================================================

# Run in openroad. CHANNEL_ODB names another database.
set root     [file normalize [file join [file dirname [info script]] ..]]
set database $root/build/flow/mtr_top/results/ihp-sg13g2/mtr_top/eco/6_final.odb
if {[info exists ::env(CHANNEL_ODB)] && $::env(CHANNEL_ODB) ne ""} {
    set database $::env(CHANNEL_ODB)
}
set limit 25.0

if {![file readable $database]} {
    puts "CHANNELS FAIL: cannot read $database"
    exit 1
}
read_db $database
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die    [$block getDieArea]
set failures {}

# ----------------------------------------------------------------------------
# Partitions and columns
# ----------------------------------------------------------------------------

# {name xmin ymin xmax ymax} in um for every placed mtr_quad
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mtr_quad"} {
        continue
    }
    if {![$inst isPlaced]} {
        lappend failures "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
if {[llength $partitions] != 4} {
    lappend failures "[llength $partitions] placed partitions found, not 4"
}

# Partitions whose spans in x overlap form a column.
set columns {}
foreach partition [lsort -real -index 1 $partitions] {
    set last [lindex $columns end]
    if {[llength $last] && [lindex $partition 1] < [tcl::mathfunc::max {*}[lmap member $last {lindex $member 3}]]} {
        lset columns end [concat $last [list $partition]]
    } else {
        lappend columns [list $partition]
    }
}

set die_west  [expr {[$die xMin] / $micron}]
set die_east  [expr {[$die xMax] / $micron}]
set die_south [expr {[$die yMin] / $micron}]
set die_north [expr {[$die yMax] / $micron}]

# ----------------------------------------------------------------------------
# Channel widths
# ----------------------------------------------------------------------------

# {label width} for every plain channel
set channels {}
foreach column $columns {
    set column [lsort -real -index 2 $column]
    set names [join [lmap member $column {lindex $member 0}] /]
    if {[llength $column] != 2} {
        lappend failures "column $names holds [llength $column] partitions, not 2"
        continue
    }
    lassign $column south north
    lappend channels [list "between $names" [expr {[lindex $north 2] - [lindex $south 4]}]]
    lappend channels [list "south edge, [lindex $south 0]" [expr {[lindex $south 2] - $die_south}]]
    lappend channels [list "north edge, [lindex $north 0]" [expr {$die_north - [lindex $north 4]}]]
}
if {[llength $columns] == 2} {
    foreach member [lindex $columns 0] {
        lappend channels [list "west edge, [lindex $member 0]" [expr {[lindex $member 1] - $die_west}]]
    }
    foreach member [lindex $columns 1] {
        lappend channels [list "east edge, [lindex $member 0]" [expr {$die_east - [lindex $member 3]}]]
    }
} else {
    lappend failures "[llength $columns] partition columns found, not 2"
}

foreach channel $channels {
    lassign $channel name width
    puts [format "CHANNELS: %-28s %8.2f um" $name $width]
    if {$width > $limit} {
        lappend failures [format "%s is %.2f um wide, over %.1f um" $name $width $limit]
    }
    if {$width < 0} {
        lappend failures [format "%s overlaps by %.2f um" $name [expr {-$width}]]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "CHANNELS FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CHANNELS: pass on $database"
exit 0
