# ============================================================================
# scan_stitch.tcl
# Four scan chains stitched by placed location
# ============================================================================

set block  [ord::get_db_block]
set chains 4
set band   [expr {20 * [$block getDbUnitsPerMicron]}]

# Scan flip-flops in serpentine order, 20 um bands from south to north
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
set total [llength $flops]
if {$total < $chains} {
    utl::error FLW 911 "only $total scan flip-flops found"
}

proc net_of {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

set enable [[$block findBTerm scan_en] getNet]
set buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core   [$block getCoreArea]

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set order [lrange $flops $first $last]

    # A chain must not end on a synchronizer's first stage, whose scan path
    # would then cross clocks at the output.
    set end [lindex $order end 2]
    if {[string match -nocase {*sync*q1*} $end]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Scan input: a buffer beside the pin, because the flow buffered the
    # ports before the chains existed
    set port [$block findBTerm "scan_in\[$chain\]"]
    set input [$port getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in\[$chain\]"]
        $port connect $input
    }
    set receiver [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$receiver findITerm A] connect $input
    [$receiver findITerm X] connect $previous
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer getWidth], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$buffer getHeight], [$pin yMin]))}]
    $receiver setLocation $x $y
    $receiver setPlacementStatus PLACED

    foreach entry $order {
        set inst [lindex $entry 3]
        set data [$inst findITerm SCD]
        set mode [$inst findITerm SCE]
        $data disconnect
        $data connect $previous
        $mode disconnect
        $mode connect $enable
        set previous [net_of $block [$inst findITerm Q] "scan_q_[$inst getId]"]
    }

    # Scan output: drop the tie cell that held the port low, drive it from
    # the last flip-flop through a buffer
    set port [$block findBTerm "scan_out\[$chain\]"]
    set output [$port getNet]
    foreach iterm [$output getITerms] {
        set tie [$iterm getInst]
        if {[string match {sg13g2_tie*} [[$tie getMaster] getName]]} {
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $previous
    [$driver findITerm X] connect $output
    lassign [[lindex $order end 3] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED

    utl::info FLW 912 [format "scan chain %d: %d flip-flops, %s to %s" $chain [llength $order] \
        [lindex $order 0 2] [lindex $order end 2]]
}

# Supplies of the new buffers
global_connect
