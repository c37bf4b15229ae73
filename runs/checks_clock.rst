Clock tree check, first runs
============================

``make check-clock`` runs ``checks/clock_tree.tcl`` in a session of the
router with the slow-corner libraries and the project SDC, clocks propagated.
It walks forward from each clock port through buffers, inverters and clock
gates and takes every flop clock pin and every SRAM clock pin it reaches as
a sink. Insertion delay is the latest sink arrival less the port arrival,
and skew is the latest less the earliest sink arrival, both late arrivals
with the SDC's 5% derate. The limits are 2.7 ns and 0.6 ns per domain. A
flop or SRAM clock pin that neither port reaches fails the check, and so
does a domain whose port reaches its sinks with no buffer, which is how an
ideal clock shows.

The databases came from a build of the flow under its own ``BUILD_ROOT``,
taken to the final stage for both revisions with the flow scripts as they
stood in the working tree at the time. The clock tree settings were still
being worked on, so these figures will move.

Results
-------

.. list-table::
   :header-rows: 1

   * - Database
     - Domain
     - Sinks (SRAM pins)
     - Insertion (ns)
     - Skew (ns)
     - SRAM pins (ns)
   * - base, clock tree, placement parasitics
     - core_clk
     - 3,980 (8)
     - 1.733
     - 0.463
     - 1.270 to 1.652
   * - 
     - chan_clk
     - 672 (4)
     - 1.170
     - 0.411
     - 0.759 to 1.091
   * - base, final, extracted
     - core_clk
     - 3,980 (8)
     - 1.560
     - 0.455
     - 1.106 to 1.462
   * - 
     - chan_clk
     - 672 (4)
     - 1.014
     - 0.403
     - 0.610 to 0.914
   * - reduced, final, extracted
     - core_clk
     - 3,980 (8)
     - 1.576
     - 0.480
     - 1.096 to 1.445
   * - 
     - chan_clk
     - 672 (4)
     - 1.080
     - 0.403
     - 0.676 to 0.852

Every run ended in ``CLOCK TREE CHECK PASS``. In each domain the earliest
sink is an SRAM clock pin (``u_sbuf3.u_ram/B_CLK`` on core_clk,
``u_sbuf2.u_ram/A_CLK`` on chan_clk), so most of the skew is the SRAMs being
clocked early, which the plan allows within the skew limit. Skew left is
0.12 ns on core_clk in the reduced revision.

With extracted parasitics the final DEF and the final database give the
same figures. With estimated parasitics they do not: the clock tree stage
read as DEF gave 2.085 ns and 0.551 ns on core_clk, against 1.733 ns and
0.463 ns from the database. We did not find the cause, and the figures on
estimated parasitics are only a guide. ``make check-clock`` therefore takes
the final database with its SPEF whenever it exists, and the clock tree
stage only until then.

Cause and fix during development
--------------------------------

The first version counted the 46 clock gates and the 12 tied BIST clock
pins of the SRAMs as unreached sinks. Clock gates are now walked through and not
expected as sinks, and a macro clock pin driven by a tie cell is not
expected. A later run counted antenna diodes on the clock nets as tree
cells (2,166 on core_clk in the reduced revision), which would have hidden
a missing tree, so only cells that drive a net are counted.

Failing input
-------------

On the placed database of the base revision, which has no tree, the check
fails as intended::

   FAIL core_clk: no clock tree, the port drives 3980 sinks through clock gates alone
   FAIL chan_clk: no clock tree, the port drives 672 sinks through clock gates alone
   CLOCK TREE CHECK FAIL

``make checks-selftest`` repeats this run.

Not checked
-----------

- The fast corner, which the limits do not name.
- Clock arrivals with the derates removed. The figures carry the 5% late
  derate, which makes them about 5% pessimistic.
- The released databases under ``build/base`` and ``build/reduced``, which
  did not exist yet.
