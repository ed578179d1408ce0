.. ===========================================================================
.. xcheck.rst
.. Four-state check of the netlists after reset
.. ===========================================================================

=====================================
Run x1: Four-State Check After Reset
=====================================

The four-state check (``tests/xcheck/run.sh``) simulates the synthesized
netlists of ``mtr_top`` and its four ``mtr_quad`` copies in Icarus, with cell
models written from the kit's typical Liberty and the matched-delay model of
``rtl/sim``. ``rst_n`` and ``bus_rst_n`` are held low for 20 ``clk_smp``
cycles and released. The check then reads the forwarded clocks, the valid,
update, lock and acknowledge outputs and one bit of each data output at 400
``clk_smp`` edges.

The partition netlist was synthesized from commit 9e1da81 and the top netlist
from commit cb4353a. The run took
7 minutes 45 seconds, most of it in Icarus's elaboration of the flat netlist.

::

    400 edges checked, 0 with an unknown control output
    X CHECK PASS

The check was then run on the same netlist with ``+no_reset``, which leaves
both resets high from time zero, so that no register is ever cleared. It
failed as it should:

::

    unknown control output at cycle 3: 0000000000xxxxxxxxxxxxxxxxxxxxxxxxxx00xxx
    400 edges checked, 400 with an unknown control output
    X CHECK FAIL

The check does not cover the routed netlists yet, and it reads only one bit
of each data bus.
