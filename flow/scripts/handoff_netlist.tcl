# ============================================================================
# handoff_netlist.tcl
# Final netlist of a routed level with its antenna diodes
# ============================================================================

read_db $::env(HANDOFF_ODB)

# Fill and decap cells are left out. Antenna diodes stay in, because the
# extracted parasitics name them and would otherwise cut the RC trees of
# the nets that they sit on.
set removed {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend removed [$master getName]
        }
    }
}
write_verilog -remove_cells $removed $::env(HANDOFF_NETLIST)
