# ============================================================================
# mtr_top_pin_align.tcl
# Edge pins level with the partition pins they serve
# ============================================================================

# The pin placer packs the sample and detector pins of a partition in a
# group that lies up to 79 um from the partition's own pins. Every net then
# jogs along the 20 um edge channel, and global routing overflowed there and
# on TopMetal1 over the partitions (run t4). Each west or east pin whose net
# reaches a partition pin, directly or through its port buffer, is moved
# level with that pin, so the route runs straight across the channel.
set block [ord::get_db_block]
set die   [$block getDieArea]
set moved 0

proc partition_pin {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
            foreach other [$inst getITerms] {
                set through [$other getNet]
                if {$other ne $iterm && $through ne "NULL" && [$other isInputSignal] != [$iterm isInputSignal]} {
                    foreach target [$through getITerms] {
                        if {[[[$target getInst] getMaster] isBlock]} {
                            return $target
                        }
                    }
                }
            }
        }
    }
    return NULL
}

# Edge pins by edge and layer, each with the lower edge of its box. A pin
# is never moved within one track pitch of another pin on its edge and
# layer: in run t21 two pins whose nets reach no partition pin kept their
# placed positions, two others were moved onto them, and global routing
# stopped on the shared positions (GRT-0080). The pins to be moved are
# found first and give up their slots, and each move goes to the nearest
# slot above or below, in steps of one pitch, that neither a pin that stays
# nor a pin already moved takes. With steps and
# distances of two pitches, and the slots of pins still to be moved taken,
# run t21b moved 370 of 392 pins off their partition pins' level.
set slots [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set slots [$bterm getName] [list [$box xMin] [[$box getTechLayer] getName] [$box yMin]]
        }
    }
}

proc slot_free {slots name edge layer ymin step} {
    dict for {other slot} $slots {
        if {$other ne $name && [lindex $slot 0] == $edge && [lindex $slot 1] eq $layer
            && abs([lindex $slot 2] - $ymin) < $step} {
            return 0
        }
    }
    return 1
}
set shifted 0

# MTR_PIN_ALIGN_CHECK_ONLY=1 moves nothing and runs the check below alone,
# as on the global-route database of run t21, where it fails.
set check_only [expr {[info exists ::env(MTR_PIN_ALIGN_CHECK_ONLY)] && $::env(MTR_PIN_ALIGN_CHECK_ONLY) == 1}]
set moves {}

foreach bterm [$block getBTerms] {
    if {$check_only} {
        break
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    if {[$box xMin] != [$die xMin] && [$box xMax] != [$die xMax]} {
        continue
    }
    set target [partition_pin $net]
    if {$target eq "NULL"} {
        continue
    }
    lappend moves [list $bterm $box $target]
    dict unset slots [$bterm getName]
}

# The pins that stay, and the moved pins once placed, take their slots.
foreach move $moves {
    lassign $move bterm box target
    set pin [$target getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set micron [$block getDbUnitsPerMicron]
    set layer [$box getTechLayer]
    set step [$layer getPitch]
    set edge [$box xMin]
    set name [$bterm getName]
    set want [expr {$y - [$box getDY] / 2}]
    set offset 0
    for {set k 0} {$k < 200} {incr k} {
        set offset [expr {(($k + 1) / 2) * $step * (($k % 2) ? 1 : -1)}]
        if {[slot_free $slots $name $edge [$layer getName] [expr {$want + $offset}] $step]} {
            break
        }
    }
    if {$k == 200} {
        utl::error FLW 903 "no free slot for $name near [expr {double($y) / $micron}] um"
    }
    if {$offset != 0} {
        incr shifted
    }
    set y [expr {$y + $offset}]
    place_pin -pin_name $name -layer [$layer getName] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -pin_size [list [expr {double([$box getDX]) / $micron}] [expr {double([$box getDY]) / $micron}]] \
        -force_to_die_boundary
    set placed [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    dict set slots $name [list [$placed xMin] [$layer getName] [$placed yMin]]
    incr moved
}
utl::info FLW 984 "$moved edge pins level with their partition pins, $shifted of them moved off a taken slot"

# No two signal pins may share a slot on an edge and layer.
set clash 0
dict for {name slot} $slots {
    if {![slot_free $slots $name {*}$slot 1]} {
        utl::warn FLW 904 "$name shares its position [lindex $slot 2] on [lindex $slot 1] with another pin"
        incr clash
    }
}
if {$clash > 0} {
    utl::error FLW 905 "$clash edge pins share a position"
}
