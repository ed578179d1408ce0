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

![Routed top, run t11](doc/layout_top.png)

The picture shows the floorplan of the final top of run t11, whose layout
release 1.1 (run t12) repeats: the four partitions of run q14 with their SRAMs,
standard-cell density, the spine, the port buffers in the edge channels and
the clock trunks, with the supply straps dimmed. It is made by `make picture` (`scripts/layout_picture.py`).

## Release 1.0

Release 1.0 is commit 4dae82c, which rebuilds from its own checkout. Its release
run is run t7 (`runs/t7.rst`): `make signoff` from a clean checkout, then
`signoff run --release` at both levels, which both give SIGNOFF PASS.
Every own check of `make signoff` passes. Its plain run of the top failed
only the record check, which compared with the figures of run t6, so the
target ended failed on that level, and a run with `--record` wrote the
figures of run t7 before the release runs. The RTL
is that of commit 98b1a05 (the frozen RTL of 0e2bebb with two changes from
sign-off reports, listed below), the bench that of commit 8a8d751 and the
flow that of commit 49f67ed. The partition built by the release run is
bit-identical to run q10.

## Release 1.1

Release 1.1 is commit d16450a. It lowers the power on the sustained
workload to 85 % of release 1.0, with no change of function or latency: at
most 78.6 mW a partition and 334.9 mW in all, against 92.48 and 394.06 mW.
Its release run is run t12 (`runs/t12.rst`), `make signoff` from a clean
clone of that commit in the workspace, started on an empty build cache,
which ended with `make signoff: every level and own check passed`:

- Both levels give SIGNOFF PASS (30 checks at the partition, 31 at the
  top, the record of run t11 and the check of the levels included), and
  every own check passes.
