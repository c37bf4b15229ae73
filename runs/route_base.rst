Base revision, first routed layout
==================================

The base revision was taken from the placed database through the clock
tree, repair, global and detailed routing, fill and the GDS merge. The fixes
below were found on the first full netlist at FARROW_ORDER = 3 (34,062
cells, 4,640 flops). The results are for the current netlist at FARROW_ORDER =
2 (30,814 cells, 4,465 flops, 8 SRAMs), which was chosen while this work
ran.
The outline still comes from the planning estimate of the cell area, as in
the placement record. The flow from the netlist to the GDS takes about a
minute on 8 threads, a third of it in the clock tree step.

.. image:: route_base.png

Clock tree
----------

core_clk runs from its port at the west end of the south edge on a trunk of
sg13g2_buf_16 with a rule of double width and spacing, one buffer every
750 um at most. The trunk goes north through the west strip to the middle of
the central band and east to the centroid of the core_clk sinks. On the
current netlist it has four buffers over 2,282 um, and its tap is at
(1,684.8, 633.4) um. The tree builder works below the trunk's tap and from
the chan_clk port.

The first trunk run built the trees behind the 46 clock gates in the same
call as the tap's tree. Those trees were not balanced against the rest, and
the core_clk skew came out at 1.27 ns. We now build the gated trees first,
so that the main tree counts the delay behind each gate. That run then
failed sign-off's fanout check on 31 clock buffers (47 loads against a
limit of 8). The later repair had taken the leaf buffers of the gated trees
for data buffers and removed them. Every buffer behind a gate is now kept as
built.

On the FARROW_ORDER = 3 netlist the stock tree (``CLOCK_TRUNK=0``) also met
the limits, with 1.57 ns of insertion and 0.46 ns of skew on core_clk and
1.35 ns and 0.36 ns on chan_clk. The trunk gave 1.56 ns and 0.46 ns, and
1.01 ns and 0.40 ns.

Routing fixes
-------------

The first global route overflowed on 21,931 gcell edges, spread evenly over
Metal2 and Metal4 across the whole central band. The grid joined each Metal1
rail to the Metal5 strap above it by a single via row as long as the core,
so no vertical Metal2 or Metal4 wire could cross a strap. Dropping that
connection left the rails between straps unconnected in the grid generator's
view, and the floorplan stopped. The connection is now made of single cuts
every 4.8 um. Global routing then finished with no overflow.

Detailed routing then left 12,585 minimum-cut violations on Via4, one on
every split cut, because Metal5 above 1.4 um asks for two cuts. The core
straps are now 1.2 um wide, and detailed routing ends clean. Both changes are
in ``flow/pdn.tcl``.

Global routing gives up 65 % of Metal2, 50 % of Metal3 and 15 % of Metal4 and
Metal5 to the detailed router. With these adjustments the fullest gcells, in
the central band near x = 706 um, reach 81 % of what detailed routing can
fill, and no region is over. We kept them.

Hold and ports
--------------

With a hold margin of 0.1 ns the extracted layout met hold at the fast
corner with 0 ps to spare, on the write data of u_sbuf0 (A_DIN[8], library
hold 0.344 ns). The margin is now 0.2 ns. That adds about 3,000 hold buffers
after the tree and 400 after global routing, most of them on paths that met
hold by less than 0.2 ns.

The first sign-off of timing failed ``port_buffers`` on est_ready and six
scan inputs. The scan inputs were stitched after the ports were buffered, and
the repair after the tree had rebuilt est_ready's input buffer into logic.
The repair hook now buffers every input port that reaches logic directly
(12 in the delivered layout) and keeps the port buffers from later repairs.

