.. ===========================================================================
.. q7.rst
.. First clock tree, routing and GDS of mtr_quad
.. ===========================================================================

Run q7: mtr_quad from placement to GDS
======================================

Run q7 took RTL commit 9e1da81, exported from the repository, through the
whole flow to GDS and the partition views. It was the first run with the
SRAM clock pins on the register tree, padded tree roots and routing, and
also the first whole sign-off run of the partition.

Placement ended at WNS -0.37 ns with ideal clocks, on the ``rst_smp_n``
recovery paths. The reset's port buffer was an ``sg13g2_buf_1`` that drove
eight buffers (1.27 ns slew). Repair after the tree sized it up and met setup
(+0.007 ns).

Clock tree
----------

The SRAM clock pins were taken off ``clk_half`` before the tree and joined
to the nearest leaf nets with room under the fanout limit, 133 to 214 um
from their drivers. The SRAMs then came 0.05 ns after the ``clk_half``
register mean, where run q6 had them 0.41 ns before it.

The first padding put the delay cells beside the clock pins and judged them
with the parasitics estimated before they were added. Nets made by odb get
no estimate of their own, so the delay cells appeared to drive no wire. The
clock check of the tree then read ``clk_half`` 1.0 ns late:

::

   func   slow   clk_half      559   2.598   2.474   2.699   0.225  2.652
   CLOCKS FAIL: func slow clk_smp to clk_half: skew 0.883 to 1.157 ns beyond 0.5 ns

The chain now stands beside the root buffer, and every trial is estimated
afresh. Mean register latencies at the slow corner are given below.

========== ============ ============== ==============
Clock      Before       Padded, first  Padded, fixed
========== ============ ============== ==============
clk_smp    1.591 ns     1.591 ns       1.591 ns
clk_half   1.400 ns     2.598 ns       1.667 ns
clk_qtr    0.726 ns     2.005 ns       1.598 ns
========== ============ ============== ==============

With the trees balanced, hold repair after the tree inserted 237 buffers
instead of 607.

Routing
-------

Global routing, with 65 % of Metal2, 50 % of Metal3 and 15 % of Metal4 and
Metal5 kept back, ended without overflow at WNS -0.114 ns (reset recovery,
four endpoints). Layer use is given below.

========= =========== ========== ========
Layer     Resource    Demand     Usage
========= =========== ========== ========
Metal2    126,166     55,711     44.2 %
Metal3    212,331     78,210     36.8 %
Metal4    303,343     25,459     8.4 %
Metal5    339,500     20,029     5.9 %
========= =========== ========== ========

Detailed routing reached no violation in 10 minutes. Antenna repair after
it then found two nets and no site for their diodes, because the fill
cells had been placed before routing, and the step stopped without saving
the routed database:

::

   [INFO GRT-0012] Found 2 antenna violations.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   [ERROR DPL-0036] Detailed placement failed.

The flow's own repair after detailed routing is now off, and a hook saves
the database, lifts the fill, repairs, places the fill again and routes
once more for each round. The second attempt routed clean after one round
in 15 minutes.

Results
-------

The final figures of the flow are given below, with its single extraction.

================================= ====================
Figure                            q7
================================= ====================
WNS, TNS (slow)                   +0.082 ns, 0
worst hold (fast)                 -0.014 ns, 4 endpoints
router violations, antennas       0, 0
wire length                       1,309,490 um
instances, fill aside             38,681
cell area, fill aside             612,979 um2
utilization (own check)           53.98 %
IR drop, VDD (flow)               1.22 %
================================= ====================

The clock tree holds 1,092 ``sg13g2_buf_16`` (49,533 um2, 8 % of the cell
area), which the tree builder chose by itself for leaves of eight sinks.
Cell area grew 10.6 % from placement to routing against the 5 % that
section 2.1 of the implementation document assumed, and the utilization
ends just under its 54 % limit.

Sign-off
--------

The whole sign-off run was stopped after its first checks, because the
netlist it read was broken:

::

   ERROR: Cannot add cell `\clk_half_pad_9' because a signal with the same
   name was already created

The padding hook gave each delay cell and the net it drives one name, so
the written Verilog declared a wire and a cell alike, and the three nets
also lost their parasitics. The netlist checks (rtl, structure, crossings,
equiv, power, ir) could not run. The checks that did run found:

* hold at the fast corner: 5 endpoints, worst -0.024 ns
  (``g_track[3].u_fifo/wr_count[7]`` to the SRAM's ``A_ADDR[6]``);
* capacitance: ``g_track[3].u_fifo/u_sram/u_macro/B_DOUT[6]`` at 71.5 fF
  against 64 fF;
* port buffers: ``scan_in[0]`` to ``scan_in[3]`` meet logic directly,
  because the flow buffered the ports before the chains were stitched.

Placement, antenna, grid, corners, design, size and lock passed. Run q8
carries the fixes: distinct names for the delay cells and their nets, a
buffer at each scan input, a hold margin of 0.1 ns, a capacitance margin of
20 % and a tree of ``sg13g2_buf_8`` and ``sg13g2_buf_4``.
