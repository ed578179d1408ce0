.. ===========================================================================
.. t15g.rst
.. Global-route settings on the placement of run t15
.. ===========================================================================

Run t15g: global-route settings on the placement of run t15
============================================================

Run t15g took copies of the tree database of run t15 (``4_cts.odb`` of
commit 30bb855) through the flow's global-route step with copies of the
pre-route hook, on 2026-12-27 from 03:45 UTC, eight threads at most, beside
other runs. Variant v0 used t15's own settings and repeated t15 exactly (14
rounds, the same demand per layer). It asked why each detailed route of t15
was slow and why three antenna rounds followed it.

A reserve takes whole tracks off each 7.2 um edge, rounding down. An
upright edge holds 15 Metal2, 15 Metal4 and 3 TopMetal1 tracks, so a
TopMetal1 reserve of 0.1 took a third of that layer, and t15's spine edges
had 26 tracks (11 + 13 + 2). The variants are listed below, with lengths as
demand times 7.2 um.

======= =============================== ========== ====== ====== ======== =================================== ========================
Variant Reserve M2 / M3 / M4 / M5 / TM1 Far diodes Tracks Rounds Overflow Length M2 / M3 / M4 / M5 / TM1 (mm) Setup after repair
======= =============================== ========== ====== ====== ======== =================================== ========================
v0      0.25 / 0.3 / 0.1 / 0.1 / 0.1    none       26     14     0        871 / 617 / 887 / 73 / 117          -0.026 ns
v1      0.4 / 0.3 / 0 / 0 / 0           none       27     3      0        659 / 591 / 1,029 / 62 / 190        -0.021 ns
v2      0.45 / 0.3 / 0 / 0 / 0          none       26     8      0        614 / 600 / 1,056 / 71 / 204        -0.019 ns
v3      0.4 / 0.3 / 0.05 / 0 / 0        2,230      26     30     2        702 / 661 / 987 / 95 / 173          stopped in repair
v4      0.4 / 0.3 / 0 / 0 / 0           2,230      27     3      0        not measured                        incremental route failed
v5      0.4 / 0.3 / 0 / 0 / 0           1,666      27     3      0        663 / 592 / 1,031 / 65 / 185        -0.113 ns
======= =============================== ========== ====== ====== ======== =================================== ========================

The 127 nets that failed the antenna check after t15's detailed route are
long north-south nets of the spine, most failing on Metal4, and 131 of
their 146 failing pins lie more than 400 um from the driver. At global
route they all passed with large headroom, since the check there counts
the driver's diffusion on the net, so a ratio margin in the repair at
global route would have needed over 76 % to catch them. v3 to v5 place a
diode beside each gate more than 400 um from its driver before global
routing. v3 and v4 did so on every such gate; v4's repair then buffered
368 nets and its incremental route failed (GRT-0116). v5 keeps each net
within the fanout limit of 8.

v5 was routed in detail with eight threads and compared with t15. The
elapsed times are inflated by a machine load of 13 to 16 on 15 cores.

=============================== ========================================== ==========================================
Step                            t15                                        v5
=============================== ========================================== ==========================================
first detailed route            35,404 to 0 in 14 rounds, 1 h 29 min       34,287 to 0 in 15 rounds, 2 h 04 min
CPU time of that route          7 h 00 min                                 9 h 25 min
Metal2 after that route         831,920 um                                 724,557 um
antenna round 1                 127 nets, 23 min                           22 nets, 13 min
antenna round 2                 16 nets, 8 min                             1 net, 2 min
antenna round 3                 5 nets, held at 45 violations, stopped     not needed
route stage                     did not end                                2 h 25 min, no violation, no antenna fault
=============================== ========================================== ==========================================

Part of v5's extra CPU time went into upper-layer violations of the first
round, gone by the second, and the rest into 22 Metal2 shorts at x 1,504
to 1,532 um and y 1,409 to 1,434 um, which took about 33 minutes.

Setup is worse with the far diodes, each of which is a load: -0.113 ns at
the end of v5's repair against -0.021 ns for v1. The cause was not traced.
v1 was not routed in detail, so the effect of the reserve on detailed
routing alone is not known, and no variant was extracted, taken through the
ECO or signed off. The settings of v5 went into the flow (commit 8cddeaa).
