# ============================================================================
# global_connect.tcl
# Supplies of the cells added by repair
# ============================================================================

# Repair and the tree add buffers without supply connections, and the CI
# checks every placed database for them.
global_connect
