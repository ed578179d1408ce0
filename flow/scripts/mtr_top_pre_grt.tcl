# ============================================================================
# mtr_top_pre_grt.tcl
# Routing capacity per layer and antenna diodes at the partitions
# ============================================================================

# ----------------------------------------------------------------------------
# Capacity per layer
# ----------------------------------------------------------------------------

# The spine and the edge channels hold all of the top's routing, and with
# the partition's reserve (0.65 on Metal2, 0.5 on Metal3, 0.15 above) global
# routing spilled onto TopMetal1 over the partitions and had not converged
# after 20 rounds (run t4). An adjustment takes whole tracks off each
# 7.2 um edge, which holds 15 Metal2, 15 Metal4 and 3 TopMetal1 tracks
# upright. With the deskew control's vote the spine needs 28 or more of
# them: t15's placement routed in three rounds with 27 (Metal2 at 0.4 and
# no reserve above Metal3) and slowly with 26 (run t15g). t16's placement
# kept 208 overflowing edges with 27, in the spine beside the north
# partitions' dsk pins, and 21 with 28 (Metal2 at 0.3), and each incremental
# route after its repair then ran for over half an hour. Metal2 at 0.25
# leaves 11 of its tracks, 29 in all, with the layers above Metal3 kept
# whole.
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.3
set_global_routing_layer_adjustment Metal4    0
set_global_routing_layer_adjustment Metal5    0
set_global_routing_layer_adjustment TopMetal1 0

# Clock nets start on Metal3. Run t16 routed the clk_smp trunk's last net,
# with its double rule, 200 um down Metal2 over the spine's logic, and
# detailed routing was left with shorts and spacing misses to the pins
# under it, then held for over an hour on that area.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Run t5 ended with eight tracks of overflow in the column of cells at the
# die centre, where every clock trunk ran, and the incremental route after
# repair did not end on it. The trunks now have columns of their own, and
# the flow's repair and incremental routes run as they stand. Any overflow
# left is for the detailed router.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# ----------------------------------------------------------------------------
# Setup repair only
# ----------------------------------------------------------------------------

# The stage's repair after global routing takes setup alone, for the reason
# given where the tree is repaired (mtr_top_post_cts.tcl).
if {[info commands ::orfs_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::orfs_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::orfs_repair_timing_helper -setup {*}$args
    }
}

# ----------------------------------------------------------------------------
# Antenna diodes at the partition edges
# ----------------------------------------------------------------------------

# The partition's abstract carries no antenna values, so the router cannot
# see the gates behind a partition input, nor protect a gate that a
# partition output drives. A diode goes beside each partition input pin and
# beside each gate on a partition output net.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set core   [$block getCoreArea]
set inset  [expr {2 * [$block getDbUnitsPerMicron]}]
set ::mtr_diodes 0

proc place_diode {net x y {prefix partition_antenna}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set inst [odb::dbInst_create $block $master "${prefix}_[incr ::mtr_diodes]"]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set inputs 0
set loads 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - [$diode getWidth], [$box xMin]))}]
            set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset - [$diode getHeight], [$box yMin]))}]
            place_diode $net $x $y
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                    continue
                }
                place_diode $net {*}[$gate getLocation]
                incr loads
            }
        }
    }
}
utl::info FLW 996 "antenna diodes: $inputs at partition inputs, $loads at gates driven by partitions"

# ----------------------------------------------------------------------------
# Antenna diodes at far gates
# ----------------------------------------------------------------------------

# The long north-south nets of the spine reach their far gates on Metal4 or
# Metal5, joined to the driver only through a layer above. Global route
# passes them, and the check after detailed routing fails them (127 nets in
# run t15, 131 of their 146 pins more than 400 um from the driver). A diode
# therefore goes beside the gates more than 400 um from their driver, the
# farthest first. Repair counts a diode as a load, so a net gets no more
# diodes than keep it within the Liberty fanout limit of 8, to avoid
# buffering it again. Clock pins are left alone.
set far_limit    [expr {400 * [$block getDbUnitsPerMicron]}]
set fanout_limit 8
set far_loads    0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads 0
    set far {}
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        incr loads
        set gate [$load getInst]
        if {[[$load getMTerm] getSigType] eq "CLOCK" || [[$gate getMaster] isBlock]
            || [[$gate getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
        }
        lassign [$load getAvgXY] found x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $far_limit} {
            lappend far [list $distance $gate]
        }
    }
    set far [lsort -decreasing -integer -index 0 $far]
    foreach entry [lrange $far 0 [expr {$fanout_limit - $loads - 1}]] {
        place_diode $net {*}[[lindex $entry 1] getLocation] far_antenna
        incr far_loads
    }
}
utl::info FLW 995 "antenna diodes: $far_loads at gates over 400 um from their drivers"

detailed_placement
source $::env(MTR_SCRIPTS)/global_connect.tcl
