.. ===========================================================================
.. t21.rst
.. Top with every deskew-control mend on the partition of run q21
.. ===========================================================================

Run t21: top with every deskew-control mend
===========================================

Run t21 builds ``mtr_top`` from commit f4bd8af, which holds every
deskew-control mend, on the views of partition q21
(``make -f flow/flow.mk top-eco FLOW_JOBS=8`` in a clean worktree of that
commit, its partition results linked from the worktree of q21). It started
at 11:54 on the day of q21.

========================== ==================================================
Stage                      Result
========================== ==================================================
synthesis                  30,076 cells (Yosys report), about one minute
floorplan and placement    five minutes; 392 edge pins level with their partition pins, 816 port buffers beside their pins
clock tree and repair      1 h 0 min 47 s
global route               stopped after pin access (1 min 54 s) on GRT-0080
========================== ==================================================

The global route stopped on two pairs of west edge pins at one position::

   [WARNING GRT-0031] At least 2 pins in position (0.00um, 1916.36um), layer Metal3, port smp_w_data[18].
   [WARNING GRT-0031] At least 2 pins in position (0.00um, 1895.36um), layer Metal3, port smp_w_data[17].
   [ERROR GRT-0080] Invalid pin placement.

A read of the failed database showed ``smp_w_data[8]`` at the position of
``smp_w_data[18]`` and ``smp_w_data[17]`` at that of ``smp_w_data[9]``.
The pin placer had placed all four apart. ``mtr_top_pin_align.tcl`` moves
an edge pin level with the partition pin that its net reaches, and it
moved ``smp_w_data[8]`` and ``[17]`` onto the slots of ``[18]`` and
``[9]``, whose nets it could not follow to a partition pin, so they kept
their places. Commit d695449 moves such a pin to the nearest slot two
track pitches from every other pin of its edge and layer, and stops the
stage if two edge pins still share a position. On this run's failed
database the check alone fails on the four pins, and the script moves five
pins off taken slots and then passes.

Runs t21b and t21c
------------------

The same worktree, checked out at commit d695449, started the top again at
14:23 from placement, whose hook changed. Its alignment moved 370 of 392
edge pins off their partition pins' level, because d695449 judged slots at
two track pitches and against the places of pins still to be moved::

   [INFO FLW-0984] 392 edge pins level with their partition pins, 370 of them moved off a taken slot

That defeats the alignment's purpose, straight routes across the edge
channel, so t21b was stopped in its clock tree step at 14:57. Commit
cf869e0 lets the pins to be moved give up their slots first and steps one
pitch; on t21b's database before the alignment it moves 2 of 394 pins off
a taken slot. Run t21c started from placement at that commit at 14:58. Its
clock tree step takes about an hour, so it cannot reach a routed,
signed-off layout within the time left to it here: this record gives no
layout, sign-off, flat check, crossing report, strict antenna check of the
top's GDS or deliverable of the mended top.

Run t21c reached its detailed route: 4 of 392 edge pins moved off a taken
slot, the global route ended with no overflow (Metal2 48.12 %, Metal3
35.43 %, Metal4 43.01 %, TopMetal1 37.09 %), with 664 diodes at partition
inputs, 1,059 at gates driven by partitions and 1,311 at gates over 400 um
from their drivers. The flow's two-corner report after global route reads
setup -0.69 ns and hold -2.61 ns (hold is left to the ECO's fast round);
the one-corner slow setup was not read. The run had not finished its
detailed route when this was recorded.
