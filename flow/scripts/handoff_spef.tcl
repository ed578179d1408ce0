# ============================================================================
# handoff_spef.tcl
# One corner's extracted parasitics of a routed level
# ============================================================================

read_db $::env(HANDOFF_ODB)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)

# The kit's reference rules are nominal. The slow and fast corners scale
# them by the spread between the kit's max, nom and min rule sets, because
# those sets alone extract 2.2 to 2.8 times the reference capacitance.
lassign $::env(HANDOFF_RC_SCALE) res_factor cap_factor
adjust_rc -res_factor $res_factor -cc_factor $cap_factor -gndc_factor $cap_factor

write_spef $::env(HANDOFF_SPEF)
