.. ===========================================================================
.. integration.rst
.. Notes for chip integration of Samburu-MTR
.. ===========================================================================

=================================
Samburu-MTR Integration Notes
=================================

1. Hand-off views
=================

The block is delivered as the hard macro ``mtr_top`` with the partition
``mtr_quad`` inside it. The views below are built by ``make views`` from a
clean checkout. Figures and the state of sign-off are given in the README.

=================== ===================================================
View                Content
=================== ===================================================
GDS                 ``mtr_top`` with four placed copies of ``mtr_quad``
LEF                 abstract of ``mtr_top``, pins on the die edges
Liberty             one file per corner (slow, typical, fast), each written in a session of its own
Verilog netlist     routed netlist of each level
SPEF                extracted parasitics of each level, per corner
SDC                 ``constraints/mtr_top_func.sdc`` and ``constraints/mtr_top_shift.sdc``
=================== ===================================================

2. Clocks and resets
====================

``clk_smp`` comes from the drive's sample PLL and ``clk_bus`` from the buffer
manager. Both enter on the north edge. The block makes ``clk_half`` and
``clk_qtr`` itself and forwards them as ``det_w_clk``, ``det_e_clk`` and
``srv_clk``. The detector and servo ports must be captured with these
forwarded clocks, not with a copy of ``clk_smp`` taken outside the block.

``rst_n`` must be held low for at least 16 ``clk_smp`` cycles with
``clk_smp`` running, and ``bus_rst_n`` for at least 3 ``clk_bus`` cycles.
Both may be asserted and released at any time, in any order. After ``rst_n``
rises, the register port answers once ``reg_ack`` can rise, which is at most
12 ``clk_smp`` cycles plus the two synchronizer stages on ``clk_qtr``.

3. Start-up sequence
====================

The block runs from its reset values. A drive controller normally writes
``TRACK_EN`` and ``BLK_LEN`` for the format in use, and may adjust ``KP``,
``KI`` and ``DROP_THR``. The velocity loop acquires when the tape speed lies
within about 1 % of the rate that the integrator holds. After reset the
integrator holds the top of the symbol-rate range, so the tape must be brought
up to speed with the loop running, or within 1 % of the top rate before the
loop is enabled. The detector ports start delivering data at the first common
start, which follows the first sync mark of the latest enabled track.

4. Test
=======

``test_mode`` and ``scan_en`` are high in scan shift, and every clock then
runs at 25 MHz. ``test_mode`` holds every internal reset inactive and makes
every internal clock a copy of ``clk_smp``. The block has 20 scan chains. Bits
``4p+3`` to ``4p`` of ``scan_in`` and ``scan_out`` are the chains of partition
``u_quad<p>``, bits 16 and 17 are the spine's synchronous logic, and bits 18
and 19 are the write-bus stages on ``clk_bus``.

5. Power
========

The block has one supply, VDD and VSS, at 1.2 V. The SRAMs' array supply joins
VDD inside the block. TopMetal2 carries power only. Its straps run east-west
over the whole die and must be fed at both ends, on the west and east die
edges. No signal of the chip may cross the block on TopMetal2 over a strap.