- Its sign-off figures equal those of run t11 to every digit printed (the
  partition's those of q14), so the figures below are those of t12.
- Both power goals pass: 78.19 and 333.18 mW, 84.55 % of release 1.0.
- The release bars (`signoff run --release`) count only the locked
  testbench, which catches 24 of 30 mutants at the partition and 25 of 30
  at the top against 26, so they fail on mutants alone at both levels (29
  and 30 checks pass, `runs/t12.rst`). The second bench catches the rest, but sign-off counts no
  second bench at a release. This cannot pass while the testbench is
  locked, and is the one bar of 1.1 that is not met.

Its measures, the breakdown of release 1.0 and the expected and measured
saving of each are in the power document (`doc/power.rst`), its clock gates
in the clock gating document (`doc/spec_gating.rst`), reviewed as recorded
in `doc/design_review.rst`, section 3, and the power of 1.0 and 1.1 by
class and unit in `runs/t11.rst`.

| Figure | Release 1.0 | Release 1.1 (runs t12 and t11) | Source |
|---|---|---|---|
| Partition power | 92.48 mW (q10) | 78.19 mW, goal 78.6 mW met | sign-off |
| Partition clock tree | 23.11 mW | 10.69 mW | `scripts/power_breakdown.py` |
| Partition flip-flops | 40.92 mW | 39.17 mW (20 clock gates) | same |
| Spine power | 24.14 mW (t7) | 20.40 mW | same |
| Block power | 394.06 mW (t7) | 333.18 mW, goal 334.9 mW met | sign-off |
| Partition setup / hold, sign-off | +0.068 / +0.041 ns | +0.096 / +0.033 ns | sign-off |
| Top setup / hold, sign-off | +0.073 / +0.056 ns | +0.070 / +0.045 ns | sign-off |
| Flat setup / hold | +0.074 / +0.019 ns (f3) | +0.071 / +0.019 ns, +0.070 / +0.019 ns with the diodes kept (f4) | `make flat-timing` |
| Flat skew in a domain / at crossings, slow | 0.35 / -0.27 to 0.24 ns (f3) | 0.546 / -0.381 to 0.381 ns | `make flat-clocks` |
| Worst crossing hold, fast | +0.034 ns (f3) | +0.019 ns (`clk_smp` to `clk_qtr`) | `make crossing-report` |
| Partition utilization | 51.96 % | 50.80 % | `make quad-utilization` |
| Top hold delay cells | 1,290 (t7) | 91, all placed by the ECO | run t9f |
| Static IR drop, partition / top | 0.27 / 0.15 % | 0.21 / 0.16 % | sign-off |
| Mutants, partition / top, plain runs | 26 / 26 of 30 | 26 / 26 of 30 with the second bench | sign-off |
| Mutants, partition / top, `--release` | 26 / 26 of 30 | 24 / 25 of 30, locked bench only | sign-off |

The changes are these. Twenty clock gates a partition on register groups
with a load enable that hold for most cycles (block results, offsets, mark
and skip records, mark position), and five in the spine on the solver's and
the register file's offsets (512 `clk_qtr` flip-flops). Clock trees without
load cells, with `sg13g2_buf_2` leaves, `sg13g2_buf_4` roots and buffers
every 200 um in the partition, `sg13g2_buf_8` trunk buffers at the top,
and each spine gate on the feed of its band. The top's flow repairs setup
alone and leaves hold to the ECO's fast session. The ECO's slow rounds no
longer swap pins, whose gains its estimates showed and sign-off did not,
its first round repairs slew with a 40 % margin, its sizing round gives
back tap padding where a tap's registers launch late on the extraction,
and its fast round gives `clk_smp` a lead at the partition pins over the
divided clocks (runs t9e and t9f, `runs/t9.rst`). The divider takes its
run condition from its own synchronizer beside it, so the release 1.0
worst path of the top is gone. The flat checks read each corner at that
corner's extraction (run f3).

## After release 1.1

The head of `main` is not released. It carries:

- The mended deskew control (Samburu-MTR Deskew and Partition Logic,
  sections 1, 4 and 7). One track's missed, late or false mark no longer
  moves the other tracks: the start position is a held due that most
  aligned tracks share, against which one partition's candidate is counted
  in every cycle, an aligned track takes a start only with a mark within 8
  symbols of it, a track that has passed the round's due is no longer
  waited for, and a round that fewer than half the aligned tracks agree
  with makes no start (commits 2151cde, c24ee2a, e51014a and 30bb855).
  Since commits 3cb1d68 and 4cf9098 the spine also sends each partition a
  late window (new partition input `dsk_window`), open from a start until
  the marks of its block can no longer come, in which a track that is not
  aligned takes the last start with its mark. A start needs at least one
  aligned mark that agrees with the held due, every track is waited for
  while all are in dropout, and the due of a track that is not aligned
  counts mark ages up to 480 symbols. So a
  dropout of every track, a first start on an old mark after a reset, the
  earliest track's missing first mark at short block periods, a late
  track's mark after its block's start and a silent track at a block period
  of 1,024 symbols no longer lose, repeat or misreport data. The two limits
  that section 7 listed are gone. One case that mark times cannot decide,
  and a slipped track in dropout that is realigned late, stand there
  instead (see below).
- Two more faults of the deskew control mended (commit adbf4a4). A round
  and its late window joined marks up to about 249 `clk_half` cycles after
  the round's first mark, so at `BLK_LEN` 512 a track 109 to 124 samples
  before the others, without its first mark or enabled after it, took the
  next block's mark and stayed a block off. A round without an aligned
  mark times out 235 cycles after it opens, 241 cycles after the first
  mark is taken at the partitions, and a missed start admits a mark only
  while the window is open. A round with an aligned mark still waits 242
  cycles for aligned tracks, because the locked testbench's run `stall`
  spreads 480 symbols over 490 samples at rate 0.97. A track that is not
  aligned and lies more than 240 samples after every aligned track
  overflowed at every start that it took, and such a track is now held as
  ahead while the reads wait for it.
- Three more faults of the deskew control mended (commit 4d7db0c). The
  late window ended 241 cycles after the mark that set the held due, so
  when a track that is not aligned opened the round, a track 121 samples
  before it joined with its next block's mark. After a stall on one port
  beyond the budget, a start while that port still owed words left its
  tracks behind their writes, and their fill was taken as a lead, so they
  ran 1,024 symbols off for good. A false mark of a track that is not
  aligned was taken with a lead of about 400 symbols, and the reads waited
  until the earliest track overflowed. The window and the wait for a track
  that is not aligned now count from the round's first found flag, a
  moved track's lead is judged at the spine's read count, and once an
  aligned track without a mark has passed the round's due by 480 symbols
  the round no longer waits for a track that is not aligned and the late
  window closes (Samburu-MTR Deskew and Partition Logic, sections 1.4 and
  4.2).
- One more fault of the deskew control mended (commit f4bd8af). The
  round's age started again at a close without a start and then counted
  from the cycle in which the round stopped closing, which a flag left
  from a block without a start sets before the next block's marks come.
  At `BLK_LEN` 512, after a block in which three of four aligned tracks
  missed their marks, the late window of the next start ended 47 cycles
  early, and a track 437 samples late, with intact marks, took the
  following start a block off and overflowed at every start from there
  on. At a close without a start the age now starts again, and once more
  at the first found flag raised after that close, so the wait for a
  track that is not aligned and the late window count from the first mark
  of the block that starts (Samburu-MTR Deskew and Partition Logic,
  section 4.2).
- Tests: the deskew unit check (`tests/unit/deskew`, 40 cases, RTL equal to
  the model), whose cases alldrop, latefirst, earlynext, latejoin, dropjoin
  and period1024b fail before 3cb1d68, nextnear, nextedge, windownear,
  windowedge, farlate and farjoin before adbf4a4, windowheld,
  stallahead and falseahead before 4d7db0c, and oldflag before f4bd8af,
  and the deskew bench
  `tests/bench/dsk_tb.sv`, whose 23 runs through `mtr_top` include
  resetlate, latejoin and alldrop, which fail before 3cb1d68, windowheld,
  stallahead and falseahead, which fail before 4d7db0c, oldflag, which
  fails before f4bd8af, and dropsodd,
  oldmark, fadeslip and enablejoin, which catch four mutants of the late
  window's RTL. Its run looplock times `srv_loop_lock` against the lock
  count of 256 cycles, and the top's configuration plants the inverted end
  test of that count as a project fault (`tests/faults`), which the main
  bench passes and looplock fails (commit a5e418b). The locked testbench
  passes all 16 of its runs.
- Antennas at the SRAMs: the partition places a diode beside every SRAM
  input and every gate that an SRAM output drives before global routing
  (commit 3490a5b), because the SRAM's own wire takes up to 41 % of the
  antenna limit and its LEF shows check_antennas only the pin. A strict
  form of the kit's antenna deck, in which a diode or driver protects only
  the metal that joins it, reads the whole GDS of each level with the
  macros' metal and gates (`make antenna-quad antenna-top`, with
  `antenna-case` seen to fail on a bad layout), and both are own checks of
  `make signoff` (commit 244a1c5). It stands beside sign-off's antenna
  check, which reads no metal inside a macro.
