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
