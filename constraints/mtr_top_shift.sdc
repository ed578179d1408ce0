# ============================================================================
# mtr_top_shift.sdc
# Top-level constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift the three clock muxes pass the matched clk_smp branch, so
# clk_smp reaches every synchronous register and the forwarded clocks.
create_clock -name clk_smp -period 40.0 [get_ports clk_smp]
create_clock -name clk_bus -period 40.0 [get_ports clk_bus]

# Forwarded clocks, timed at their output ports. Their source is the
# clk_smp port, because with the mux outputs as source OpenSTA did not
# finish a path search in this mode.
create_generated_clock -name det_w_clk -source [get_ports clk_smp] -divide_by 1 [get_ports det_w_clk]
create_generated_clock -name det_e_clk -source [get_ports clk_smp] -divide_by 1 [get_ports det_e_clk]
create_generated_clock -name srv_clk   -source [get_ports clk_smp] -divide_by 1 [get_ports srv_clk]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds both test inputs high.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Port delays, 25 % of the period
# ----------------------------------------------------------------------------

set smp [at_mean_arrival clk_smp]
set bus [at_mean_arrival clk_bus]

set_input_delay  {*}$smp -max 10.0 [get_ports {smp_w_data[*] smp_e_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_input_delay  {*}$smp -min 0.0  [get_ports {smp_w_data[*] smp_e_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_output_delay {*}$smp -max 10.0 [get_ports {reg_ack reg_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay {*}$smp -min 0.0  [get_ports {reg_ack reg_rdata[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]

set_output_delay -clock det_w_clk -max 10.0 [get_ports {det_w_data[*] det_w_valid[*]}]
set_output_delay -clock det_w_clk -min 0.0  [get_ports {det_w_data[*] det_w_valid[*]}]
set_input_delay  -clock det_w_clk -max 10.0 [get_ports {det_w_ready[*]}]
set_input_delay  -clock det_w_clk -min 0.0  [get_ports {det_w_ready[*]}]
set_output_delay -clock det_e_clk -max 10.0 [get_ports {det_e_data[*] det_e_valid[*]}]
set_output_delay -clock det_e_clk -min 0.0  [get_ports {det_e_data[*] det_e_valid[*]}]
set_input_delay  -clock det_e_clk -max 10.0 [get_ports {det_e_ready[*]}]
set_input_delay  -clock det_e_clk -min 0.0  [get_ports {det_e_ready[*]}]
set_output_delay -clock srv_clk   -max 10.0 [get_ports {srv_offset[*] srv_slope[*] srv_update srv_lock[*] srv_loop_lock}]
set_output_delay -clock srv_clk   -min 0.0  [get_ports {srv_offset[*] srv_slope[*] srv_update srv_lock[*] srv_loop_lock}]

set_input_delay  {*}$bus -max 10.0 [get_ports {wbus_in[*] scan_in[18] scan_in[19]}]
set_input_delay  {*}$bus -min 0.0  [get_ports {wbus_in[*] scan_in[18] scan_in[19]}]
set_output_delay {*}$bus -max 10.0 [get_ports {wbus_out[*] scan_out[18] scan_out[19]}]
set_output_delay {*}$bus -min 0.0  [get_ports {wbus_out[*] scan_out[18] scan_out[19]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# Held stable through a shift, so each is bounded by one clk_qtr period of
# the functional clock and has no hold check.
set_max_delay 22.2223 -ignore_clock_latency -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_n bus_rst_n}]
# Asynchronous inputs, see the bound above
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_n bus_rst_n}]
