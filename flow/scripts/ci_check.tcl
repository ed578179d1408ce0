# ============================================================================
# ci_check.tcl
# Constraint, macro and supply checks on the placed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database    [expr {[info exists ::env(CI_ODB)] ? $::env(CI_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set constraints [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : $::env(SDC_FILE)}]
set failures    {}

read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the SDC is wrapped, so that a pattern that matches
# nothing is counted instead of passing as a warning.
namespace eval ::ci {
    variable unmatched {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::ci::$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [::ci::COMMAND {*}$args]
        if {"-quiet" ni $args && "-of_objects" ni $args} {
            foreach pattern [lindex $args end] {
                if {![llength [::ci::COMMAND -quiet {*}[lrange $args 0 end-1] $pattern]]} {
                    lappend ::ci::unmatched "COMMAND $pattern"
                }
            }
        }
        return $found
    }]
}

read_sdc $constraints
foreach query $::ci::unmatched {
    lappend failures "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks]} {
    lappend failures "check_setup reports unconstrained or unclocked timing (see above)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid at [expr {$x / double($micron)}] [expr {$y / double($micron)}]"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {[incr open] <= 20} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$open > 20} {
    lappend failures "[expr {$open - 20}] more supply pins are not on a supply net"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid of $net: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach failure $failures {
    puts "CI-CHECK FAIL: $failure"
}
if {[llength $failures]} {
    puts "CI-CHECK: [llength $failures] failures on $database with $constraints"
    exit 1
}
puts "CI-CHECK: pass on $database with $constraints"
