# ============================================================================
# mtr_top_views.tcl
# One corner's Liberty model of the routed top
# ============================================================================

set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty -corner $corner $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# write_timing_model counts an input's driving cell into every arc from
# that port, so the flow constraints are read with set_driving_cell turned
# off, and the constraints in effect are written out and checked for it.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

write_sdc -no_timestamp $::env(HANDOFF_MODEL_SDC)
set file [open $::env(HANDOFF_MODEL_SDC)]
set model_sdc [read $file]
close $file
if {[string first set_driving_cell $model_sdc] >= 0} {
    utl::error FLW 972 "model constraints $::env(HANDOFF_MODEL_SDC) still hold set_driving_cell"
}

write_timing_model -library_name mtr_top_$corner -cell_name mtr_top $::env(HANDOFF_LIB)

foreach clock {clk_smp clk_half clk_qtr clk_bus} {
    utl::info FLW 973 [format "%s mean register latency at %s: %.3f ns" $clock $corner [mean_clock_arrival $clock]]
}
