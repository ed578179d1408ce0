# ============================================================================
# mtr_quad_pins.tcl
# Partition pin sides and spans
# ============================================================================

# R0 view: the west edge faces the die edge, the east edge faces the spine.
set block  [ord::get_db_block]
set die    [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set height [expr {double([$die dy]) / $micron}]
set middle [expr {$height / 2.0}]

# Logic band between the SRAM rows and their pin keep-outs
set band_low  [expr {136.97 + 40.0}]
set band_high [expr {$height - 136.97 - 40.0}]

proc span {edge low high} {
    return [format "%s:%.2f-%.2f" $edge $low $high]
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Samples and detector data, outer edge, north tracks first
set outer {}
foreach track {0 1 2 3} {
    for {set bit [expr {8 * $track + 7}]} {$bit >= 8 * $track} {incr bit -1} {
        lappend outer "smp_data\[$bit\]"
    }
    for {set bit [expr {16 * $track + 15}]} {$bit >= 16 * $track} {incr bit -1} {
        lappend outer "det_data\[$bit\]"
    }
    if {$track == 1} {
        lappend outer det_valid det_ready
    }
}
set_io_pin_constraint -order -group -pin_names $outer -region [span left $band_low $band_high]

# Clocks and resets at mid-height of the spine edge
set clocks {clk_smp rst_smp_n clk_half rst_half_n clk_qtr rst_qtr_n}
set_io_pin_constraint -order -group -pin_names $clocks \
    -region [span right [expr {$middle - 15.0}] [expr {$middle + 15.0}]]

# Configuration, status and test, spine edge above the clocks
set control [port_names {cfg_* sts_* test_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $control \
    -region [span right [expr {$middle + 30.0}] [expr {$height - 40.0}]]

# Loop, solver and deskew, south end of the spine edge
set centre [port_names {loop_* blk_* off_* dsk_*}]
set_io_pin_constraint -pin_names $centre \
    -region [span right 20.0 [expr {$middle - 30.0}]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 4 -min_distance_in_tracks
