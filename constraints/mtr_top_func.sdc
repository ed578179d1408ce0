# ============================================================================
# mtr_top_func.sdc
# Top-level constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_smp -period 5.5556 [get_ports clk_smp]
create_clock -name clk_bus -period 10.0   [get_ports clk_bus]

# Divided clocks on the clock-mux outputs, never on the divider flip-flops
# (a generated clock on a divider's own output crashes the tree builder).
# Every divided rising edge is a clk_smp rising edge, so each crossing is
# timed as one period of the faster clock.
create_generated_clock -name clk_half -source [get_ports clk_smp] -divide_by 2 \
    [get_pins {u_clk_ctrl.u_mux_half.u_cell/X}]
create_generated_clock -name clk_qtr  -source [get_ports clk_smp] -divide_by 4 \
    [get_pins {u_clk_ctrl.u_mux_qtr.u_cell/X}]

# Forwarded clocks, timed at their output ports
create_generated_clock -name det_w_clk -source [get_pins {u_clk_ctrl.u_mux_half.u_cell/X}] \
    -divide_by 1 [get_ports det_w_clk]
create_generated_clock -name det_e_clk -source [get_pins {u_clk_ctrl.u_mux_half.u_cell/X}] \
    -divide_by 1 [get_ports det_e_clk]
create_generated_clock -name srv_clk   -source [get_pins {u_clk_ctrl.u_mux_qtr.u_cell/X}] \
    -divide_by 1 [get_ports srv_clk]

set_clock_uncertainty -setup 0.167 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.334 [get_clocks {clk_half det_w_clk det_e_clk}]
set_clock_uncertainty -setup 0.667 [get_clocks {clk_qtr srv_clk}]
set_clock_uncertainty -setup 0.300 [get_clocks clk_bus]
set_clock_uncertainty -hold  0.050 [all_clocks]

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

# Test inputs are low in func, so the clock muxes pass the divider outputs.
# The flow's own constraints set ::mtr_test_free to time the shift paths.
if {![info exists ::mtr_test_free]} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Samples
# ----------------------------------------------------------------------------

set smp [at_mean_arrival clk_smp]

set_input_delay {*}$smp -max 2.5 [get_ports {smp_w_data[*] smp_e_data[*]}]
set_input_delay {*}$smp -min 0.0 [get_ports {smp_w_data[*] smp_e_data[*]}]

# ----------------------------------------------------------------------------
# Detector ports, against the forwarded clocks at their pins
# ----------------------------------------------------------------------------

set_output_delay -clock det_w_clk -max 4.4 [get_ports {det_w_data[*] det_w_valid[*]}]
set_output_delay -clock det_w_clk -min 0.0 [get_ports {det_w_data[*] det_w_valid[*]}]
set_input_delay  -clock det_w_clk -max 4.4 [get_ports {det_w_ready[*]}]
set_input_delay  -clock det_w_clk -min 0.0 [get_ports {det_w_ready[*]}]

set_output_delay -clock det_e_clk -max 4.4 [get_ports {det_e_data[*] det_e_valid[*]}]
set_output_delay -clock det_e_clk -min 0.0 [get_ports {det_e_data[*] det_e_valid[*]}]
set_input_delay  -clock det_e_clk -max 4.4 [get_ports {det_e_ready[*]}]
set_input_delay  -clock det_e_clk -min 0.0 [get_ports {det_e_ready[*]}]

# ----------------------------------------------------------------------------
# Servo port, against srv_clk at its pin
# ----------------------------------------------------------------------------

set_output_delay -clock srv_clk -max 11.0 [get_ports {srv_offset[*] srv_slope[*] srv_update srv_lock[*] srv_loop_lock}]
set_output_delay -clock srv_clk -min 0.0  [get_ports {srv_offset[*] srv_slope[*] srv_update srv_lock[*] srv_loop_lock}]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

# The request is synchronized on clk_qtr and the other inputs are held while
# it is high, so each input is bounded by one clk_qtr period and has no hold
# check.
set_max_delay 22.2223 -ignore_clock_latency -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
# Asynchronous inputs, see the bound above
set_false_path -hold -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]

set qtr [at_mean_arrival clk_qtr]

set_output_delay {*}$qtr -max 5.556 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$qtr -min 0.0   [get_ports {reg_ack reg_rdata[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n reaches only the two stages of its synchronizer on clk_smp, which it
# clears at once, so it is bounded by one clk_smp period and has no hold
# check.
set_max_delay 5.5556 -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous reset, see the bound above
set_false_path -hold -from [get_ports rst_n]

# bus_rst_n reaches only its own synchronizer on clk_bus.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports bus_rst_n]
# Asynchronous reset, see the bound above
set_false_path -hold -from [get_ports bus_rst_n]

# ----------------------------------------------------------------------------
# Write bus
# ----------------------------------------------------------------------------

set bus [at_mean_arrival clk_bus]

set_input_delay  {*}$bus -max 4.5 [get_ports {wbus_in[*]}]
set_input_delay  {*}$bus -min 0.0 [get_ports {wbus_in[*]}]
set_output_delay {*}$bus -max 4.0 [get_ports {wbus_out[*]}]
set_output_delay {*}$bus -min 0.0 [get_ports {wbus_out[*]}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 17 run on the synchronous clocks, 18 and 19 on clk_bus.
set_input_delay  {*}$smp -max 1.389 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_input_delay  {*}$smp -min 0.0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set_output_delay {*}$smp -max 1.389 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_output_delay {*}$smp -min 0.0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]

set_input_delay  {*}$bus -max 2.5 [get_ports {scan_in[18] scan_in[19]}]
set_input_delay  {*}$bus -min 0.0 [get_ports {scan_in[18] scan_in[19]}]
set_output_delay {*}$bus -max 2.5 [get_ports {scan_out[18] scan_out[19]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[18] scan_out[19]}]
