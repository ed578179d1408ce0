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
given below.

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
