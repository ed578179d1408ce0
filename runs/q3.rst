.. ===========================================================================
.. q3.rst
.. Partition clock periods that drift apart
.. ===========================================================================

Run q3: clock periods written back at four decimals
===================================================

The partition's ``clk_qtr`` limit is 22.2223 ns and its design target is the
same, so ``clk_smp`` and ``clk_half`` were set to a quarter and a half of it
(5.555575 and 11.11115 ns). A small OpenSTA test had shown that exact
multiples time each crossing as one ``clk_smp`` period, while 22.2223 against
4 x 5.5556 ns is timed against a 0.1 ps edge pair (-0.43 ns on two
flip-flops).

The flow rewrites the SDC with ``write_sdc`` after synthesis, which keeps four
decimals, so the later stages read 5.5556 and 11.1112 ns again:

::

   [WARNING STA-1010] No common period was found between clocks clk_smp and clk_half.
   [WARNING STA-1010] No common period was found between clocks clk_smp and clk_qtr.

Placement of RTL commit 2aad3f8 ended with WNS -3.98 ns and TNS -796 ns, all
of it on crossings. The periods are now 5.5555, 11.1110 and 22.2220 ns, exact
multiples at four decimals and within every limit and target.

================================= ============ ============
Figure                            q3           q4
================================= ============ ============
WNS (slow)                        -3.98 ns     +0.030 ns
TNS (slow)                        -796.44 ns   0.00 ns
================================= ============ ============

Run q4 also carries RTL commit 62f80db, in which the Farrow multiply-adds and
the deskew count mask were re-pipelined, so the two changes are not separated
in these figures.
