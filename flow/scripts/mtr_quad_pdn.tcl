# ============================================================================
# mtr_quad_pdn.tcl
# Partition power grid with SRAM straps
# ============================================================================

# Supply nets, VDDARRAY joined to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails, Metal5 straps across the logic band, TopMetal1
# straps that are also the partition's supply pins. The rails climb through
# Metal4 straps under the TopMetal1 ones, because with Metal5 straps in the
# grid pdngen leaves the rails without a stack to TopMetal1 (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.0  -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer Metal5    -width 2.2  -pitch 50.4 -offset 10.0
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2  -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: their supply pins run upright on Metal4, so Metal5 straps cross
# the whole macro and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $::env(MTR_SRAM) -grid_over_boundary \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.16 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