- Specification corrections (commit 5972eb0): the DROP reset value, the
  tracked speed ramp, the SOLVE count, the solver's time-out, the lock
  time-out, the reopened search, rounds held by a solve and the write-bus
  placement. The limit of the deskew specification's section 7 also names
  the track that is not aligned and overflows at every start it takes
  while another track stays aligned one block off (commit d8768b1).
- Flat checks on netlists with the antenna diodes, with every driver that
  is not fully annotated held to 50, and partition views and hand-off SPEF
  from sign-off's extraction of each corner (run f4, `runs/f4.rst`). The
  partition clock check reads the same extractions (commit de01abe).
- Flow: the partition gets a hold ECO on sign-off's fast extraction before
  its views are written (commits ace9d9f and e5a6c5e, `quad-eco`), and
  ahead of it a balance of its three clock roots on the slow extraction,
  which swaps the masters of the tree step's root delay cells (commit
  1f2f43c). The hold ECO's cell at an SRAM pin is an
  `sg13g2_dlygate4sd2_1`, since the project's model of
  `sg13g2_dlygate4sd1_1` failed the netlist simulation there. The top's
  sizing ECO round also sizes up drivers over 290 fF on the extraction
  (commit adbf4a4). The top's global route keeps a Metal2 reserve of 0.25
  and none above Metal3
  (commit a5eec9c), which gives the spine 29 upright tracks an edge, and
  places antenna diodes beside gates more than 400 um from their drivers
  (commit 8cddeaa), because the vote's long north-south nets crowded the
  spine and failed the antenna check after detailed routing in run t15
  (runs t15g and t16). The top's
  channels outside the spine stay closed to global placement (commit
  e541715). The top routes its clock nets from Metal3 up (commit
  4bde780), because in run t16 the `clk_smp` trunk's double-rule net ran
  200 um down Metal2 over the spine's logic and the detailed route spent
  75 minutes on one thread around it (route stage 3 h 30 min, against
  1 h 39 min in run t17). The top's ECO routes its touched nets on the
  same layers, leaves what congestion remains in the routed spine to the
  detailed router, and clears the antenna repair's congestion marks from
  the guides before each detailed route (commit f2ad21e).

The partition of the head is that of run q21 (`runs/q21.rst`), built
with eight flow jobs from commit 3c8bed2, whose partition RTL, flow and
constraints equal those of commit 4d7db0c (run q20): it holds every
deskew-control mend, the fault of commit f4bd8af lying in the spine alone,
and the SRAM antenna diodes. Its sign-off at commit f4bd8af gives
**SIGNOFF PASS** (29 checks, the lock check not applicable in the worktree
of the run): setup +0.047 ns, hold +0.039 ns, 78.39 mW against the goal of
78.6 mW, cell area 634,193 um2, mutants 26 of 30 and control 16 of 20, the
figures of q20 to every digit printed. Its own checks pass: the strict
antenna check finds no gate above 200, utilization is 51.83 %, and
`quad-clocks` gives crossings of -0.326 to +0.326 ns at slow. Run q19
(`runs/q19.rst`) had shown the diodes on the RTL of q18, whose partition
(commit adbf4a4) signed off at commit 1f2f43c but broke the strict
antenna rule at five SRAM address pins (ratios 246 to 257) in a clean
build of commit fd59d8d.

