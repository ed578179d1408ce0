.. ===========================================================================
.. t19.rst
.. Top with the last deskew mends, stopped after global routing
.. ===========================================================================

Run t19: top with the last deskew mends
=======================================

Run t19 built ``mtr_top`` from commit 4d7db0c on the views of partition
q20, with eight flow jobs, from synthesis, in the worktree of run q20. It
was stopped in its detailed route, because its global route showed a
setup path in the new spread logic of the deskew control that an RTL
change removes (commit 652abec, run t20).

Synthesis gave 32,806 cells, against 31,855 in run t13 before the last
two sets of deskew mends. The clock tree step took 36 min 22 s and the
global route stage 7 min 58 s. Global routing ended with no overflow,
Metal2 at 49.8 % of its capacity, and the antenna diodes before it were::

   [INFO FLW-0996] antenna diodes: 664 at partition inputs, 1042 at gates driven by partitions
   [INFO FLW-0995] antenna diodes: 1527 at gates over 400 um from their drivers

The repair after global routing stopped at -0.986 ns on
``u_dsk_ctrl.passed_q[15]`` (RSZ-0062). With the slow corner alone on the
global-route estimate, the three worst endpoints are ``passed_q`` bits::

   Startpoint: u_dsk_ctrl.window_left[0]$_DFFE_PN0P_
   Endpoint: u_dsk_ctrl.passed_q[15]$_DFF_PN0_
                                       15.365   data arrival time
                                       14.200   data required time
                                       -1.165   slack (VIOLATED)

The path runs through about 10 levels of the decode of ``window_left``,
the due's reference mux, the 10-bit difference and four compare-and-select
stages in a chain, about 7 ns of logic on ``clk_half``. The next
paths, on the velocity loop's reset, held +0.43 ns. The flow's two-corner
session read hold -2.48 ns. Sign-off and the ECO judge hold with one
corner loaded, and that figure was not read further here.

Commit 652abec makes each partition's maximum a tree of two levels and
keeps the window's open flag in a register of its own, with the behaviour
unchanged (deskew unit check 39 of 39 against the model).
