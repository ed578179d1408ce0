#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the spine unit checks with Verilator
# ============================================================================
set -eu

root="$(cd "$(dirname "$0")/../../.." && pwd)"
work="$root/build/spine-unit"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mkdir -p "$work"

# Kit cell models, with the matched delay cell taken from rtl/sim
sed '/^module sg13g2_dlygate4sd1_1 /,/^endmodule/d' "$cells/sg13g2_stdcell.v" > "$work/sg13g2_cells.v"
models="$cells/sg13g2_udp.v $work/sg13g2_cells.v $root/rtl/sim/sg13g2_dlygate4sd1_1.v"

run() {
    bench="$1"
    shift
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$bench" -Mdir "$work/$bench" -o "$bench" \
        "$root/tests/unit/spine/$bench.sv" "$@" >"$work/$bench.build.log" 2>&1
    "$work/$bench/$bench" | tee "$work/$bench.log" | grep -E "PASS|FAIL|Error|release"
    grep -q "^PASS" "$work/$bench.log"
}

cd "$root/rtl"
run clk_rst_tb clk_ctrl.sv rst_ctrl.sv clk_mux2.sv clk_buf.sv clk_dly.sv sync_2ff.sv rst_sync.sv $models
run regs_tb regs.sv sync_2ff.sv
run wbus_tb wbus_pipe.sv rst_sync.sv

# Whole top level with the partitions and the SRAM models
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
run top_tb farrow_coef_pkg.sv $(ls *.sv | grep -v farrow_coef_pkg) $models \
    "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