The fixes, on the FARROW_ORDER = 3 netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Global-route overflow (gcell edges)
     - 21,931
     - 0
   * - Router violations
     - 12,585
     - 0
   * - Hold WNS, fast corner, extracted (ns)
     - 0.000
     - +0.116
   * - core_clk skew, trunk (ns)
     - 1.271
     - 0.455
   * - Clock buffers over the fanout limit
     - 31
     - 0
   * - Input ports without a buffer
     - 7
     - 0

Results
-------

These are the figures of the delivered layout, taken on the extracted final
layout by ``make report-route``. Insertion delay is the latest clock arrival
at a register or SRAM clock pin from the port at the slow corner, and skew
is the spread of those arrivals.

.. list-table::
   :header-rows: 1

   * - Figure
     - core_clk
     - chan_clk
   * - Setup WNS / TNS, slow (ns)
     - +0.545 / 0
     - +1.213 / 0
   * - Hold WNS / TNS, slow (ns)
     - +0.327 / 0
     - +0.299 / 0
   * - Setup WNS / TNS, fast (ns)
     - +2.394 / 0
     - +3.965 / 0
   * - Hold WNS / TNS, fast (ns)
     - +0.110 / 0
     - +0.113 / 0
   * - Insertion delay (ns, limit 2.7)
     - 1.552
     - 1.110
   * - Skew (ns, limit 0.6)
     - 0.306
     - 0.407

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,540.160 x 1,270.080 um
   * - Utilization (cells and macros over the core)
     - 45.5 % (619,494 um2 of cells)
   * - Global-route overflow
     - 0
   * - Router violations
     - 0
   * - Antenna violations
     - 0 (520 diodes at the SRAM pins, 13 from repair, 55 jumpers)
   * - Slew, capacitance and fanout violations
     - 0
   * - Wire length, vias
     - 1,912,812 um, 287,420

The SRAM clock pins are the earliest sinks of both clocks (the u_softbuf0
clock at 1.246 ns against 1.552 ns for the latest core_clk register), which
helps the SRAM read paths and the SRAM input hold. The router's lines are
kept in ``tools/logs/route_runs.txt``.

Sign-off
--------

The first whole sign-off ran on the FARROW_ORDER = 3 layout before the last
two fixes (gated tree buffers kept, input port buffers). Its layout checks,
lvs and drc passed. It failed electrical on the fanout of the gated trees,
and also checks that belong to the RTL, the constraints and the testbench at
that time (structure, sdc, rtl, gatesim, crossings, power and ir).

The whole sign-off of the delivered layout took 24 minutes on 8
threads, most of it in drc. Every check passed but record::

   PASS  placement    3 of 3 items passed, 39 s
   PASS  antenna      1 of 1 items passed, 36 s
   PASS  grid         7 of 7 items passed, 52 s
   PASS  macros       11 of 11 items passed, 70 s
   PASS  slack        39 of 39 items passed, 71 s
   PASS  electrical   19 of 19 items passed, 71 s
   PASS  clocks       16 of 16 items passed, 123 s
   PASS  routing      6 of 6 items passed, 252 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 282 s
   PASS  lvs          11 of 11 items passed, 483 s
   PASS  drc          3 of 3 items passed, 1425 s
           note: density was not checked
   SIGNOFF FAIL tsync-base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

It read a setup slack of 0.541 ns, a hold slack of 0.081 ns, 33.8 mW and an
IR drop of 0.06 %. record fails because ``runs/signoff.csv`` has no row for
the revision yet, which a run with ``--record`` writes.

Sign-off reads hold at the fast corner about 0.03 ns below the flow's own
figure (0.110 ns), so the 0.2 ns margin keeps about 0.08 ns at sign-off.

Not run or not checked
----------------------

- No ECO was asked for, so the flow has no ECO step yet.
- Sign-off's router check holds the trunk's nets to the LEF's spacing, not
  to their own double spacing, so that spacing is not checked.
- Density was not checked, and no metal fill is drawn.
- The outline is still the planning one. The measured cell area after the
  tree and repair is 619,494 um2, against the planning estimate of 740,000.
