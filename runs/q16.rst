.. ===========================================================================
.. q16.rst
.. Partition with the mended deskew control
.. ===========================================================================

Run q16: partition with the mended deskew control
=================================================

Run q16 built ``mtr_quad`` from commit c24ee2a with five flow jobs, in a
checkout of its own, started at 16:47 UTC on 2026-12-26 beside the release
run of release 1.1. Its RTL carries the deskew control of commits 2151cde
and c24ee2a (Samburu-MTR Deskew and Partition Logic, sections 1 and 4): the
new ``dsk_aligned`` outputs, the written due of an aligned track without a
mark, the member test of 8 symbols, the ahead state, the late window and
the read count on ``dsk_have`` while no track is counted. The floorplan,
pins, grid, clock and repair scripts are those of q14. The flow took
49 min. An earlier start on commit 5972eb0 was stopped at its clock tree
when the review of that RTL led to c24ee2a.

Sign-off of its final layout (``signoff run signoff/mtr_quad.toml``, four
jobs, in the run's checkout) passed every layout, timing, electrical and
function check but two::

   FAIL  mutants      1 of 2 items passed, 2073 s
           fail all: 76.667 % (at least 85), 23 of 30 caught
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 6.2939e+05, recorded as 6.1697e+05 (within 1.23e+04)
           fail synth_cells: 39189, recorded as 37790 (within 756)
           fail wire_length_um: 1.4674e+06, recorded as 1.4136e+06 (within 2.83e+04)

The mutant count is that of the commit's benches. With the deskew bench
added later (commit 68750be, Samburu-MTR Verification, section 5.5) the
partition's draw over all modules reaches 25 of 30 and its control draw
passes, and the miss stands in the open-items list. The record compares
with release 1.1, whose RTL has no mended deskew control, so its growth is
that of the new logic, about 350 cells a track.

The table gives the figures of q14 (release 1.1) and q16.

============================== ========== ==========
Figure                         q14        q16
============================== ========== ==========
power, workload                78.19 mW   78.50 mW
setup slack, sign-off          +0.096 ns  +0.029 ns
hold slack, sign-off           +0.033 ns  +0.025 ns
cell area                      616,969    629,390 um2
synthesized cells              37,790     39,189
wire length                    1.41 m     1.47 m
utilization                    50.80 %    51.54 %
clock skew, slow               0.316 ns   0.306 ns
flow time                                 49 min
============================== ========== ==========

The power goal of 78.6 mW a partition still holds, by 0.10 mW. The own
checks ``quad-utilization`` and ``quad-clocks`` pass (crossing skew
-0.247 to +0.234 ns at slow). Its views were then written on sign-off's
extraction of each corner (``make -f flow/flow.mk quad-views``), and the
top of run t13 is built on them.

Sign-off at commit 67f3a74
--------------------------

The layout of q16 was signed off again at commit 67f3a74, whose partition
RTL is that of c24ee2a, with the held vote of the deskew control in the
top's RTL and the deskew bench's runs ``moveback`` and ``movewest`` (four
jobs, ``--record``, in the checkout of run t14)::

   PASS  mutants      2 of 2 items passed, 2282 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals that of the first sign-off but the power, 78.499 mW
against 78.4989 mW, on the activity of the new benches' RTL. The
recorded figures are those of this run. The mutant check reports 70 % by
the locked testbench alone, which is what binds at a release.
