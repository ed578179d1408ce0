# ============================================================================
# mtr_top_post_gpl.tcl
# Edge pins, port buffers, clock cells and scan chains
# ============================================================================

# The channel blockages of global placement (mtr_top_channel_blockages.tcl)
# are removed first, so that port buffers and clock cells can be placed in
# the channels.
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
    incr removed
}
utl::info FLW 942 "$removed channel blockages removed"

source $::env(MTR_SCRIPTS)/mtr_top_pin_align.tcl
source $::env(MTR_SCRIPTS)/mtr_top_port_buffers.tcl
source $::env(MTR_SCRIPTS)/mtr_top_clock_cells.tcl
source $::env(MTR_SCRIPTS)/mtr_top_scan_stitch.tcl