The head has no signed-off top, and no top with every deskew-control mend
has finished its layout. Run t21 (`runs/t21.rst`) built the top at
commit f4bd8af, which holds every deskew-control mend, on the q21 views.
Its global route stopped on two pairs of west edge pins that the pin
alignment had moved onto one position (GRT-0080); commits d695449 and
cf869e0 keep every moved pin off another pin's slot and check it, and run
t21c started the top again from placement at cf869e0, but it has no
layout at this commit. So the head has no finished top with every mend: no top layout,
sign-off, flat check, crossing report, strict antenna check of the top's
GDS or deliverable on the mended design. The last top that finished is
that of run t17 (commit f2ad21e), and the last signed off that of run t12
(release 1.1, commit d16450a). Run t19 (`runs/t19.rst`) built the top at commit
4d7db0c on the q20 views. Its global route had no overflow, and setup
missed by 1.165 ns at slow on the new spread logic, whose maximum was a
chain of four compare stages. Commit 652abec makes it a tree and the run
was stopped. Run t20 builds the top at commit 652abec on the same views
(`runs/t20.rst`). Its global route had no overflow and met setup at slow
with one corner loaded, and its detailed route ended with no violation in
1 h 14 min. Its first ECO round read setup -1.16 ns on the slow
extraction before repair and +0.056 ns on its own estimate after, and the
run was stopped in its second ECO round, so it has no final layout or
sign-off.
Run t18 (`runs/t18.rst`, commit adbf4a4) was stopped in its detailed
route at 55 violations on Metal2, not converging. The last top
that finished is that of run t17 (commit f2ad21e, partition q17), which
fails sign-off on setup (-0.828 ns at slow on the velocity loop's
crossing from `step` on `clk_half` into `loop_phase` on `clk_smp`), three
loads over 300 fF and one clock pin's slew at typical (171.7 ps against
150 ps), and whose flat checks and crossing report fail. The last top that
was signed off is that of release 1.1 (commit d16450a, run t12), which
holds none of the deskew-control mends. The deskew mends, the restored
checks, the crossing report and both deliverables are therefore not closed
at the top.

## Targets and results

The table gives each target of the specification against the release run
of release 1.0 (runs t7 and q10, flat figures of run f3) and the release
run of release 1.1, run t12, whose figures repeat those of run t11 with the
partition of run q14. The head after 1.1 has no signed-off top, so it has
no column.

