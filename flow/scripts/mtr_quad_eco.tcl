# ============================================================================
# mtr_quad_eco.tcl
# Hold ECO on the routed partition at the fast corner
# ============================================================================

# Reads the routed partition after the clock root balance
# (mtr_quad_balance.tcl) with sign-off's fast extraction, repairs hold and
# routes the touched nets again, those of the balance's moved cells
# included. The flow's hold repair works on its own estimates, and on the
# extraction of run q17 one SRAM address pin missed hold by 0.011 ns at the
# fast corner. The result is 6_1_fill of the eco variant, from which the
# flow's final report and GDS steps make 6_final.
source $::env(SCRIPTS_DIR)/load.tcl

set spef    $::env(MTR_ECO_SPEF)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports

define_corners fast
foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
}
read_db $::env(MTR_ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
read_spef -corner fast [glob $spef/fast_*.spef]

proc eco_report {label} {
    puts "$label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
eco_report "before the ECO (fast)"

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
remove_fillers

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

# Only new cells may move in legalization.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# The repair times the nets it touches on estimates in place of the
# extraction, and on q17 it read the SRAM address pin as mended at +0.05 ns
# while sign-off read the same -0.011 ns again. A macro input under the
# margin on the extraction therefore first gets a delay cell of its own.
# The cell is an sg13g2_dlygate4sd2_1: the project's model of the smaller
# sg13g2_dlygate4sd1_1 serves the top's clock root alone, and on run q18 it
# held a random start value on an SRAM read address bit that did not
# toggle before the first read, so the netlist simulation failed.
set late {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin] != 1} {
            utl::error FLW 976 "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack >= $::env(MTR_ECO_HOLD_MARGIN)} {
            continue
        }
        lappend late $pin
        utl::info FLW 974 [format "%s: hold %.3f ns" [get_full_name $pin] $slack]
    }
}
global_route -start_incremental

set delays 0
foreach pin $late {
    incr delays
    insert_buffer -buffer_cell sg13g2_dlygate4sd2_1 -load_pins $pin \
        -buffer_name eco_hold_$delays -net_name eco_hold_net_$delays
}
utl::info FLW 975 "$delays delay cells at macro pins"
repair_timing -hold -hold_margin $::env(MTR_ECO_HOLD_MARGIN) -verbose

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

set channel [open $::env(MTR_BALANCE_NETS)]
set balanced [split [string trim [read $channel]] "\n"]
close $channel

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]
            || [lsearch -exact $balanced $name] >= 0} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
utl::info FLW 972 "$touched nets routed again"

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

set route_args [list -output_drc $reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_placement
    source $::env(MTR_SCRIPTS)/global_connect.tcl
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

eco_report "after the ECO (fast, touched nets not extracted)"

orfs_write_db $results/6_1_fill.odb
orfs_write_sdc $results/6_1_fill.sdc
