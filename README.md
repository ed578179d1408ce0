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

![Placed top, run f2](doc/layout_top.png)

The picture shows the top of run f2 after placement: the four partitions as
abstracts, the spine in the middle and the port buffers in the edge channels.
It is made by `make picture` (`scripts/layout_picture.py`).

## Targets and results

The table gives each target of the specification against the latest
measurement. Bench and mutant figures are from commit 39d386b, and
each flow figure names its run in `runs/runs.csv`. Nothing is signed off yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 samples per sample clock | 16.000 | bench `workload` |
| Velocity loop latency | at most 22 `clk_smp` | 17 | RTL stage count, Samburu-MTR Velocity Loop |
| Solve-and-update latency | at most 30 `clk_qtr` | 25 by stage count, 27.4 measured at the ports | Samburu-MTR Skew Solver and Apply, bench `latency` |
| Setup, slow corner, 3 % uncertainty | slack >= 0 | partition +0.31 ns placed and met after the tree (f2q), +0.053 ns routed in sign-off at an earlier RTL (q8); top +0.92 ns placed, ideal clocks (f2t) | flow, `signoff` |
| Hold, slow and fast, 50 ps | slack >= 0 | partition +0.062 ns routed in sign-off (q8) | `signoff` |
| Insertion delay, synchronous clocks | at most 5.1 ns | partition 1.608 ns (q8); flat figure across both levels not measured | `signoff` |
| Skew in a domain / at crossings | 0.6 ns / 0.5 ns | partition 0.207 / 0.227 ns (q8); flat figure not measured | own clock script |
| Partition utilization | 52 % (50 to 54 %) routed | 55.39 % (q8), over: the RTL grew after the outline was set | flow |
| Channels | at most 25 um | 15.12 to 22.68 um | t2 |
| Outline | 1.2:1 | 2993.76 x 2494.80 um | t2 |
| Static IR drop | 1.5 % per level | partition 0.26 % (q8); top not measured | `signoff` |
| Partition size | 17,000 cells (estimate) | 38,341 cells | f2q |
| Spine size | 15,000 cells (estimate) | 23,699 cells | f2t |

## State

The project is at its trial netlist: full-size RTL at both levels, the bench,
constraints of both modes and both levels placed on the designed floorplan.
The partition has also been routed to GDS at an earlier RTL (runs q7 and q8),
and its first whole sign-off run passed the layout, DRC, LVS, IR-drop and
timing checks (run q8 record).

Closed:
- Full-size RTL of both levels (`NTAPS` = 4), bit-exact unit models and a
  closed-loop system model in `model/`, and unit checks in `tests/unit/`.
- The self-checking top-level testbench: all ten runs pass on both levels.
- Constraints of both modes at both levels; partition floorplan, pins, power
  grid and scan chains; placement of both levels at 180 MHz.
- CI: lint, both levels' benches, mutants, the partition through placement
  with its constraint and floorplan checks, and `signoff run --early` on
  both levels.

Open (each with its figure in `signoff/pending`):
- Mutants: 24 of 30 caught (26 needed) and 13 of 20 in control logic (14
  needed). The survivors and how far a port-level test reaches them are
  listed in the verification plan.
- The partition's first whole sign-off run (q8, at an earlier RTL) left
  bench, coverage, mutants, gate simulation, rtl, structure and crossings
  open; each stands in `signoff/pending` with its cause.
- The partition outline must be derived again from the grown cell area
  (55.39 % routed against 54 %).
- Routing and GDS of the top, the full `signoff run` of both levels, flat
  timing and clock scripts, IR drop, the scan shift simulation and the top's
  own scan chains.
- Both levels are above the size estimates (38,361 and 23,699 cells against
  17,000 and 15,000). Every value of `NTAPS` from 4 to 8 gives a partition
  above 27,000 cells, so 4 was taken, which also meets the interpolant's
  accuracy target.

## Use

The test command is `make ci`. It lints the RTL, runs the benches of both
levels and the mutants under `signoff`, takes `mtr_quad` through placement
with the constraint and floorplan checks, and runs `signoff run --early` on
both levels. It takes about 35 minutes on 8 cores, of which the mutants
take 20.

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make -f flow/flow.mk quad-place` | `mtr_quad` through detailed placement |
| `make -f flow/flow.mk top-place` | `mtr_top` through detailed placement on the partition's abstract |
| `make xcheck` | four-state simulation of both synthesized netlists after reset |
| `make picture` | the layout picture above |

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus
Verilog, KLayout with its Python module, Python 3 with NumPy, and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference models and the closed-loop system model |
| `tests/` | unit checks, the four-state check and generated test inputs |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | ORFS configurations and Tcl hooks |
| `scripts/` | own checks and the picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, implementation, verification, review, integration |
| `runs/` | run table and run records |