| Target | Specification | Release 1.0 | Release 1.1 (t12) | Source |
|---|---|---|---|---|
| Throughput | 16 samples per sample clock | 16.000 | 16.000 | bench `workload` |
| Velocity loop latency | at most 22 `clk_smp` | 17 | 17 | RTL stage count, Samburu-MTR Velocity Loop |
| Solve-and-update latency | at most 30 `clk_qtr` | 25 by stage count, 26.9 measured at the ports | 26.9 measured at the ports | bench `latency` |
| Setup, slow corner, 3 % uncertainty | slack >= 0 | partition +0.068 ns, top +0.073 ns, flat +0.074 ns | partition +0.096 ns, top +0.070 ns, flat +0.071 ns | `signoff`, `make flat-timing` |
| Hold, slow and fast, 50 ps | slack >= 0 | partition +0.041 ns, top +0.056 ns, flat +0.029 ns in `func` and +0.019 ns in `shift` (fast) | partition +0.033 ns, top +0.045 ns, flat +0.019 ns in `func` and +0.030 ns in `shift` (fast) | `signoff`, `make flat-timing` |
| Insertion delay, synchronous clocks | at most 5.1 ns | 3.82 ns flat, slow | 4.20 ns flat, slow | `make flat-clocks` |
| Skew in a domain | 0.6 ns | 0.33 ns in `func`, 0.35 ns in `shift` (flat, slow); partition 0.222 ns | 0.521 ns in `func`, 0.546 ns in `shift` (flat, slow); partition 0.316 ns | `make flat-clocks`, `make quad-clocks` |
| Skew at crossing registers | 0.5 ns | -0.27 to 0.24 ns (flat, slow); partition 0.228 ns | -0.381 to 0.381 ns (flat, slow); partition -0.236 to 0.248 ns | `make flat-clocks`, `make quad-clocks` |
| Partition utilization | 52 % (50 to 54 %) routed | 51.96 % | 50.80 % | `make quad-utilization` |
| Channels | at most 25 um | 15.12 to 22.68 um | 15.12 to 22.68 um | `make channels` |
| Outline | 1.2:1, at most 7,928,348 um2 | 3084.48 x 2570.40 um, 7,928,300 um2 | same | `signoff` goal `die_area_um2` |
| Static IR drop | 1.5 % per level | partition 0.27 %, top 0.15 % | partition 0.21 %, top 0.16 % | `signoff` |
| Capacitance | 300 fF | worst 270.4 fF at the top | worst 291.3 fF at the top | `signoff` |
| Power | release 1.1: 78.6 mW a partition, 334.9 mW the block | 92.48 mW a partition, 394.06 mW the block | 78.19 mW a partition, 333.18 mW the block | `signoff` goal `power_mw` |
| Partition size | 17,000 cells (estimate) | 38,337 synthesized, 42,875 routed | 37,790 synthesized, 42,131 placed | sign-off figures |
| Spine size | 15,000 cells (estimate) | 23,666 synthesized, 426,027 um2 routed | 23,715 synthesized, 399,540 um2 routed | sign-off figures |
| Deliverable 1 | crossing report | every crossing positive at both corners | every crossing positive at both corners, `doc/crossing_report.rst` | `make crossing-report` |
| Deliverable 2 | scan-netlist simulation | pass on the final routed netlists | pass on the final routed netlists, Verilator from four starts and four-state in Icarus | `make deliverable2 deliverable2-fourstate` |
| Scan flush | every chain | 20 chains, 19,792 flip-flops | 20 chains, 19,794 flip-flops | `make scan-sim` |

## State

Closed (release 1.0):
- Full-size RTL of both levels (`NTAPS` = 4), bit-exact unit models, the
  closed-loop system model and unit checks.
- The self-checking testbench: twelve runs pass on RTL and on the
  synthesized and final netlists of both levels.
- `mtr_quad` (q10, rebuilt identically by the release run): **SIGNOFF
  PASS**, 28 checks, also with `--release`; mutants 26 of 30 and 15 of 20.
- `mtr_top` (t7 with its three ECO rounds): **SIGNOFF PASS**, 29 checks,
  setup and hold at every corner and mode, DRC, LVS, IR drop, capacitance,
  mutants, coverage, levels and the outline goal; figures recorded in
  `runs/signoff.csv`, and SIGNOFF PASS with `--release` (30 checks).
- Own checks of the release run, all passing: partition utilization and
  clocks, four-state check after reset, channels, flat timing, flat clocks,
  the crossing report, scan flush of 20 chains (19,792 flip-flops) and
  deliverable 2 (Verilator and four-state Icarus) on the final netlists.
- Hand-off views of both levels with their read-back, and the interface
  check, on the final layouts.
- CI runs its nine parts at once, the mutants of both levels included:
  8 min 29 s for `.ci/run` on a clean clone with an empty HOME, every part
  passing with the mutants at 26 of 30 at both levels (trial at commit
  cc14c23 on an otherwise idle machine; later commits change documents
  only).

Closed (release 1.1, commit d16450a, release run t12):
- Both power goals met, every own check passing at each corner's own
  extraction, both deliverables passing on the final netlists, and the
  hand-off views with their read-back and the interface check passing
  (run t11 on the same layouts).
- Sign-off: **SIGNOFF PASS** at both levels in the release run, the record
  of t11 and the check of the levels included.

Head after release 1.1 (section above):
- Deskew control mended in RTL, model, unit cases, the deskew bench and
  the documents, the three faults of commit 4d7db0c and the fault of
  commit f4bd8af included; specification
  corrections; restored flat checks, views, partition clocks and hand-off
  SPEF per corner.
- `mtr_quad` (layout of q21, equal in figures to q20) at commit f4bd8af:
  **SIGNOFF PASS**, 29 checks, mutants 26 of 30 (control 16 of 20);
  `antenna-quad`, `quad-utilization` and `quad-clocks` pass on it
  (crossings -0.326 to +0.326 ns against 0.5 ns).
- The loop lock count's end test, which no test caught, fails the deskew
  bench's run looplock, and the top's configuration holds it as a project
  fault.
- Mutants in CI at commit a6d03e5: top 26 of 30 (control 18 of 20),
  partition 26 of 30 (control 16 of 20).
- CI: `.ci/run` on a clean clone of commit a6d03e5 with an empty HOME
  passed every part in 16 min 42 s (`make ci`), the mutants of both levels
  included, beside the placement of run t21. Later commits change the
  verification plan, run records and the top's pin alignment, which CI
  does not run.

