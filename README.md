# Samburu-MTR

Samburu-MTR is the 16-track timing recovery and deskew block of a half-inch
tape drive read chip, in IHP SG13G2 at a 180 MHz sample clock. Each track has
a cubic Farrow interpolator, a decision-directed timing-error detector, a
phase accumulator with skip and stuff, a sync-mark detector and a deskew FIFO
in a two-port 256x16 SRAM. A common velocity loop and a least-squares
skew-model solver in the central spine drive all 16 tracks, and the detector
ports deliver the 16 streams aligned in content and in time. The block is
built in two levels: the partition `mtr_quad` (four tracks, four SRAMs) is
hardened once and placed four times around the spine in the top `mtr_top`.

![Placed top, run t2](doc/layout_top.png)

The picture shows the placed top of run t2 (the four partitions as abstracts,
the spine in the middle, port buffers in the edge channels). It is made by
`make picture` (`scripts/layout_picture.py`).

## Targets and results

The figures come from commit REPLACE_COMMIT unless a row names another run.
Nothing is signed off yet: no level has been routed.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 16 samples per sample clock | 16.000 | bench `workload` |
| Velocity loop latency | at most 22 `clk_smp` | 17 (RTL stage count) | Samburu-MTR Velocity Loop, section 4 |
| Solve-and-update latency | at most 30 `clk_qtr` | 25 (RTL), 27.4 measured at the ports | bench `latency` |
| Setup, slow corner, 3 % uncertainty | slack >= 0 | partition +0.026 ns after the tree; top +0.509 ns placed, ideal clocks | q6, t2 |
| Hold, slow and fast, 50 ps | slack >= 0 | partition +0.050 ns after the tree | q6 |
| Insertion delay, synchronous clocks | at most 5.1 ns | not measured | |
| Skew in a domain / at crossings | 0.6 ns / 0.5 ns | not measured | |
| Partition utilization | 52 % (50 to 54 %) routed | 50.3 % placed | q5 |
| Channels | at most 25 um | 20.16, 22.68 and 15.12 um | t2 |
| Outline | 1.2:1 | 2993.76 x 2494.80 um | t2 |
| Static IR drop | 1.5 % per level | not measured | |
| Partition size | 17,000 cells (estimate) | 33,442 cells | q4 |
| Spine size | 15,000 cells (estimate) | 23,749 cells | t2 |

## State

Closed:
- Full-size RTL of both levels, with bit-exact unit models in `model/` and
  unit checks in `tests/unit/`.
- The self-checking top-level testbench with ten runs; six pass.
- Constraints of both modes at both levels, the partition floorplan, pins,
  power grid and scan chains, and placement of both levels at 180 MHz.

Open (each with its figure in `signoff/pending`):
- Four bench runs fail (`dropout`, `stall`, `rate_low`, `offset_limit`);
  mutants wait for them.
- Routing, GDS and the full sign-off run of either level, the flat timing and
  clock scripts, IR drop, and the scan shift simulation.
- The top's own scan chains are not stitched, and the partition's `clk_qtr`
  tree and the spine's leaves are not padded to the partition latency.

## Use

The test command is `make ci`. It lints the RTL, runs the benches of both
levels under `signoff`, runs the mutants, takes `mtr_quad` through placement
with the floorplan and constraint checks, and runs `signoff run --early` on
both levels.

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make -f flow/flow.mk quad-place` | `mtr_quad` through detailed placement |
| `make -f flow/flow.mk top-place` | `mtr_top` through detailed placement on the partition's abstract |
| `make picture` | the layout picture above |

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, KLayout
with its Python module, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference models and the closed-loop system model |
| `tests/` | unit checks and their generated inputs |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | ORFS configurations and Tcl hooks |
| `scripts/` | own checks and the picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, implementation, verification, review, integration |
| `runs/` | run table and run records |
