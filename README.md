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

![Routed top, run t6](doc/layout_top.png)

The picture shows the floorplan of the final top of run t6: the four
partitions of run q10 with their SRAMs, standard-cell density, the spine,
the port buffers in the edge channels and the clock trunks, with the supply
straps dimmed. It is made by `make picture` (`scripts/layout_picture.py`).

## Targets and results

The table gives each target of the specification against the latest
measurement. The RTL is that of commit 98b1a05 (the frozen RTL of 0e2bebb
with two changes from sign-off reports, listed below), the bench that of
commit 8a8d751, the partition is run q10 and the top run t6 with its two
ECO rounds, each named in `runs/runs.csv`. `mtr_quad` is signed off;
`mtr_top` is not (SIGNOFF OPEN on two routed nets over their capacitance
limit).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 16 samples per sample clock | 16.000 | bench `workload` |
| Velocity loop latency | at most 22 `clk_smp` | 17 | RTL stage count, Samburu-MTR Velocity Loop |
| Solve-and-update latency | at most 30 `clk_qtr` | 25 by stage count, 26.9 measured at the ports | bench `latency` |
| Setup, slow corner, 3 % uncertainty | slack >= 0 | partition +0.068 ns (q10); top +0.099 ns (t6); flat +0.294 ns (t6 with q10) | `signoff`, `make flat-timing` |
| Hold, slow and fast, 50 ps | slack >= 0 | partition +0.041 ns (q10); top +0.073 ns (t6); flat -0.031 ns fast on one partition scan hop | `signoff`, `make flat-timing` |
| Insertion delay, synchronous clocks | at most 5.1 ns | 3.75 ns flat, slow (t6 with q10) | `make flat-clocks` |
| Skew in a domain | 0.6 ns | at most 0.31 ns in `func` and 0.37 ns in `shift`, slow (t6 with q10); partition 0.222 ns (q10) | `make flat-clocks`, `make quad-clocks` |
| Skew at crossing registers | 0.5 ns | -0.35 to 0.28 ns slow (t6 with q10); partition 0.228 ns (q10) | `make flat-clocks`, `make quad-clocks` |
| Partition utilization | 52 % (50 to 54 %) routed | 51.96 % (q10) | `make quad-utilization` |
| Channels | at most 25 um | 15.12 to 22.68 um (t6) | `make channels` |
| Outline | 1.2:1, at most 7,928,348 um2 | 3084.48 x 2570.40 um, 7,928,300 um2 | `signoff` goal `die_area_um2` |
| Static IR drop | 1.5 % per level | partition 0.27 % (q10), top 0.19 % (t6) | `signoff` |
| Capacitance | 300 fF | partition passes; top 2 nets over, worst 342.9 fF (t6) | `signoff` |
| Partition size | 17,000 cells (estimate) | 38,337 synthesized, 42,875 routed | q10 |
| Spine size | 15,000 cells (estimate) | 23,666 synthesized, 425,200 um2 routed | t6 |
| Deliverable 1 | crossing report | `doc/crossing_report.rst` (t6 with q10), fails on the two flat hold misses | `make crossing-report` |
| Deliverable 2 | scan-netlist simulation | pass on the final routed top (Verilator, four starts); four-state (Icarus) pass on the routed top before its slow ECO round | `make deliverable2` |

## State

Closed:
- Full-size RTL of both levels (`NTAPS` = 4), bit-exact unit models, the
  closed-loop system model and unit checks.
- The self-checking testbench: twelve runs pass on RTL and on the
  synthesized and final netlists of both levels.
- `mtr_quad` (run q10): **SIGNOFF PASS**, 28 checks, mutants 26 of 30 and
  15 of 20, figures recorded in `runs/signoff.csv`.
- `mtr_top` (run t6 with its ECO): 29 checks pass, among them setup and
  hold at every corner and mode, the reset crossing, DRC, LVS, IR drop,
  mutants, coverage, levels and the outline goal; figures recorded.
- Flat clocks pass in both modes and at both corners. Scan flush of 20
  chains (19,792 flip-flops), deliverable 2, channels, the hand-off views
  of both levels with their read-back, and the interface check pass on the
  final layouts.