Open and known weaknesses:
- The top of the head is not signed off, and its layout (runs t21 to
  t21c) has not finished (see above). Run t20 (commit 652abec) was stopped in its second
  ECO round, without the mend of commit f4bd8af. Run t18 was stopped in its detailed route at 55
  violations, not converging, and run t19 after its global route. The misses
  listed in `tb/pending` are those of run t17, the last top that finished,
  built on partition q17: the velocity loop's crossing from `clk_half`
  into `clk_smp` misses setup by 0.828 ns at slow, hops from `clk_smp`
  into `clk_half` inside the partitions miss hold by up to 0.176 ns, and
  the flat clock skews exceed their targets (0.649 ns in `clk_smp`,
  crossings -0.637 to 0.673 ns). q17's slow view clocked `clk_half`
  0.34 ns after `clk_smp`, and the spine's taps followed it; q18's clocks
  it 0.073 ns after. On t18's global-route database, one corner loaded,
  the same crossing from `step` into the phase accumulators still reads
  -0.061 ns at slow, with those registers up to 1 mm apart. A copy of
  `step` beside each accumulator, or a region for them, has not been
  tried (`runs/t18.rst`).
  Until a top is signed off, the crossing report document stays that of
  run t11, and deliverable 2 and the hand-off views of the head stand on
  the t17 layout, which fails sign-off and holds the deskew RTL of commit
  3cb1d68.
- A clean `make signoff` of commit fd59d8d failed the top on items that
  the open-items list did not hold: power 338.94 mW against at most
  334.9 mW, cell area 443,310 um2 and 1,138 excepted endpoints against the
  399,540 um2 and 712 recorded from run t11, and setup -7.068 ns. Its
  layout was not kept here. The setup path and the cause of the excepted
  endpoints are not found. The early run on the head's synthesized top
  with the partition views of run q19 counts 676 excepted endpoints, so the
  rise comes with the layout's netlist. Each stands in `tb/pending` with
  its figure until a top with the mends signs off, whose figures then
  renew the record.
- `antenna-top` has not yet read a top's GDS, because no top with the
  partition's diodes has finished its layout.
- The deskew bench's run period1024 fails with seed 2, on the RTL of
  commit f4bd8af and of the commit before it alike: track 7 raises NOMARK
  at the block-5 start as well as at the block-4 start, whose mark it
  misses (`start of block 5: NOMARK 0x0080, 0x0000 expected`). Seeds 1 and
  3 to 5 pass, and sign-off runs seed 1. The cause has not been followed.
- The spine unit check's `regs_tb` no longer builds, since `regs` gained
  its scan enable port (commit 96c8182); `clk_rst_tb` and `top_tb` pass on
  the head. It is a local check outside CI and sign-off.
- The deskew control's late window counts from the round's first found
  flag, or from the first flag raised after a close without a start, so a
  round opened by a false mark less than 480 samples before the block's
  own marks, with no close between them, shortens the window of that
  block's start. A late track that is not aligned then takes a later start
  (Samburu-MTR Deskew and Partition Logic, section 7). No directed case
  shows it.
- Control mutants that no bench catches at the partition of run q20:
  `suspect` held at 1, a bit of the stuff count's increment inverted,
  the load condition of the odd-position byte held at 1 and `keep_drop`'s
  record test at 1 (which gives the design's own outputs, Samburu-MTR
  Verification, section 5.5); at the
  top the drop record and `skip_seen` never reset (which cannot act,
  Samburu-MTR Verification, section 5.5). The late capture's `~start` held
  at 0 (track 11), which survived at commit f6c01b7, is caught by the
  deskew bench's run `enablejoin` since commit 6bbbaac.
- The deskew bench's runs `moveback` and `movewest` reach the move guard
  only with a backlog of 38 to 41 words on their port. A change of the
  read or start latency needs that backlog set again (Samburu-MTR
  Verification, section 5.5). A trial with the four backward steps of
  `moveback` in block 3 in place of block 2 left every track one symbol
  ahead until the next drop, with no stuff overflow reported. It looks like
  a cycle slip of the timing loop and was not followed further.
- One case of the deskew control cannot be decided from mark times. It is
  the limit that Samburu-MTR Deskew and Partition Logic, section 7, gives,
  and the only case in which the streams are not aligned in content
  (Samburu-MTR Ports and Registers, section 1.2).
