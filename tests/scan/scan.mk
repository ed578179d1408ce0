# ============================================================================
# scan.mk
# Scan flush and deliverable 2 on the routed netlists
# ============================================================================

.PHONY: scan-sim scan-sim-broken deliverable2 deliverable2-late deliverable2-fourstate

# Every partition and top chain flushed in shift mode
scan-sim:
	sh tests/scan/run.sh

# Divided-clock alignment over resets and one apply edge for all 16 tracks
deliverable2:
	sh tests/deliverable2/run.sh

# The same checks on netlist copies with a known fault: each target passes
# only when its check reports the fault
scan-sim-broken:
	sh tests/scan/run.sh --broken | grep "SCAN FAIL chain"

deliverable2-late:
	sh tests/deliverable2/run.sh --late-apply | grep "D2 FAIL offsets of tracks"

# Deliverable 2 once four-state, in Icarus, about 16 minutes
deliverable2-fourstate:
	D2_SIM=icarus sh tests/deliverable2/run.sh
