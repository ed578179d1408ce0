.. ===========================================================================
.. s1.rst
.. Partition grid on a stub netlist
.. ===========================================================================

Run s1: partition power grid
============================

The partition grid scripts were first run on a stub of ``mtr_quad`` with the
real ports and four SRAM instances. The first grid had Metal1 rails, Metal5
straps across the logic band and TopMetal1 straps, with a Metal1 to TopMetal1
connection. pdngen left every rail of the logic band without a via stack and
stopped:

::

   [WARNING PDN-0178] Remaining channel (7.6800, 162.3200) - (1142.4000, 177.8800) on Metal1 for nets: VDD
   ...
   [ERROR PDN-0179] Unable to repair all channels.

With Metal5 straps in the same grid, pdngen builds no stack from Metal1 to
TopMetal1 through them. Metal1 and Metal5 are both horizontal, so the rails
cannot join the Metal5 straps directly either. Metal4 straps under the
TopMetal1 straps were added, connected Metal1 to Metal4, Metal4 to Metal5 and
Metal5 to TopMetal1. Variants were tried on the same floorplan.

========================================== ================== =========
Grid                                       Channels left      Result
========================================== ================== =========
Metal1, Metal5, TopMetal1                  42                 PDN-0179
as above, TopMetal1 2.2 um                 42                 PDN-0179
as above, Metal5 1.8 um                    42                 PDN-0179
Metal1, TopMetal1 (no Metal5)              0                  built
Metal1, Metal4, Metal5, TopMetal1          0                  built
========================================== ================== =========

A second finding of the same run: the grid script called ``pdngen`` itself
and ORFS called it again, and the second call ran for minutes without output.
The script now only defines the grid. ``check_power_grid`` was not judged on
the stub, whose cells were unplaced.
