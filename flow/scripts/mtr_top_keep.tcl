# ============================================================================
# mtr_top_keep.tcl
# Clock-control cells kept as written
# ============================================================================

# The matched delay, the three clock muxes and the forwarded-clock drivers
# balance the clock roots, so buffer removal and sizing must leave them.
foreach name {u_dly_smp u_mux_smp u_mux_half u_mux_qtr u_fwd_det_w u_fwd_det_e u_fwd_srv} {
    set_dont_touch [get_cells "u_clk_ctrl.$name.u_cell"]
}
