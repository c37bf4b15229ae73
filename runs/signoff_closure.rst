Sign-off of both revisions at closure
=====================================

This run rebuilt both revisions from an empty build folder with ``make
signoff SIGNOFF_ARGS=--record`` at commit f9065e9, with spare cells, decap,
metal and front-end fill and the chip's supply feed in (record "Closure of
the layout: decap, spare cells, fill and the chip feed"). The RTL and the
outlines are those of the freeze. The two revisions were judged side by
side with 7 threads each, and both gave SIGNOFF PASS, the density rules and
the outline goal included. The whole target took 61 minutes, of which the
two sign-off runs took about 35. The project's own checks ran on the same
layouts in the same target, and all passed.

.. image:: closure_base.png

.. image:: closure_reduced.png

Sign-off
--------

The command's lines for the base revision, with the reduced revision's
times where they differ::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  mutants      2 of 2 items passed, 1474 s
   PASS  gatesim      24 of 24 items passed, 1140 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  rtl          7 of 7 items passed, 803 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  crossings    7 of 7 items passed, 102 s
   PASS  frozen       1 of 1 items passed, 105 s    (reduced)
   PASS  routing      6 of 6 items passed, 771 s
   PASS  ir           2 of 2 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 2040 s
   PASS  lvs          11 of 11 items passed, 1112 s
   PASS  slack        39 of 39 items passed, 151 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS tsync-base: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS tsync-reduced: 31 passed; not applicable: levels, faults, record

The drc item of each revision reads ``ran 862 KLayout rules, density``,
and ``0 shapes of the database are missing from the GDS``. The ir notes
read ``VDD at the 256 points of power.sources; VSS at the 224 points``
(reduced: 224 and 224). The record check is not applicable in a run that
records; ``runs/signoff.csv`` holds the figures that this run wrote.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - reduced
   * - Setup slack func, slow, typical, fast (ns)
     - +0.476, +2.017, +2.541
     - +0.752, +2.048, +2.543
   * - Hold slack func, slow, typical, fast (ns)
     - +0.390, +0.203, +0.104
     - +0.372, +0.187, +0.082
   * - Shift mode, setup slow and hold fast (ns)
     - +30.644, +0.104
     - +30.336, +0.082
   * - Static drop, VDD and VSS, chip feed
     - 0.070% (0.842 mV), 0.057% (0.687 mV)
     - 0.089% (1.071 mV), 0.068% (0.812 mV)
   * - Power on the sustained workload
     - 34.57 mW
     - 34.32 mW
   * - DRC with density, LVS, router, antenna
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Die area (goal 2,700,000 to 3,000,000 um2)
     - 2,999,878 um2
     - 2,703,594 um2
   * - Standard cells without fill and decap, utilization
     - 628,795 um2, 49.3%
     - 624,887 um2, 54.7%
   * - Signal wire length
     - 1,935,948 um
     - 1,958,282 um

