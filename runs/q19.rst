.. ===========================================================================
.. q19.rst
.. Partition with SRAM antenna diodes, strict antenna check
.. ===========================================================================

Run q19: partition with SRAM antenna diodes
===========================================

Run q19 built ``mtr_quad`` from commit 3490a5b with eight flow jobs, on a
new machine with an empty build folder. Its RTL is that of run q18. The
one change of the flow is the partition's hook before global routing,
which now places an ``sg13g2_antennanp`` below or above each SRAM at the x
of every SRAM input pin and one beside every gate that an SRAM output
drives, within the Liberty fanout limit of 8::

   [INFO FLW-0951] 166 antenna diodes beside the input pins
   [INFO FLW-0954] antenna diodes: 718 at SRAM inputs, 64 at gates driven by SRAMs

The strict antenna check of the final GDS, the kit's antenna deck edited so
that a diode or driver protects only the metal that joins it to the gate,
with the SRAMs' own metal and gates read from the GDS (``make
antenna-quad``), found no gate above the ratio of 200::

   ANTENNA: .../mtr_quad/base/6_final.gds top mtr_quad: 0 gates above 200, 0 above 220
   ANTENNA PASS

The partition GDS of commit fd59d8d's clean build, without these diodes,
had ratios of 246 to 257 on five SRAM address pins by the same deck.

Flow
----

Clock tree 13 min 43 s, global route 2 min 51 s and detailed route 10 min
48 s, with no overflow and no violation, and no antenna violation after
one repair round. The root balance swapped nothing (``clk_smp`` 1.453,
``clk_half`` 1.522, ``clk_qtr`` 1.626 ns at slow), and the hold ECO found
no pin under its margin. The flow's final report reads setup +0.13 ns.

The partition was not signed off, because its RTL is superseded by that of
run q20, which carries the same hook.

Partition views at the top
--------------------------

``signoff run signoff/mtr_top.toml --early`` on the top synthesized from
commit 4d7db0c, with the q19 views as the partition's LEF and Liberty,
gives::

   figures: timed_endpoints=9761 exceptions=10 excepted_endpoints=676 max_delays_ns=37.778

The final top of a clean ``make signoff`` of commit fd59d8d read 1,138
excepted endpoints, and that of release 1.1 read 712 (run t11). With the
partition views counted here, the difference comes with the layout's
netlist, and its cause is not found.
