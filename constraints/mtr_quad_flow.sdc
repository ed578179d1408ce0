# ============================================================================
# mtr_quad_flow.sdc
# Partition constraints for the flow, test inputs left free
# ============================================================================

# The functional constraints with test_mode and scan_en free, so that repair
# sees the scan shift paths at the functional periods and fixes their hold.
set ::mtr_test_free 1
source $::env(MTR_CONSTRAINTS)/mtr_quad_func.sdc

# Test inputs
set_input_delay {*}$smp -max 0.0 [get_ports {test_mode scan_en}]
set_input_delay {*}$smp -min 0.0 [get_ports {test_mode scan_en}]

# The test inputs are static in both signed-off modes. Each is given one
# shift period to settle so that its high-fanout tree is sized, and no hold
# check.
set_max_delay 40.0 -from [get_ports {test_mode scan_en}]
# Static test inputs, see the bound above
set_false_path -hold -from [get_ports {test_mode scan_en}]
