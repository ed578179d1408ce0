# ============================================================================
# mtr_top_eco.tcl
# Timing and electrical ECO on the routed top
# ============================================================================

# Reads a routed database with sign-off's extracted parasitics of one
# corner, repairs what they show and routes the touched nets again. The
# result is 6_1_fill of another variant, from which the flow's final report
# and GDS steps make 6_final.
#
# One corner is loaded a session. With both loaded, the divided clocks took
# the slow corner's latency up to the divider at the fast corner too, and
# hold read -0.93 ns where sign-off found -0.06 ns (run t5). A slow session
# therefore repairs slew, capacitance and setup, a second slow session
# trims the padding of late spine taps and sizes for setup on the
# extraction, and a fast session after them repairs hold.
source $::env(SCRIPTS_DIR)/load.tcl

set corner  $::env(MTR_ECO_CORNER)
set from    $::env(MTR_ECO_FROM)
set spef    $::env(MTR_ECO_SPEF)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $from/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The flow's constraints are read afresh, without the hold exceptions that
# the tree step adds for the multi-corner sessions of the flow.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
read_spef -corner $corner [glob $spef/${corner}_*.spef]

proc eco_report {label} {
    puts "$label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "before the ECO ($corner)"

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

# Placement and pins of every net, so that the nets whose pins change or
# move can be found after the edits
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,],[$inst getOrient]"
    }
    return [lsort $pins]
}

set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set before [$net getName] [net_signature $net]
}

# Only new and resized cells may move in legalization.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Layers and capacity of the flow's global route (mtr_top_pre_grt.tcl),
# because the trunk nets below are routed again. With the platform's 0.3 on
# every layer and the clocks from Metal3 up, the incremental route of run
# t17 ended with congestion (GRT-0116).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock Metal3-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2    0.25
set_global_routing_layer_adjustment Metal3    0.3
set_global_routing_layer_adjustment Metal4    0
set_global_routing_layer_adjustment Metal5    0
set_global_routing_layer_adjustment TopMetal1 0
global_route -start_incremental

# ----------------------------------------------------------------------------
# Spine tap padding on the extraction
# ----------------------------------------------------------------------------

# The tree step pads each spine tap to the partition latency on placement
# estimates. On the extraction of run t9d the 133 registers of
# clk_half_tap_1, under the deepest leaf tree of the spine (seven buffers
# from the tap), arrived at 4.19 ns on the mean against 4.03 to 4.12 ns for
# the other clk_half taps and 3.88 ns for clk_smp_tap_1 at the slow corner,
# and the velocity loop's step registers on that tap launched into clk_smp
# at -0.128 ns. Neither sizing nor buffering recovers that on the path: on
# the base layout of run t9d, with the pin swaps left out so that the
# estimate keeps every net's route, the repair stopped at -0.115 ns on its
# own estimate. In the sizing round, on the extraction and after the
# sizing, a tap whose launched paths still miss MTR_ECO_TAP_MARGIN therefore
# gives back padding: one pad cell at a time is swapped to another cell of
# the padding list, the smallest swap that brings the launched slack to the
# margin, or else the one that most improves the worse of the launched and
# captured slacks, while the captured slack stays above MTR_ECO_TAP_FLOOR.
# A swap keeps every net and its extracted parasitics. Hold that the earlier
# clock costs is left to the fast round.
proc tap_registers {tap} {
    set found {}
    set nets {}
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                lappend found [sta::find_instance [$inst getName]]
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
    }
    return $found
}