- CI runs its nine parts at once, the partition's mutants included: 8 min
  25 s on a clean clone with an empty HOME (trial at commit 3a3e377).

Open (each with its figure in `signoff/pending`):
- `mtr_top` electrical: two routed nets over 300 fF (342.9 and 327.1 fF at
  the slow corner, one at typical), after three attempts; the cause is
  long routed nets above the global-route estimate.
- Flat hold -0.031 ns at the fast corner on the scan hop into
  `u_quad0/u_read/prime_pending` (`clk_smp` to `clk_half`), and -0.009 ns
  from `clk_smp` to `clk_qtr`. The partition pins see `clk_half` about
  0.1 ns after `clk_smp`. The crossing report fails on these two.
- The release run from a clean checkout (`make signoff`) has not been made.
- The integration notes still give the figures of run t5.
- The solver's own clamp of the offset to 0x0BFF can never act, because
  the register file already limits OFF_CLAMP to that value.
- Loop pull-in is below 0.5 %, so speed steps above 0.3 % must be ramped;
  roll-off 0.10 with amplitude 32 below the top rate is a listed miss.

Figures are from commit 56a1d12 and the runs named in
`runs/runs.csv`, with the record of the top in `runs/t6.rst`.

### RTL freeze

The RTL is frozen at commit 0e2bebb. After the freeze an RTL change needs a
reason from a report, a review or a failing test. Two such changes are in
commit 98b1a05: `rst_n` enters one two-stage reset synchronizer and nothing
else (sign-off crossings, run t5), and the four `off_apply` strobe
flip-flops are kept apart in synthesis (they had been merged into one). The outline is fixed with
it, as derived in the implementation document (Samburu-MTR Physical
Implementation, sections 2.1 and 3.1) from the routed growth of run q8:

| Figure | Value | Source |
|---|---|---|
| `mtr_quad` routed standard-cell area | 636,446 um2 (42,875 cells) | q10 |
| `mtr_quad` macro area | 230,082 um2 (four SRAMs) | q10 |
| `mtr_quad` outline and utilization | 1360.32 x 1254.96 um, 51.96 % routed | q10 |
| spine area | 414,052 um2 of standard cells (29,436 cells, 2,077 of them antenna diodes), spine and edge channels | t5 |
| die | 3084.48 x 2570.40 um, 7.928 mm2, 1.2:1 | implementation document, section 3.1 |
| channels | 15.12 um between partitions, 20.16 and 22.68 um at the edges | `make channels` |

## Use

The test command is `make ci`. It lints the RTL, runs the benches, the
mutants and the coverage of both levels under `signoff`, takes `mtr_quad`
through placement with the constraint and floorplan checks, and runs
`signoff run --early` on both levels. Its nine parts run at once, each with
its log in `build/ci`. A trial of `.ci/run` on a clean clone with an empty
HOME took 8 min 25 s on the idle 15-core machine (commit 3a3e377).

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and every own check; fails unless every level gives SIGNOFF PASS and every check passes (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make -f flow/flow.mk quad-views` | `mtr_quad` to GDS and its timing views, one corner a session |
| `make -f flow/flow.mk top-eco` | `mtr_top` to GDS on the routed partition, then its two ECO rounds |
| `make handoff-views handoff-check interface-check` | hand-off views from the results as they stand, their read-back, the interface document against the netlists |
| `make quad-utilization quad-clocks channels` | partition utilization, partition clocks, channel widths |
| `make flat-timing flat-clocks crossing-report` | flat timing and clock figures of both levels, deliverable 1 |
| `make scan-sim deliverable2 xcheck` | scan flush of every chain, deliverable 2, four-state check after reset |
| `make picture` | the layout picture above |

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA (`sta`),
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | bit-exact reference models and the closed-loop system model |
| `tests/` | unit checks, scan flush, deliverable 2, the four-state check and generated test inputs |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | ORFS configurations and Tcl hooks |
| `scripts/` | own checks, the crossing report and the picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, implementation, verification, review, crossing report, integration |
| `runs/` | run table and run records |
