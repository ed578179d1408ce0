# ============================================================================
# mtr_top_pdn.tcl
# Top power grid: spine, edge channels and partition joins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
source $::env(MTR_SCRIPTS)/global_connect.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. TopMetal2 straps run east-west over the whole die and are the
# top's supply pins at both die edges. TopMetal1 straps run north-south in
# the spine and in the west and east edge channels, and the Metal1 rails of
# every row climb to them. The pitch of 74.325 um puts one pair in each edge
# channel and five in the spine.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2  -spacing 3.0 -pitch 74.325 -offset 2.04
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0  -spacing 5.0 -pitch 75.6  -offset 20.0 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 straps are their supply pins, joined from the
# TopMetal2 straps above.
define_pdn_grid -name quad -macro -cells mtr_quad -grid_over_boundary -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid quad -layers {TopMetal1 TopMetal2}