# Worst setup slack of the paths that a tap's registers launch (at their
# outputs) and capture (at their other inputs). Pin slacks come from the
# timer's full search; path queries with -from and -to ran a filtered
# search each, which took over half an hour in the ECO session.
proc tap_slacks {registers} {
    set launched 1e9
    set captured 1e9
    foreach pin [get_pins -of_objects $registers] {
        if {[get_property $pin is_register_clock]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {[get_property $pin direction] eq "output"} {
            set launched [expr {min($launched, $slack)}]
        } else {
            set captured [expr {min($captured, $slack)}]
        }
    }
    return [list $launched $captured]
}


# The repair reads the global-route estimate, because on the extracted nets
# alone it fell back to wire-load models (EST-0027) and its buffers took
# setup to -0.29 ns (run t6). The estimate lies below the extraction on
# long nets, so this round runs with a capacitance margin of 40 %.
# The buffers of that round drive nets that had only a placement estimate,
# and some route long: a sg13g2_buf_1 on 354 fF took setup to -0.20 ns in
# sign-off (run t7). A second slow round therefore repairs setup on the
# extraction by sizing alone, which keeps every net and its parasitics. Its
# margin is wider, because a resized cell moves and its nets are routed
# again: at 0.05 ns it stopped at +0.036 ns and sign-off then read -0.016 ns.
# Neither round swaps pins. A swap moves a load to another pin of its gate,
# and the net is then estimated anew without its route: on the base layout
# of run t9d the step[1] net of the velocity loop read 154 fF after a swap
# for 223 fF on its global route and 279 fF extracted, and both rounds of
# run t9d closed on that gain (+0.05 and +0.21 ns) where sign-off read
# -0.128 ns. The first round's slew margin is 40 %: extracted long nets
# carry a median 1.27 times, and one in ten 1.49 times, the global-route
# estimate's wire capacitance on that layout, and an o21ai_1 net of 116 fF
# on the estimate extracted at 165 fF and a 2.71 ns slew (limit 2.51 ns).
# ----------------------------------------------------------------------------
# Partition pin lead
# ----------------------------------------------------------------------------

# The partition is signed off with its clocks arriving together at its
# pins, and its shortest scan hops from clk_smp into clk_qtr and clk_half
# registers hold by +0.033 ns there. On the extraction of run t9e clk_smp
# reached the partition pins 0.02 to 0.05 ns before clk_half and clk_qtr at
# the fast corner and about 0.1 ns before them at slow, and flat timing,
# which also derates the top's separate trunks of the three clocks, missed
# hold by up to 0.058 ns on those hops (blk_len_q[9] and mark_pos[0] on
# their scan inputs) at both corners, while the hops the other way held by
# 0.137 ns or more at fast and 0.3 ns or more at slow. A hold margin inside
# the partition did not answer it (run q15). In the fast round, on the
# extraction and before the hold repair, the pad ahead of each side's
# clk_smp trunk to the partition pins is therefore swapped to the cell of
# the padding list that gives clk_smp the smallest lead of at least
# MTR_ECO_PIN_LEAD over the later of clk_half and clk_qtr at that side's
# pins, and at most MTR_ECO_PIN_LEAD_MAX. On the t9e databases that is
# sg13g2_dlygate4sd2_1 for sg13g2_buf_2 on both sides, about +0.09 ns at
# fast and +0.19 ns at slow.
proc side_pin_mean {root side} {
    set net [[ord::get_db_block] findNet "clk_${root}_${side}_pins"]
    if {$net eq "NULL"} {
        utl::error FLW 966 "no net clk_${root}_${side}_pins"
    }
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count != 2} {
        utl::error FLW 966 "clk_${root}_${side}_pins reaches $count partition pins, not 2"
    }
    return [expr {$sum / $count}]
}

proc side_lead {side} {
    return [expr {[side_pin_mean smp $side] - max([side_pin_mean half $side], [side_pin_mean qtr $side])}]
}