- An aligned track that slips by more than 8 symbols while it is in
  dropout across its mark keeps the mark found after the start, as the
  deskew specification gives (sections 1.2 and 4.2). At a block period of
  608 symbols that mark is still found at the next round, where a mark due
  a block before the held due reads as later and settles the track, so it
  raises NOMARK at two starts, is moved back a block and overflows once
  before its next late mark aligns it (deskew bench run `fadeslip`, which
  leaves those three events uncompared). Only that track's data is
  affected. A rule that drops such a mark and marks the track as off, as a
  start that finds it off does, would realign it at the next start. It
  would be a new rule and was not made.
- The crossing report document (deliverable 1) is that of run t11, made by
  the flat checks before they kept the antenna diodes. Run f4 made it again
  on the same layouts with the restored checks: every crossing stays
  positive and no slack moved by more than 5 ps (`runs/f4.rst`).
- The tops of runs t11 and t12 were built on partition views
  written from the flow's nominal extraction at every corner. The flow
  writes each view on sign-off's extraction of its corner, one corner a
  session, where the slow view clocks the partition's registers 0.02 to
  0.07 ns later and the fast view 0.01 to 0.03 ns earlier (run f4,
  `runs/f4.rst`). Runs t16 and t17 are built on those views of partition
  q17, and run t18 on those of q18. No top on them has been signed off,
  and only the slow corner's setup has been read on the extraction of t16
  and t17 (above).
- The release bars of sign-off (`--release`) count only the locked
  testbench, which catches 24 of 30 mutants at the partition and 25 of 30
  at the top against a bar of 26 in release 1.1, and 21 and 24 of 30 at
  the head. The gates moved the draw, and the locked
  testbench misses new mutants in the block error accumulator and one
  clock gate's inverted clock. The second bench catches them, but sign-off
  counts no second bench at a release, so neither level can pass the
  release bars until the locked testbench itself changes.
- Control mutant 96 of the top's draw at commit 25ce19d, the spread
  bound's qualifier held at 1, survived there. The draw at commit 5f29628
  does not hold it. It acts only when a start without
  an aligned mark, or its late window, finds an aligned track without a mark
  480 to 511 symbols past the last held due. A family of about 130 model
  scenarios of that form (aligned tracks faded without marks, tracks that
  are not aligned enabled later, one of them late in dropout, at
  `BLK_LEN` 928) gave the same results with and without the mutant, so no
  case for it exists yet.
- Mutants that no bench catches at the head: at the partition the late
  start in the cycle of a start, the due of an unaligned track, the Farrow
  `not` in the `h1` rows and the starved flag at a fill of 896; at the top
  the divider overflow,
  the dropout envelope LSB, Farrow sum bit 2 and `off_apply_q` never reset
  (Samburu-MTR Verification, sections 5.3 and 5.4).
- The second bench decodes the mark or first data symbols of one to three
  tracks wrongly in six of the 14 solves of its run `fit`, which it then
  leaves unjudged, and the 18 to 21 cycle window of its run `pins` was
  measured on this design, not derived (Samburu-MTR Verification, section
  5.4).
- Scan flush: the flush bench starts its stream after two shift cycles,
  since chains that begin on a gated flip-flop lost the marker's first bit
  at time zero in simulation. With it all 20 top chains (19,794
  flip-flops) pass on the final netlists of run t11.
- Release 1.0: the top's `make signoff` run judged its record check against the
  figures of run t6 and failed it. A run with `--record` then wrote the
  figures of run t7, and the release run compared against them.
- The `lock` check is not applicable in a checkout outside the project's
  workspace, where the locked copies cannot be compared, and passes in
  the workspace.
- Deliverable 2 simulates the top with its four partitions. The partition
  alone has no clock divider, so the divided-edge and apply checks are not
  run on it; its final netlist runs the bench in sign-off's gatesim and the
  scan flush.
- The solver's own clamp of the offset to 0x0BFF can never act, because
  the register file already limits OFF_CLAMP to that value.
- Loop pull-in is below 0.5 %, so speed steps above 0.3 % must be ramped;
  roll-off 0.10 with amplitude 32 below the top rate is a listed miss.

The flat checks and the crossing report of release 1.0 were read again
with sign-off's extraction of each corner for both levels (run f3,
`runs/f3.rst`), where the release had read the flow's one typical
extraction at both corners. Every flat and crossing figure holds at both
corners. The thinnest is flat setup at slow, +0.074 ns on the divider's
run path, which sign-off of the top also gives (+0.073 ns). The release
1.0 flat figures of the tables above are those of run f3.