Against the freeze, base setup moved from +0.467 to +0.476 ns and hold from
+0.094 to +0.104 ns. The reduced revision's setup rose from +0.631 to
+0.752 ns and its hold fell from +0.096 to +0.082 ns at the fast corner.
The drop with the chip's feed is about 0.01 to 0.03 point above the figure
with every strap fed (0.060% and 0.059% at the freeze).

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Revision
     - Check
     - Slack (ns)
     - Path
   * - base
     - setup, slow
     - +0.476
     - u_sbuf3.u_ram (read) to u_reader.g_capture[3].held[6]
   * - base
     - hold, fast
     - +0.104
     - u_writer.wdata_q[7] to u_sbuf0.u_ram (write data)
   * - reduced
     - setup, slow
     - +0.752
     - smp_data[29] to u_writer.discards_q[0]
   * - reduced
     - hold, fast
     - +0.082
     - scan_in[2] to u_derot.rot_i[2]

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - base
     - reduced
   * - ``check-clock``, insertion and skew, slow corner
     - core_clk 1.519 and 0.347 ns, chan_clk 1.035 and 0.367 ns
     - core_clk 1.490 and 0.458 ns, chan_clk 1.108 and 0.399 ns
   * - ``check-current``, worst segment against DC limit
     - 14.0% (Metal1 pin stub, VDD)
     - 17.3% (Metal1 pin stub, VDD)
   * - ``check-trunk``, narrowest and closest trunk wire (rule 0.40, 0.42 um)
     - 0.400 um, 0.495 um (Metal5)
     - 0.400 um, 0.495 um (Metal5)
   * - ``check-fill-margin``, each net raised by its growth with grounded
       fill, setup slow and hold fast
     - +0.319 and +0.138 ns (extracted +0.475 and +0.105); median net
       growth 1.093, largest 2.014
     - +0.597 and +0.110 ns (extracted +0.749 and +0.071); median 1.090,
       largest 1.934
   * - ``check-views``, view against flat timing at three corners
     - 0 of 28 figures outside the tolerance at each corner
     - 0 of 28 at each corner
   * - ``trial-top``, pins reached, router violations, supply crossings
     - 210 of 210, 0, 256 VDD and 256 VSS with a via
     - 210 of 210, 0, 224 VDD and 224 VSS with a via
   * - ``check-utilization`` (reduced, 55% within 1 point)
     -
     - 54.75%
   * - ``check-latency``, ``check-scan``, ``check-xreset``,
       ``check-xreset-netlist``, ``check-pins``
     - 11 cycles; 8 chains shift 772 times; 0 unknown samples; pins
       compared exactly
     - same netlist; pins exactly those of the base revision

The fill-margin check's own timing of the extracted parasitics reads the
fast hold of the reduced revision 11 ps below the sign-off's (+0.071
against +0.082 ns); the case with fill is judged against its own figure.
More capacitance slows the launching paths more than the capture clocks at
the fast corner, so hold improves in both revisions. In this run the check
still raised every net by a uniform 10%, which gave +0.351 and +0.125 ns
(base) and +0.695 and +0.078 ns (reduced). That share is below the
design's mean growth with fill (record "Closure of the layout"), so the
check now raises each net by its own growth. The figures in the table come
from that version, run afterwards on the same layouts.

Self-tests
----------

Each of the closure's own checks was run once more on a bad input after
the sign-off, on the base revision's closure layout, and failed as it
must:

- ``make fill-margin-selftest``: at five times the capacitance,
  ``FILL MARGIN slow max -7.9189 ns`` and ``FILL MARGIN CHECK FAIL``; with
  no parasitics, ``slow_1p08V_125C.spef is missing``; with the flow's
  unfilled GDS, ``has no Metal1 fill``.
- ``make power-checks-selftest``: currents twenty times the solution's fail
  with ``OVER``; an unreadable current, ``cannot read``; a trunk wire
  narrowed, ``FAIL width``; a trunk wire moved two tracks north,
  ``FAIL clock_trunk_net_1 to smp_data[2]``.
- ``make trial-top-selftest``: a pin moved into the obstruction, a missing
  abstract and a removed core_clk wire each give ``TRIAL TOP FAIL``
  (``FAIL core_clk: unrouted``).
- ``make check-views-selftest``: the fast view against slow flat timing,
  ``28 of 28 figures outside the tolerance``.
- ``make handoff-selftest``: a budget line that the rewrite cannot read,
  ``cannot rewrite line 151``; arrivals that differ between the modes,
  ``core_clk arrives at 0.8393 0.9276 ns in func and 0.8393 0.9286 ns in
  shift``.

What was not checked
--------------------

- The sign-off's extraction does not see the fill. The margin rests on an
  extraction with the fill grounded, which bounds the floating fill from
  above, and no extraction with floating fill was run.
- Chip-level DRC and LVS of a top with the block.
