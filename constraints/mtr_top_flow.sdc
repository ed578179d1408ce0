# ============================================================================
# mtr_top_flow.sdc
# Top-level constraints for the flow, test inputs left free
# ============================================================================

# The functional constraints with test_mode and scan_en free, so that repair
# sees the scan shift paths at the functional periods and fixes their hold.
# test_mode still selects the divided clocks here, because it also switches
# the clock muxes.
set ::mtr_test_free 1
source $::env(MTR_CONSTRAINTS)/mtr_top_func.sdc

# Clock mux selects, as in func
set_case_analysis 0 [get_pins {u_clk_ctrl.u_mux_smp.u_cell/S u_clk_ctrl.u_mux_half.u_cell/S u_clk_ctrl.u_mux_qtr.u_cell/S}]

# Test inputs
set_input_delay {*}$smp -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$smp -min 0.0 [get_ports {test_mode scan_en}]

# The test inputs are static in both signed-off modes. Each is given one
# shift period to settle so that its high-fanout tree is sized, and no hold
# check.
set_max_delay 40.0 -from [get_ports {test_mode scan_en}]
# Static test inputs, see the bound above
set_false_path -hold -from [get_ports {test_mode scan_en}]
