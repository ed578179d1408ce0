#!/bin/sh
# ============================================================================
# run.sh
# Deskew unit checks of the RTL against the model
# ============================================================================
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${WORK:-$root/build/deskew/unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
rm -rf "$work/vectors"

# A model property that fails still leaves vectors, so the RTL is compared
# in every case.
status=0
python3 "$root/tests/unit/deskew/gen_vectors.py" "$work/vectors" "$@" || status=1

# The kit model needs FUNCTIONAL, its timing branch uses specify delays.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module dsk_unit_tb -Mdir "$work/obj" \
  "$root/tests/unit/deskew/dsk_unit_tb.sv" \
  "$root/rtl/deskew_fifo.sv" "$root/rtl/dsk_read.sv" "$root/rtl/dsk_ctrl.sv" \
  "$root/rtl/sram_2p_256x16.sv" \
  "$root/rtl/clk_gate.sv" "$root/rtl/sim/sg13g2_slgcp_1.v" \
  "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$work/build.log"

for stim in "$work"/vectors/*.stim; do
  case=${stim%.stim}
  "$work/obj/Vdsk_unit_tb" +vectors="$case" +cycles="$(cat "$case.cycles")" +blk_len="$(cat "$case.blklen")" | tee "$case.log"
  grep -q '^PASS' "$case.log" || status=1
done
exit $status