Figures of release 1.0 are from its release run t7 (records in
`runs/t7.rst`, `runs/runs.csv` and `runs/signoff.csv` at commit 4dae82c),
on the flow of commit 49f67ed. Figures of release 1.1 are from its release
run t12, the clean `make signoff` of commit d16450a (`runs/t12.rst`), which
repeats every sign-off and own-check figure of run t11 (`runs/t11.rst`);
the power breakdown, the `--record` run and the hand-off views were made on
the layouts of t11. Figures of the head are from runs q17 to q21, t13 to
t21 and f4 and name their commits there, and those of the deskew tests
from the unit check and bench builds of commit f4bd8af.

### RTL freeze

The RTL is frozen at commit 0e2bebb. After the freeze an RTL change needs a
reason from a report, a review or a failing test. Two such changes are in
commit 98b1a05: `rst_n` enters one two-stage reset synchronizer and nothing
else (sign-off crossings, run t5), and the four `off_apply` strobe
flip-flops are kept apart in synthesis (they had been merged into one).
Release 1.1 changes the RTL in commit f4db8e4 for the power report of
release 1.0 (`doc/power.rst`, section 1): the 20 clock gates a partition,
which change no port's behaviour, and for the top's timing report of run t7
the divider's own run synchronizer. The outline is fixed with
it, as derived in the implementation document (Samburu-MTR Physical
Implementation, sections 2.1 and 3.1) from the routed growth of run q8:

| Figure | Value | Source |
|---|---|---|
| `mtr_quad` routed standard-cell area | 636,446 um2 (42,875 cells) | q10 |
| `mtr_quad` macro area | 230,082 um2 (four SRAMs) | q10 |
| `mtr_quad` outline and utilization | 1360.32 x 1254.96 um, 51.96 % routed | q10 |
| spine area | 426,027 um2 of standard cells (30,084 cells, 2,119 of them antenna diodes), spine and edge channels | t7 |
| die | 3084.48 x 2570.40 um, 7.928 mm2, 1.2:1 | implementation document, section 3.1 |
| channels | 15.12 um between partitions, 20.16 and 22.68 um at the edges | `make channels` |

## Use

The test command is `make ci`. It lints the RTL, runs the benches, the
mutants and the coverage of both levels under `signoff`, takes `mtr_quad`
through placement with the constraint and floorplan checks, and runs
`signoff run --early` on both levels. Its nine parts run at once, each with
its log in `build/ci`. A trial of `.ci/run` on a clean clone with an empty
HOME took 8 min 26 s on the idle 15-core machine (commit 3ddbd92), 13 min
58 s at commit 062fc95, 19 min 58 s at commit 8b8f204 beside a
detailed route of eight threads, and 17 min 48 s at commit 5f29628 beside
the detailed route of run t20, with every part passing and the mutants of
both levels at 26 of 30.

| Command | Result |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and every own check, the partition's sign-off beside the top's layout and the top's beside the own checks; fails unless every level gives SIGNOFF PASS and every check passes (3 h 08 min in run t11, 4 h 48 min in run t12 beside other runs) |
| `make handoff` | GDS, LEF, Liberty and sign-off's SPEF per corner, netlist and SDC of both levels in `build/handoff` |
| `make -f flow/flow.mk quad-views` | `mtr_quad` to GDS, sign-off's extraction of it at each corner, and its timing views, one corner a session on that corner's extraction |
| `make -f flow/flow.mk top-eco` | `mtr_top` to GDS on the routed partition, then its three ECO rounds |
| `make handoff-views handoff-check interface-check` | hand-off views from the results as they stand, their read-back, the interface document against the netlists |
| `make quad-utilization quad-clocks channels` | partition utilization, partition clocks, channel widths |
| `make flat-timing flat-clocks crossing-report` | flat timing and clock figures of both levels on their netlists with the antenna diodes and sign-off's extraction of each corner, deliverable 1 |
| `make scan-sim deliverable2 deliverable2-fourstate xcheck` | scan flush of every chain, deliverable 2 in Verilator and four-state in Icarus, four-state check after reset |
| `make picture` | the layout picture above |

The project needs these tools on the machine: `signoff` (the sign-off
command), OpenROAD-flow-scripts with OpenROAD and Yosys, OpenSTA (`sta`),
Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench (locked) and the open-items list `tb/pending` |
| `model/` | bit-exact reference models and the closed-loop system model |
| `tests/` | unit checks, scan flush, deliverable 2, the four-state check and generated test inputs |
| `constraints/` | SDC for `func` and `shift` at both levels |
| `flow/` | ORFS configurations and Tcl hooks |
| `scripts/` | own checks, the crossing report and the picture |
| `signoff/` | sign-off configurations and locked limits |
| `doc/` | specification, interface, implementation, verification, review, crossing report, integration |
| `runs/` | run table and run records |
