Reduced revision, first routed layout
=====================================

The reduced revision places the base revision's scan-inserted netlist in the
outline without its north strip of 0.1H (34 rows, 128.520 um). The die is
2,540.160 x 1,141.560 um. The north row of sample buffers and the two north
soft-symbol buffers stand flush with the new north core edge, 128.520 um
further south than in the base revision. The netlist is not stitched again,
and the layout steps only size cells and add buffers. It runs through the
same clock tree, repair and routing steps as the base revision, with the
fixes that are described in the base revision's record. The figures are for
the current netlist at FARROW_ORDER = 2 (30,814 cells, 4,465 flops).

.. image:: route_reduced.png

Differences from the base revision
----------------------------------

- The central band is 64.260 um lower, so the trunk's tap moves to
  (1,580.6, 569.2) um, and the trunk has three buffers over 2,113 um.
- The scan-inserted netlist carries the base revision's port buffers, but
  timing-driven global placement removes every buffer before it places, and
  port buffering was turned off for this revision. The first layout buffered
  60 input ports in the repair hook and left 16 outputs (est_data) without a
  buffer, which sign-off's ``port_buffers`` check failed. The ports are now
  buffered in placement as in the base revision. This is buffering only, and
  the chains are those of the base revision.
- Global routing uses 17.1 % of the tracks (14.5 % in the base revision),
  with no overflow. The fullest gcells, in the central band at x = 769 um,
  reach 87 % of what detailed routing can fill.

The floorplan check passes on the final DEF. The west, south and east pins
are at exactly the base revision's places, the north pins are in the base
revision's order, and the eight chains have the base revision's lengths
(668 flops on chain 0 and 542 or 543 on the others).

Results
-------

Timing is taken on the extracted final layout (``make report-route``).

.. list-table::
   :header-rows: 1

   * - Figure
     - core_clk
     - chan_clk
   * - Setup WNS / TNS, slow (ns)
     - +0.765 / 0
     - +1.041 / 0
   * - Hold WNS / TNS, slow (ns)
     - +0.369 / 0
     - +0.233 / 0
   * - Setup WNS / TNS, fast (ns)
     - +2.628 / 0
     - +3.895 / 0
   * - Hold WNS / TNS, fast (ns)
     - +0.129 / 0
     - +0.094 / 0
   * - Insertion delay (ns, limit 2.7)
     - 1.528
     - 1.101
   * - Skew (ns, limit 0.6)
     - 0.389
     - 0.354

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2,540.160 x 1,141.560 um
   * - Utilization (cells and macros over the core)
     - 50.9 % (622,087 um2 of cells)
   * - Global-route overflow
     - 0
   * - Router violations
     - 0
   * - Antenna violations
     - 0 (520 diodes at the SRAM pins, 29 from repair, 78 jumpers)
   * - Slew, capacitance and fanout violations
     - 0
   * - Wire length, vias
     - 1,957,889 um, 288,059

The utilization is below the specification's 55 % because the outline still
comes from the planning estimate of the cell area. The router's lines are
kept in ``tools/logs/route_runs.txt``.

Sign-off
--------

A whole sign-off ran on the layout before the port fix, on the netlist of
31,188 cells. It took 22 minutes on 8 threads, and 27 checks passed, among
them placement, antenna, grid, macros, routing, power, ir, lvs and drc::

   PASS  routing      6 of 6 items passed, 217 s
   PASS  ir           2 of 2 items passed, 274 s
   PASS  lvs          11 of 11 items passed, 435 s
   PASS  drc          3 of 3 items passed, 1325 s
           note: density was not checked
   FAIL  electrical   18 of 19 items passed, 75 s
           fail port_buffers: 16 ports meet logic with no buffer or pad between: est_data[0], est_data[10], est_data[11], est_data[12], est_data[13] and 11 more

It read a setup slack of 0.823 ns, a hold slack of 0.095 ns, 33.8 mW and an
IR drop of 0.08 %. Beside electrical, it failed gatesim (the
stalls run with seed 3, on the synthesized netlist as well) and record (no
row in ``runs/signoff.csv``).

The delivered layout was then judged on timing, limits and clocks, and on
the layout checks without drc and lvs::

   PASS  electrical   19 of 19 items passed, 42 s
   PASS  slack        39 of 39 items passed, 42 s
   PASS  clocks       16 of 16 items passed, 88 s
   figures: period_ns=8.333 setup_slack_ns=0.70478 hold_slack_ns=0.071447
   PASS  structure    7 of 7 items passed, 11 s
   PASS  placement    3 of 3 items passed, 11 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  macros       11 of 11 items passed, 24 s
   PASS  antenna      1 of 1 items passed, 26 s
   PASS  routing      6 of 6 items passed, 103 s

Not run or not checked
----------------------

- drc, lvs, power and ir have not run on the delivered layout. They passed
  on the layout before the port fix, which differs from it in the port
  buffers and in the netlist.
- Sign-off's router check holds the trunk's nets to the LEF's spacing, not
  to their own double spacing, and density was not checked.
