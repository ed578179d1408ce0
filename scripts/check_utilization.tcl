# ============================================================================
# check_utilization.tcl
# Partition utilization of the routed database
# ============================================================================

# Standard cells and macros over the core, without fill and decap cells,
# must lie within 50 to 54 %. UTIL_ODB names another database.
set database [expr {[info exists ::env(UTIL_ODB)] ? $::env(UTIL_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
set low  50.0
set high 54.0

read_db $database
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set cells    0.0
set macros   0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match {sg13g2_fill_*} [$master getName]] || [string match {sg13g2_decap_*} [$master getName]]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * ($cells + $macros) / $core_area}]

puts [format "UTILIZATION: cells %.0f um2, macros %.0f um2, core %.0f um2, %.2f %%" \
    $cells $macros $core_area $utilization]

set failures {}
if {$unplaced} {
    lappend failures "$unplaced instances are not placed"
}
if {$utilization < $low || $utilization > $high} {
    lappend failures [format "utilization %.2f %% lies outside %.0f to %.0f %%" $utilization $low $high]
}
foreach failure $failures {
    puts "UTILIZATION FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "UTILIZATION: pass on $database"
exit 0
