# ============================================================================
# mtr_top_abstract.tcl
# LEF abstract and pin map of the routed top
# ============================================================================

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set width  [expr {[$die xMax] / $micron}]
set height [expr {[$die yMax] / $micron}]

# Every layer that the top occupies is blocked whole, as in the partition's
# abstract. The supply straps on TopMetal2 stay pins under that blockage.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# ----------------------------------------------------------------------------
# Pin map of the database
# ----------------------------------------------------------------------------

# Die edges that a shape in microns touches
proc edges_of {x1 y1 x2 y2} {
    global width height
    set edges {}
    if {$y2 >= $height - 0.001} { lappend edges north }
    if {$y1 <= 0.001}           { lappend edges south }
    if {$x1 <= 0.001}           { lappend edges west }
    if {$x2 >= $width - 0.001}  { lappend edges east }
    return $edges
}

set database_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
        }
    }
    dict set database_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] $shapes]
}

set report [open $::env(HANDOFF_PINS) w]
puts $report [format "Die %.2f x %.2f um" $width $height]

# Signal pins by edge
set by_edge {}
set ports {}
dict for {name pin} $database_pins {
    lassign $pin type direction shapes
    if {$type in {POWER GROUND}} continue
    set edges {}
    set layers {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        foreach edge [edges_of $x1 $y1 $x2 $y2] {
            if {$edge ni $edges} { lappend edges $edge }
        }
        if {$layer ni $layers} { lappend layers $layer }
    }
    if {[llength $edges] != 1} {
        utl::error FLW 981 "pin $name touches the die edges '$edges'"
    }
    set edge [lindex $edges 0]
    dict incr by_edge $edge
    lassign [lindex $shapes 0] layer x1 y1 x2 y2
    set position [expr {$edge in {north south} ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
    set port [regsub {\[\d+\]$} $name {}]
    if {![dict exists $ports $port]} {
        dict set ports $port [list $direction 0 $edge $position $position $layers]
    }
    lassign [dict get $ports $port] port_direction bits port_edge low high port_layers
    if {$edge ne $port_edge} {
        utl::error FLW 982 "port $port has pins on $port_edge and $edge"
    }
    foreach layer $layers {
        if {$layer ni $port_layers} { lappend port_layers $layer }
    }
    dict set ports $port [list $port_direction [incr bits] $edge \
        [expr {min($low, $position)}] [expr {max($high, $position)}] [lsort $port_layers]]
}

puts $report "\nSignal pins by edge"
puts $report [format "%-8s %6s" Edge Pins]
set total 0
foreach edge {north south west east} {
    set count [expr {[dict exists $by_edge $edge] ? [dict get $by_edge $edge] : 0}]
    puts $report [format "%-8s %6d" $edge $count]
    incr total $count
}
puts $report [format "%-8s %6d" total $total]

puts $report "\nPorts"
puts $report [format "%-14s %-7s %5s %-6s %9s %9s  %s" Port Dir Bits Edge "From um" "To um" Layers]
foreach port [lsort [dict keys $ports]] {
    lassign [dict get $ports $port] direction bits edge low high layers
    puts $report [format "%-14s %-7s %5d %-6s %9.2f %9.2f  %s" $port [string tolower $direction] \
        $bits $edge $low $high [join $layers ,]]
}

# Supply pins on TopMetal2, counted at each edge
puts $report "\nSupply pins"
puts $report [format "%-6s %-7s %8s %8s %8s %8s" Net Use Shapes West East Straps]
set supply {}
foreach net {VDD VSS} {
    if {![dict exists $database_pins $net]} {
        utl::error FLW 983 "the database has no supply pin $net"
    }
    lassign [dict get $database_pins $net] type direction shapes
    set west 0
    set east 0
    set straps 0
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {$layer ne "TopMetal2"} {
            utl::error FLW 984 "supply pin $net has a shape on $layer"
        }
        set edges [edges_of $x1 $y1 $x2 $y2]
        if {"west" in $edges} { incr west }
        if {"east" in $edges} { incr east }
        if {"west" in $edges && "east" in $edges} { incr straps }
    }
    dict set supply $net [list $west $east]
    puts $report [format "%-6s %-7s %8d %8d %8d %8d" $net [string tolower $type] [llength $shapes] $west $east $straps]
    if {$straps == 0} {
        utl::error FLW 985 "supply pin $net has no strap from the west to the east edge"
    }
}

# Write-bus stage flip-flops
puts $report "\nWrite-bus stages"
puts $report [format "%-7s %6s %9s %9s %9s %9s" Stage Flops "West um" "South um" "East um" "North um"]
# The database keeps the bus index escaped, as in stage1_q\[5\].
foreach {stage pattern} {1 {u_wbus_pipe.stage1_q\\\[\d+\\\]\$_DFF} 2 {u_wbus_pipe.wbus_out\\\[\d+\\\]\$_DFF}} {
    set count 0
    set box {}
    foreach inst [$block getInsts] {
        if {![regexp "^$pattern" [$inst getName]]} continue
        incr count
        set bbox [$inst getBBox]
        set corners [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$box eq ""} { set box $corners }
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                      [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
    }
    if {$count == 0} {
        utl::error FLW 988 "no flip-flop of write-bus stage $stage found"
    }
    puts $report [format "%-7s %6d %9.2f %9.2f %9.2f %9.2f" $stage $count \
        {*}[lmap value $box {expr {$value / $micron}}]]
}

# ----------------------------------------------------------------------------
# LEF against the database
# ----------------------------------------------------------------------------

# HANDOFF_LEF_CHECKED names another LEF to be checked in place of the one
# written above.
set checked $::env(HANDOFF_LEF)
if {[info exists ::env(HANDOFF_LEF_CHECKED)] && $::env(HANDOFF_LEF_CHECKED) ne ""} {
    set checked $::env(HANDOFF_LEF_CHECKED)
}
set file [open $checked]
set lef_pins {}
set pin ""
set section ""
while {[gets $file line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE  { set lef_size [list [lindex $words 1] [lindex $words 3]] }
        PIN   { set pin [lindex $words 1]; set section pin; dict set lef_pins $pin {use "" shapes {}} }
        OBS   { set section obs }
        USE   { if {$section eq "pin"} { dict set lef_pins $pin use [string trimright [lindex $words 1] ";"] } }
        LAYER { set layer [lindex $words 1] }
        RECT  {
            if {$section eq "pin"} {
                dict with lef_pins $pin { lappend shapes [list $layer {*}[lrange $words 1 4]] }
            }
        }
        END   { if {[lindex $words 1] eq $pin} { set section "" } }
    }
}
close $file

set failures {}
if {![info exists lef_size] || abs([lindex $lef_size 0] - $width) > 0.001 || abs([lindex $lef_size 1] - $height) > 0.001} {
    lappend failures "LEF size differs from the die"
}
foreach name [dict keys $database_pins] {
    if {![dict exists $lef_pins $name]} { lappend failures "pin $name missing from the LEF" }
}
dict for {name pin} $lef_pins {
    if {![dict exists $database_pins $name]} {
        lappend failures "LEF pin $name not in the database"
        continue
    }
    lassign [dict get $database_pins $name] type direction shapes
    set database_edges {}
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        lappend database_edges {*}[edges_of $x1 $y1 $x2 $y2]
    }
    set lef_edges {}
    set lef_west 0
    set lef_east 0
    foreach shape [dict get $pin shapes] {
        lassign $shape layer x1 y1 x2 y2
        set edges [edges_of $x1 $y1 $x2 $y2]
        lappend lef_edges {*}$edges
        if {$layer eq "TopMetal2" && "west" in $edges} { incr lef_west }
        if {$layer eq "TopMetal2" && "east" in $edges} { incr lef_east }
    }
    if {[lsort -unique $lef_edges] ne [lsort -unique $database_edges]} {
        lappend failures "pin $name on '[lsort -unique $lef_edges]' in the LEF, '[lsort -unique $database_edges]' in the database"
    }
    if {$type in {POWER GROUND}} {
        if {[dict get $pin use] ne $type} {
            lappend failures "supply pin $name has USE '[dict get $pin use]' in the LEF"
        }
        if {[list $lef_west $lef_east] ne [dict get $supply $name]} {
            lappend failures "supply pin $name has $lef_west west and $lef_east east TopMetal2 shapes in the LEF, [dict get $supply $name] in the database"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts $report "LEF CHECK FAIL: $failure"
    }
    close $report
    utl::error FLW 986 "LEF CHECK FAIL: $checked, [llength $failures] findings, first: [lindex $failures 0]"
}
puts $report "\nLEF CHECK: $checked has every pin of the database on its edge, and VDD and VSS as TopMetal2 pins at the west and east edges"
close $report
utl::info FLW 987 "LEF CHECK: [dict size $lef_pins] pins match the database"
