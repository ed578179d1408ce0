.. ===========================================================================
.. q17.rst
.. Partition with the late window and its hold ECO
.. ===========================================================================

Run q17: partition with the late window and its hold ECO
========================================================

Run q17 built ``mtr_quad`` from commit 3cb1d68 with six flow jobs, in a
checkout of its own, started at 04:05 UTC on 2026-12-27. Its RTL carries
the late window of the deskew control (Samburu-MTR Deskew and Partition
Logic, section 1.2): the new input ``dsk_window`` registered at the pin,
the join of a track that is not aligned in that window, and the due limit
of 480 symbols. ``dsk_read`` loses its own window counter. The floorplan,
pins, grid, clock and repair scripts are those of q16, and the new pin is
placed with the other ``dsk_*`` pins by its name. The flow took 60 min to
the final layout, and the views on sign-off's extraction of each corner
another 8 min.

Sign-off of that layout (four jobs, in the run's checkout at commit ace9d9f,
whose partition RTL is that of 3cb1d68 with the deskew bench's runs
``resetlate``, ``latejoin`` and ``alldrop``) passed every check but one::

   FAIL  slack        40 of 42 items passed, 2470 s
           fail hold/func/fast_1p32V_m40C: -0.010845 ns (at least 0), g_track[1].u_fifo/wr_count[1]$_DFFE_PN0P_/Q
                to g_track[1].u_fifo/u_sram/u_macro/A_ADDR[0]; 1 of 8876 endpoints miss, by 0.01085 ns in all
   PASS  mutants      2 of 2 items passed, 3195 s

The path runs from the write counter through a ``sg13g2_buf_1`` to the
SRAM's write address, and the flow's hold repair, on its own estimates with
a margin of 0.1 ns, had not seen it. The partition flow therefore gained a
hold ECO on sign-off's fast extraction (``quad-eco``), the stage before the
views. Its first form (commit ace9d9f) left the miss in place. Its repair
found three endpoints under the margin of 0.03 ns, reported the SRAM pin at
+0.046 ns afterwards and inserted its two buffers on other nets, and a
second sign-off (commit ace9d9f, four jobs) read the same -0.0108 ns again:
the repair times the nets it touches on placement estimates in place of the
extraction. In its second form (commit e5a6c5e) a macro input under the
margin on the extraction first gets a delay cell of its own, and the
repair takes the rest. On the layout of the first round it put one
``sg13g2_dlygate4sd1_1`` ahead of that pin and one hold buffer elsewhere,
and routed four nets again with no violation and no antenna fault::

   [INFO FLW-0974] g_track[1].u_fifo/u_sram/u_macro/A_ADDR[0]: hold -0.011 ns
   [INFO FLW-0975] 1 delay cells at macro pins
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0972] 4 nets routed again

The result carries both rounds, as a clean build would not: a clean build
runs the ECO once, in its second form, on the flow's final layout. Its
final files replaced the base's, and the views were written again on the
new extraction. They differ from the views before the ECO by up to 6 ps in
the clock-tree latencies at the partition's clock pins. The top of run t16
was built through its tree on the views before the ECO
(``runs/t16.rst``).

Sign-off of the partition after the second round (four jobs, ``--record``,
in the run's checkout at commit 716e022, whose partition RTL and benches
are those of the head)::

   PASS  slack        42 of 42 items passed, 1760 s
   PASS  mutants      2 of 2 items passed, 2246 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mtr_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks pass on that layout. ``quad-utilization`` gives 51.63 %.
``quad-clocks`` gives an insertion delay of at most 1.957 ns, a skew of at
most 0.331 ns in a domain and crossings of -0.453 to +0.489 ns at the slow
corner, against 0.5 ns, in both modes. The crossings are 0.14 ns wider than
those of q16.

The table gives the figures of q16, of q17 before its ECO and of q17 after
it, from sign-off.

============================== ========== ========== ==========
Figure                         q16        q17 before q17
============================== ========== ========== ==========
power, workload                78.50 mW   78.47 mW   78.48 mW
setup slack, sign-off          +0.029 ns  +0.096 ns  +0.095 ns
hold slack, sign-off           +0.025 ns  -0.011 ns  +0.051 ns
cell area                      629,390    630,880    630,941 um2
synthesized cells              39,189     39,320     39,320
wire length                    1.47 m     1.46 m     1.46 m
utilization                    51.54 %               51.63 %
flow time                      49 min     60 min
============================== ========== ========== ==========

The mutant check over all modules catches 26 of 30, and the control draw
17 of 20 before the ECO and 18 of 20 with the runs ``dropsodd``,
``oldmark`` and ``fadeslip``. The control mutant that stops a track that is
not aligned from joining in the late window is caught by the run
``latejoin``. By the locked testbench alone the draw over all modules
catches 70 %, which is what binds at a release.
