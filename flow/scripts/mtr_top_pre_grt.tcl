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
# after 20 rounds (run t4). The top keeps a lighter reserve. With the
# deskew control's vote, 2,000 edges in the spine stayed over by about one
# vertical track at a Metal2 reserve of 0.4, and 300 at 0.3 (run t15), so
# Metal2 keeps 0.25.
set_global_routing_layer_adjustment Metal2 0.25
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1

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

proc place_diode {net x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set inst [odb::dbInst_create $block $master "partition_antenna_[incr ::mtr_diodes]"]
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

detailed_placement
source $::env(MTR_SCRIPTS)/global_connect.tcl