if {$corner eq "fast"} {
    set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_buf_1}
    set lead_min $::env(MTR_ECO_PIN_LEAD)
    set lead_max $::env(MTR_ECO_PIN_LEAD_MAX)
    foreach side {north south} {
        set side_pads {}
        foreach inst [$block getInsts] {
            if {[regexp "^clk_smp_${side}_buffer_1_pad_\[0-9\]+\$" [$inst getName]]} {
                lappend side_pads $inst
            }
        }
        set lead [side_lead $side]
        utl::info FLW 967 [format "clk_smp %s pins lead clk_half and clk_qtr by %.3f ns, %d pads" \
            $side $lead [llength $side_pads]]
        if {$lead >= $lead_min} {
            continue
        }
        set best ""
        set best_lead ""
        foreach pad $side_pads {
            set was [[$pad getMaster] getName]
            foreach cell $pad_cells {
                if {$cell eq $was} {
                    continue
                }
                $pad swapMaster [[ord::get_db] findMaster $cell]
                set trial [side_lead $side]
                $pad swapMaster [[ord::get_db] findMaster $was]
                if {$trial >= $lead_min && $trial <= $lead_max && ($best_lead eq "" || $trial < $best_lead)} {
                    set best [list $pad $cell]
                    set best_lead $trial
                }
            }
        }
        if {$best eq ""} {
            utl::warn FLW 968 "clk_smp $side pins: no pad swap gives a lead within $lead_min to $lead_max ns"
            continue
        }
        lassign $best pad cell
        set was [[$pad getMaster] getName]
        $pad swapMaster [[ord::get_db] findMaster $cell]
        utl::info FLW 969 [format "clk_smp %s pins: %s %s -> %s, lead %.3f ns" \
            $side [$pad getName] $was $cell [side_lead $side]]
    }
}

if {$corner eq "slow" && [env_var_equals MTR_ECO_SIZING 1]} {
    repair_timing -setup -setup_margin $::env(MTR_ECO_SIZING_MARGIN) -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -verbose
} elseif {$corner eq "slow"} {
    estimate_parasitics -global_routing
    repair_design_helper
    repair_timing -setup -setup_margin $::env(MTR_ECO_SETUP_MARGIN) -skip_pin_swap -verbose
} else {
    repair_timing -hold -hold_margin $::env(MTR_ECO_HOLD_MARGIN) -verbose
}

if {$corner eq "slow" && [env_var_equals MTR_ECO_SIZING 1]} {
    set pad_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_buf_2 sg13g2_buf_1}
    set tap_margin $::env(MTR_ECO_TAP_MARGIN)
    set tap_floor $::env(MTR_ECO_TAP_FLOOR)
    set pads {}
    foreach inst [$block getInsts] {
        if {[regexp {^(.*)_pad_[0-9]+$} [$inst getName] -> tap_name]
                && [lsearch -exact $pad_cells [[$inst getMaster] getName]] >= 0} {
            dict lappend pads $tap_name $inst
        }
    }
    set swaps 0
    dict for {tap_name tap_pads} $pads {
        set tap [$block findInst $tap_name]
        if {$tap eq "NULL"} {
            continue
        }
        set registers [tap_registers $tap]
        if {[llength $registers] == 0} {
            continue
        }
        lassign [tap_slacks $registers] launched captured
        if {$launched >= $tap_margin} {
            continue
        }
        utl::info FLW 963 [format "%s: %d registers, launched setup %.3f ns, captured %.3f ns" \
            $tap_name [llength $registers] $launched $captured]
        while {$launched < $tap_margin} {
            # The smallest swap that reaches the margin, else the one that
            # comes nearest: the less the clock moves, the less hold it costs.
            set best ""
            set best_score [expr {min($launched, $captured)}]
            set best_reach ""
            foreach pad $tap_pads {
                set was [[$pad getMaster] getName]
                foreach cell $pad_cells {
                    if {$cell eq $was} {
                        continue
                    }
                    $pad swapMaster [[ord::get_db] findMaster $cell]
                    lassign [tap_slacks $registers] trial_launched trial_captured
                    $pad swapMaster [[ord::get_db] findMaster $was]
                    if {$trial_captured < $tap_floor} {
                        continue
                    }
                    if {$trial_launched >= $tap_margin && $trial_captured >= $tap_margin} {
                        if {$best_reach eq "" || $trial_launched < $best_reach} {
                            set best [list $pad $cell]
                            set best_reach $trial_launched
                        }
                        continue
                    }
                    set score [expr {min($trial_launched, $trial_captured)}]
                    if {$best_reach eq "" && $score > $best_score + 0.001} {
                        set best [list $pad $cell]
                        set best_score $score
                    }
                }
            }
            if {$best eq ""} {
                break
            }
            lassign $best pad cell
            set was [[$pad getMaster] getName]
            $pad swapMaster [[ord::get_db] findMaster $cell]
            lassign [tap_slacks $registers] launched captured
            incr swaps
            utl::info FLW 964 [format "%s: %s %s -> %s, launched setup %.3f ns, captured %.3f ns" \
                $tap_name [$pad getName] $was $cell $launched $captured]
        }
    }
    utl::info FLW 965 "$swaps tap padding cells swapped"
    eco_report "after the tap padding ($corner, on the extraction)"
}

