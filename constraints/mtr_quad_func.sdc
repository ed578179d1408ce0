# ============================================================================
# mtr_quad_func.sdc
# Partition constraints, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The divided clocks arrive as ports from the spine. They are modelled as
# clocks of their own periods with rising edges on clk_smp edges at time zero,
# so every crossing among the three is timed as one period of the faster
# clock. The periods are exact multiples that the flow's SDC writer keeps at
# four decimals (5.5555, 11.1110 and 22.2220 ns), because periods that drift
# apart make OpenSTA time a crossing against a 0.1 ps edge pair.
create_clock -name clk_smp  -period 5.5555  [get_ports clk_smp]
create_clock -name clk_half -period 11.1110 [get_ports clk_half]
create_clock -name clk_qtr  -period 22.2220 [get_ports clk_qtr]

set_clock_uncertainty -setup 0.167 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.334 [get_clocks clk_half]
set_clock_uncertainty -setup 0.667 [get_clocks clk_qtr]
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

# Test inputs are low in func. The flow's own constraints set
# ::mtr_test_free so that scan shift paths are timed and get hold repair.
if {![info exists ::mtr_test_free]} {
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

# The timing views are written without drivers, because write_timing_model
# counts the clock port's driver into every arc.
if {![info exists ::mtr_no_drivers]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Sample clock interface
# ----------------------------------------------------------------------------

# Every partition port is registered next to its pin and meets a spine
# register across the channel, so 70 % of the period is left outside.
set smp [at_mean_arrival clk_smp]

set_input_delay  {*}$smp -max 3.889 [get_ports {smp_data[*] loop_phase[*] off_apply}]
set_input_delay  {*}$smp -min 0.0   [get_ports {smp_data[*] loop_phase[*] off_apply}]

set_output_delay {*}$smp -max 3.889 [get_ports {loop_err[*] loop_act[*]}]
set_output_delay {*}$smp -min 0.0   [get_ports {loop_err[*] loop_act[*]}]

# ----------------------------------------------------------------------------
# Half-rate interface
# ----------------------------------------------------------------------------

set half [at_mean_arrival clk_half]

set_input_delay  {*}$half -max 7.778 [get_ports {dsk_start dsk_pos[*] dsk_cadence dsk_window}]
set_input_delay  {*}$half -min 0.0   [get_ports {dsk_start dsk_pos[*] dsk_cadence dsk_window}]

# det_ready comes from a top port through its buffer and feeds the skid
# control without a register, so it is given half of the period.
set_input_delay  {*}$half -max 5.556 [get_ports det_ready]
set_input_delay  {*}$half -min 0.0   [get_ports det_ready]

set_output_delay {*}$half -max 7.778 [get_ports {det_data[*] det_valid dsk_mark[*] dsk_have[*] dsk_found[*] dsk_aligned[*]}]
set_output_delay {*}$half -min 0.0   [get_ports {det_data[*] det_valid dsk_mark[*] dsk_have[*] dsk_found[*] dsk_aligned[*]}]

# ----------------------------------------------------------------------------
# Quarter-rate interface
# ----------------------------------------------------------------------------

set qtr [at_mean_arrival clk_qtr]

set_input_delay  {*}$qtr -max 15.556 [get_ports {off_data[*] cfg_*}]
set_input_delay  {*}$qtr -min 0.0    [get_ports {off_data[*] cfg_*}]

set_output_delay {*}$qtr -max 15.556 [get_ports {blk_err[*] blk_drop[*] blk_done[*] sts_*}]
set_output_delay {*}$qtr -min 0.0    [get_ports {blk_err[*] blk_drop[*] blk_done[*] sts_*}]

# ----------------------------------------------------------------------------
# Domain resets
# ----------------------------------------------------------------------------

# Each reset leaves a spine flip-flop beside the partition's clock pins and
# fans out to every register of its domain here, so the partition keeps 75 %
# of the period for its reset tree.
set_input_delay {*}$smp  -max 1.389 [get_ports rst_smp_n]
set_input_delay {*}$smp  -min 0.0   [get_ports rst_smp_n]
set_input_delay {*}$half -max 2.778 [get_ports rst_half_n]
set_input_delay {*}$half -min 0.0   [get_ports rst_half_n]
set_input_delay {*}$qtr  -max 5.556 [get_ports rst_qtr_n]
set_input_delay {*}$qtr  -min 0.0   [get_ports rst_qtr_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set_input_delay  {*}$smp -max 1.389 [get_ports {scan_in[*]}]
set_input_delay  {*}$smp -min 0.0   [get_ports {scan_in[*]}]

set_output_delay {*}$smp -max 1.389 [get_ports {scan_out[*]}]
set_output_delay {*}$smp -min 0.0   [get_ports {scan_out[*]}]
