# ============================================================================
# mtr_top_rows.tcl
# Rows in the spine and the edge channels
# ============================================================================

cut_rows -halo_width_x 1.0 -halo_width_y 1.0

source $::env(MTR_SCRIPTS)/mtr_top_channel_blockages.tcl
