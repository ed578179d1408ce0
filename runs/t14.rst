.. ===========================================================================
.. t14.rst
.. Top with the held vote, stopped at global route
.. ===========================================================================

Run t14: top with the held vote, stopped at global route
========================================================

Run t14 built ``mtr_top`` from commit e541715 with eight flow jobs, on the
routed partition of run q16 and its views of each corner's extraction,
copied into a checkout of its own. Its deskew control holds the round's due
and counts one partition's candidate against it in every cycle (commit
e51014a), and its flow closes the channels outside the spine to global
placement (commit e541715).

1. Placement
------------

The channel blockages did what run t13 had lacked. The cells of the
detailed placement are counted below by region.

========================== ========== ========== ==========
Region                     t12        t13        t14
========================== ========== ========== ==========
spine                      25,015     27,958     28,642
channel between partitions 51         520        0
edge channels              526        1,910      531
========================== ========== ========== ==========

Synthesis gave 30,741 cells, of which the flow's floorplan stage removed
6,161 buffers, against 31,855 and 6,389 in run t13.

2. Global route
---------------

After the clock tree the top missed setup by 2.563 ns, every violating
endpoint in the deskew control's held due::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -2.563 | -194.3 | -27.9 | 22 | u_dsk_ctrl.vote_due_q\[9\]$_DFFE_PN0P_/D

The path runs from the held due's count through the choice of the next
candidate and that candidate's count, and timing-driven placement had drawn
the due registers of the south partitions north to keep it short: they lay
between y = 1,287 and 2,020 um, against 747 to 1,986 um in run t12, where
each partition's pins are. 1,051 nets crossed y = 1,800 um against 823 in
t12, and global route kept 7,802, 5,740, 9,497, 2,447 and 2,701
overflowing edges after 5 to 25 extra iterations, nearly all vertical in
the spine between y = 1,700 and 1,900 um, the band of the north partitions'
deskew, status and configuration pins. Run t12 had 48 after five and none
after 20. The run was stopped at the 29th iteration.

3. Fix
------

Commit 30bb855 registers the candidate due, so that the two counts run in
parallel and neither depends on the other in one cycle, and latches the
start position from the held due on ``go``, so that the held due no longer
waits for the start decision. In a wire-free timing of ``dsk_ctrl`` alone
the worst path went from -1.25 ns to +3.46 ns and is then the pick tree of
release 1.1. Run t15 builds the top of that commit.
