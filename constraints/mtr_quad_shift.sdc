# ============================================================================
# mtr_quad_shift.sdc
# Partition constraints, scan shift
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# In shift the spine drives all three clock pins from the matched clk_smp
# branch, so the three clocks are one 25 MHz waveform.
create_clock -name clk_smp  -period 40.0 [get_ports clk_smp]
create_clock -name clk_half -period 40.0 [get_ports clk_half]
create_clock -name clk_qtr  -period 40.0 [get_ports clk_qtr]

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

set smp  [at_mean_arrival clk_smp]
set half [at_mean_arrival clk_half]
set qtr  [at_mean_arrival clk_qtr]

set_input_delay  {*}$smp  -max 10.0 [get_ports {smp_data[*] loop_phase[*] off_apply rst_smp_n scan_in[*]}]
set_input_delay  {*}$smp  -min 0.0  [get_ports {smp_data[*] loop_phase[*] off_apply rst_smp_n scan_in[*]}]
set_output_delay {*}$smp  -max 10.0 [get_ports {loop_err[*] loop_act[*] scan_out[*]}]
set_output_delay {*}$smp  -min 0.0  [get_ports {loop_err[*] loop_act[*] scan_out[*]}]

set_input_delay  {*}$half -max 10.0 [get_ports {dsk_start dsk_pos[*] dsk_cadence dsk_window det_ready rst_half_n}]
set_input_delay  {*}$half -min 0.0  [get_ports {dsk_start dsk_pos[*] dsk_cadence dsk_window det_ready rst_half_n}]
set_output_delay {*}$half -max 10.0 [get_ports {det_data[*] det_valid dsk_mark[*] dsk_have[*] dsk_found[*] dsk_aligned[*]}]
set_output_delay {*}$half -min 0.0  [get_ports {det_data[*] det_valid dsk_mark[*] dsk_have[*] dsk_found[*] dsk_aligned[*]}]

set_input_delay  {*}$qtr  -max 10.0 [get_ports {off_data[*] cfg_* rst_qtr_n}]
set_input_delay  {*}$qtr  -min 0.0  [get_ports {off_data[*] cfg_* rst_qtr_n}]
set_output_delay {*}$qtr  -max 10.0 [get_ports {blk_err[*] blk_drop[*] blk_done[*] sts_*}]
set_output_delay {*}$qtr  -min 0.0  [get_ports {blk_err[*] blk_drop[*] blk_done[*] sts_*}]
