Sign-off of both revisions at RTL freeze
=========================================

This run rebuilt both revisions with ``make signoff SIGNOFF_ARGS=--record``
from the frozen RTL (FARROW_ORDER 2, 30,806 cells after synthesis) and judged
each with the sign-off command. It is the first run whose outline comes from
measured area: CELL_AREA_UM2 is the 622,087 um2 of standard cells that the
reduced revision measured in the previous run, which gives H = 1,219.93 um by
the plan's formula. Both revisions gave SIGNOFF PASS. The reduced revision
was then built and judged once more with its netlist frozen against the
base revision's scan-inserted netlist, as described below, and passed
again; its figures here are from that second run. The project's own
checks were run on the same layouts with ``make check-clock``,
``check-utilization``, ``check-scan``, ``check-xreset``,
``check-xreset-netlist`` and ``check-pins``, and all passed.

.. image:: freeze_base.png

.. image:: freeze_reduced.png

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - reduced
   * - Die
     - 2,449.44 x 1,224.72 um
     - 2,449.44 x 1,103.76 um
   * - Core
     - (17.76, 18.90) to (2,431.68, 1,205.82)
     - (17.76, 18.90) to (2,431.68, 1,084.86)
   * - North strip
     - 
     - 120.96 um (32 rows; 0.1H is 121.99 um)
   * - Standard cells (no fill or decap)
     - 623,818 um2
     - 623,192 um2
   * - Utilization, cells and macros over the core
     - 49.1%
     - 54.7%

The reduced figure is 0.3 point under 55% because the outline rounds the
margins and row count up to the row and site grid. The check allows one
point for that and for sizing after the freeze.

Sign-off
--------

Base::

   PASS  slack        39 of 39 items passed, 71 s
   PASS  gatesim      24 of 24 items passed, 174 s
   PASS  ir           2 of 2 items passed, 260 s
   PASS  lvs          11 of 11 items passed, 395 s
   PASS  drc          3 of 3 items passed, 1213 s
   SIGNOFF PASS tsync-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Reduced, second run::

   PASS  frozen       1 of 1 items passed
   PASS  gatesim      24 of 24 items passed, 254 s
   PASS  ir           2 of 2 items passed, 365 s
   PASS  lvs          11 of 11 items passed, 542 s
   PASS  drc          3 of 3 items passed, 1522 s
   SIGNOFF PASS tsync-reduced: 30 passed; not applicable: rebuilt, levels, faults, record

One netlist for both revisions
------------------------------

The first sign-off of the reduced revision had no [frozen] table. Run with
one against the base revision's scan-inserted netlist, the frozen logic
check failed::

   FAIL  frozen       0 of 1 items passed, 18 s
         fail logic: 1554 changes: u_derot.prod_dyi_cos[10] (its logic differs from remap9582.Y on), ...

The repair after the clock tree had rebuilt 227 cones of logic behind
swapped pins (RSZ-9903 in the clock tree step's log), which is more than the
sizing and buffering that the requirements allow the reduced revision. The
reduced revision now repairs with pin swapping off (SKIP_PIN_SWAP in the
flow settings), which keeps the logic as it is, and its sign-off holds it to
the base scan-inserted netlist by a [frozen] table in its own configuration
file. The check passes, and setup slack went from +0.805 to +0.631 ns.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base
     - reduced
   * - Setup slack, func, slow / typical / fast (ns)
     - +0.467 / +2.075 / +2.566
     - +0.631 / +1.939 / +2.567
   * - Hold slack, worst corner (ns)
     - +0.094 (fast)
     - +0.096 (fast)
   * - Static drop, VDD / VSS
     - 0.060% / 0.067%
     - 0.059% / 0.062%
   * - Power on the workload
     - 34.1 mW
     - 34.5 mW
   * - Wire length, vias
     - 1,923,424 um, 291,129
     - 1,941,360 um, 285,330
   * - DRC, router, antenna, LVS faults
     - 0, 0, 0, 0
     - 0, 0, 0, 0

The flow's own report on the same layouts, per clock (ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - base core_clk
     - base chan_clk
     - reduced core_clk
     - reduced chan_clk
   * - Setup WNS, slow
     - +0.542
     - +1.229
     - +0.654
     - +0.705
   * - Hold WNS, slow
     - +0.358
     - +0.425
     - +0.339
     - +0.395
   * - Setup WNS, fast
     - +2.576
     - +3.977
     - +2.557
     - +3.754
   * - Hold WNS, fast
     - +0.123
     - +0.164
     - +0.121
     - +0.152
   * - Insertion delay from the port, slow
     - 1.520
     - 1.078
     - 1.445
     - 1.139
   * - Skew, SRAM clock pins included
     - 0.316
     - 0.369
     - 0.413
     - 0.350

TNS is 0 for every clock and corner.

Worst paths
-----------

The worst core_clk path of the base revision at the slow corner runs from
the last Horner stage of u_interp into a product register of u_derot::

   Startpoint: u_interp.st_yq[2][3]$_DFF_P_
   Endpoint: u_derot.prod_yq_cos[30]$_DFF_P_
                                           0.4667   slack (MET)

The SRAM read capture paths come next, each from a sample buffer's read
port to its capture register in u_reader, with the SRAM clock pin early on
the tree::

   Startpoint: u_sbuf3.u_ram (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_reader.g_capture[3].held[22]$_DFF_P_
                                           0.5057   slack (MET)

The Horner steps inside u_interp and the estimator's CORDIC steps in u_em,
which synthesis showed as the longest logic at -1.3 ns before placement, met
after placement and repair, as did the chan_clk paths from the sample port
(smp_data to u_writer.word_index_q, +1.165 ns).

What was not run or not checked
-------------------------------

- The sign-off's drc ran the kit's main and extra rules without the density
  rules; no metal fill was inserted.
- The static drop is taken with ideal supplies on every TopMetal1 strap of
  each rail; the share that the chip adds is not included.
- The double spacing of the clock trunk's non-default rule is not judged by
  the sign-off command, which holds those nets to the LEF's spacing.