# ----------------------------------------------------------------------------
# Load capacitance on the extraction
# ----------------------------------------------------------------------------

# The first round repairs capacitance on the global-route estimate, and on
# the extraction of run t17 three drivers were left over sign-off's 300 fF
# (fanout7995/X 333 fF). Each driver over 290 fF is sized up here, which
# keeps its net and that net's parasitics.
proc cap_violators {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[string match {*VIOLATED*} $line] && [regexp {^\s*(\S+/\S+)\s} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

if {$corner eq "slow" && [env_var_equals MTR_ECO_SIZING 1]} {
    set_max_capacitance 0.29 [current_design]
    set sized 0
    foreach pin [cap_violators] {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL" || ![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> base size]} {
            utl::warn FLW 956 "$pin: no larger drive to size up to"
            continue
        }
        set was [[$inst getMaster] getName]
        foreach larger {2 4 8 16} {
            set master [[ord::get_db] findMaster "$base$larger"]
            if {$larger <= $size || $master eq "NULL"} {
                continue
            }
            $inst swapMaster $master
            if {[lsearch -exact [cap_violators] $pin] < 0} {
                break
            }
        }
        incr sized
        utl::info FLW 957 "$pin: $was -> [[$inst getMaster] getName]"
    }
    utl::info FLW 958 "$sized drivers sized for load capacitance"
    eco_report "after the capacitance sizing ($corner, on the extraction)"
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        incr moved
    }
}
utl::info FLW 971 "$moved new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
source $::env(MTR_SCRIPTS)/global_connect.tcl

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

# The detailed router also rips up nets near the changes. On the clk_smp
# trunk, whose nets have a non-default rule, that left five nets open at
# their drivers in run t6, with no violation reported. Those nets are
# therefore routed afresh too.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]
            || [$net getNonDefaultRule] ne "NULL"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
utl::info FLW 972 "$touched nets routed again"

# The routed nets hold more of the spine's tracks than their guides did,
# and the incremental route of run t17 ended with congestion there with
# every track given. As in the flow's global route, what is left goes to
# the detailed router, which cleared it. The antenna repair's own route
# then marks the guides that stay over capacity as congested, and the
# detailed router refuses a database with such a mark (DRT-0352), so the
# marks are cleared before each detailed route.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

proc clear_congested_guides {} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} {
                continue
            }
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr cleared
        }
    }
    utl::info FLW 974 "$cleared congested guide marks cleared"
}

set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
clear_congested_guides
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_placement
    source $::env(MTR_SCRIPTS)/global_connect.tcl
    clear_congested_guides
    detailed_route {*}$route_args
    incr round
}
utl::info FLW 973 "$round rounds of antenna repair after the ECO route"
check_antennas -report_file $reports/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(MTR_SCRIPTS)/global_connect.tcl

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Slack on placement estimates of the new nets, for the log only; sign-off
# extracts the routed result.
eco_report "after the ECO ($corner, touched nets not extracted)"

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
