# ============================================================================
# mtr_quad_views.tcl
# LEF and one corner's Liberty of the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner [lindex $::env(CORNERS) 0]
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 961 "views are written one corner a session, CORNERS is '$::env(CORNERS)'"
}

# The corner's parasitics are sign-off's extraction of that corner
# (quad-parasitics), whose file names begin with the corner's name.
set spef [expr {[info exists ::env(MTR_VIEW_SPEF)] ? $::env(MTR_VIEW_SPEF) : ""}]
if {![string match "${corner}_*.spef" [file tail $spef]] || ![file readable $spef]} {
    utl::error FLW 952 "the $corner view needs sign-off's $corner extraction in MTR_VIEW_SPEF, not '$spef'"
}

read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $spef
utl::info FLW 953 "$corner view timed on $spef"

# The views are timed without port drivers, because write_timing_model
# counts the clock port's driver into every arc of the model.
set ::mtr_no_drivers 1
set ::clock_tree_built 1
read_sdc $::env(MTR_SDC)

# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mtr_quad_$corner $::env(RESULTS_DIR)/mtr_quad_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/mtr_quad.lef

foreach clock {clk_smp clk_half clk_qtr} {
    utl::info FLW 962 [format "%s mean register latency at %s: %.3f ns" $clock $corner [mean_clock_arrival $clock]]
}
