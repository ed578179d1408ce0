.. ===========================================================================
.. t20.rst
.. Top with the spread logic as a tree
.. ===========================================================================

Run t20: top with the spread logic as a tree
============================================

Run t20 builds ``mtr_top`` from commit 652abec on the views of partition
q20, with eight flow jobs, from synthesis, in the worktree of run q20
(``make -f flow/flow.mk top-eco``). It was started at 19:00 UTC on
2026-12-29 after run t19 was stopped.

The run had not finished when this record was written. Its state then is
given below. The clock tree step took 31 min 30 s and the global route
stage 2 min 24 s.

Global route
------------

Global routing ended with no overflow, Metal2 at 48.6 % of its capacity.
The flow's repair in its two-corner session stopped at -0.652 ns on
``u_vloop.pair[37]`` with 6 violating endpoints (total -1.75 ns). Read
with the slow corner alone on the global-route estimate, in a session of
its own on ``5_1_grt.odb``, every path meets setup::

   worst slack max 0.00
   tns max 0.00

The thinnest endpoints are ``u_dsk_ctrl.window_open`` at +0.002 ns on
``clk_half``, from ``passed_q[20]`` through the maximum of the four
partitions, the spread's compare and the window's next count, and the
velocity loop's ``loop_phase[46]`` at +0.059 ns on ``clk_smp``. The
spread logic's path of run t19 (-1.165 ns) is gone. The detailed route
was started on this database.

Detailed route and the first ECO round
--------------------------------------

The detailed route went from 37,384 violations to none in 22 rounds and
1 h 13 min 57 s, where run t18 held at 55 after 4 h 20 min, and left no
antenna violation::

   [INFO DRT-0199]   Number of violations = 37384.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The first ECO round (slow corner, on the extraction of the routed base)
read setup -1.16 ns and a total of -13.36 ns before its repair. Its path
was not read here. The round's slew and capacitance repair on the
global-route estimate inserted 110 buffers, and its setup repair resized
5 cells and inserted 2 buffers, ending at +0.056 ns on its estimate
(``u_dsk_ctrl.window_open``). It routed 238 nets again with one round of
antenna repair. The reset synchronizer's ``RESET_B`` pins read a slew of
2.84 ns against 2.51 ns before the round. The second round (sizing on the
extraction) was running when the run was stopped, so the top has no final
layout, extraction, sign-off, flat checks, crossing report or deliverable
on this RTL.
