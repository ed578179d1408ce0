# ============================================================================
# mtr_top_pins.tcl
# Top pin sides, beside the partitions they serve
# ============================================================================

set block   [ord::get_db_block]
set micron  [expr {double([$block getDbUnitsPerMicron])}]
set die     [$block getDieArea]
set width   [expr {[$die dx] / $micron}]
set height  [expr {[$die dy] / $micron}]
set quad    [[ord::get_db] findMaster mtr_quad]
set quad_x  [expr {[$quad getWidth] / $micron}]
set quad_y  [expr {[$quad getHeight] / $micron}]

# Outline as placed by mtr_top_macros.tcl
set edge_x      20.16
set edge_y      22.68
set band        176.97
set spine_west  [expr {$edge_x + $quad_x}]
set spine_east  [expr {$width - $edge_x - $quad_x}]
set south_quad  $edge_y
set north_quad  [expr {$height - $edge_y - $quad_y}]

proc span {edge low high} {
    return [format "%s:%.2f-%.2f" $edge $low $high]
}

proc bits {name high low} {
    set names {}
    for {set bit $high} {$bit >= $low} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Samples and detector ports of one partition, in its logic band
proc detector_pins {side partition} {
    set names {}
    foreach track {3 2 1 0} {
        set global [expr {4 * $partition + $track}]
        set lane [expr {$global % 8}]
        lappend names {*}[bits "smp_${side}_data" [expr {8 * $lane + 7}] [expr {8 * $lane}]]
        set local [expr {$partition % 2}]
        lappend names {*}[bits "det_${side}_data" [expr {64 * $local + 16 * $track + 15}] [expr {64 * $local + 16 * $track}]]
    }
    set local [expr {$partition % 2}]
    lappend names "det_${side}_valid\[$local\]" "det_${side}_ready\[$local\]"
    return $names
}

foreach {side edge} {w left e right} {
    set first [expr {$side eq "w" ? 0 : 2}]
    set_io_pin_constraint -order -group -pin_names [detector_pins $side $first] \
        -region [span $edge [expr {$north_quad + $band}] [expr {$north_quad + $quad_y - $band}]]
    set_io_pin_constraint -order -group -pin_names [detector_pins $side [expr {$first + 1}]] \
        -region [span $edge [expr {$south_quad + $band}] [expr {$south_quad + $quad_y - $band}]]
    set_io_pin_constraint -pin_names "det_${side}_clk" \
        -region [span $edge [expr {$north_quad - 20.0}] $north_quad]
}

# North: clocks, resets and write-bus input within the spine's span
set north [concat [bits wbus_in 145 73] {clk_smp clk_bus rst_n bus_rst_n} [bits wbus_in 72 0]]
set_io_pin_constraint -order -group -pin_names $north \
    -region [span top [expr {$spine_west + 5.0}] [expr {$spine_east - 5.0}]]

set register [concat {reg_req reg_write reg_ack} [bits reg_addr 7 0] [bits reg_wdata 15 0] [bits reg_rdata 15 0]]
set_io_pin_constraint -pin_names $register \
    -region [span top [expr {$spine_west - 250.0}] [expr {$spine_west - 10.0}]]

set test [concat {test_mode scan_en} [bits scan_in 19 0] [bits scan_out 19 0]]
set_io_pin_constraint -pin_names $test \
    -region [span top [expr {$spine_east + 10.0}] [expr {$spine_east + 250.0}]]

# South: write-bus output within the spine's span, servo port beside it
set_io_pin_constraint -order -group -pin_names [bits wbus_out 145 0] \
    -region [span bottom [expr {$spine_west + 5.0}] [expr {$spine_east - 5.0}]]

set servo [concat {srv_clk srv_update srv_loop_lock} [bits srv_offset 15 0] [bits srv_slope 15 0] [bits srv_lock 15 0]]
set_io_pin_constraint -pin_names $servo \
    -region [span bottom [expr {$spine_east + 10.0}] [expr {$spine_east + 200.0}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 3 -min_distance_in_tracks
