# ============================================================================
# cut_rows.tcl
# Row cuts with the SRAM keep-outs
# ============================================================================

# Rows end 10 um beside a macro and 20 um before its pin edge, which leaves
# room for the pin escapes of the SRAM's 170 signal pins.
cut_rows -halo_width_x 10 -halo_width_y 20
