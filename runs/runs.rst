Runs
====

One row for each run that decided something. Setup figures are core_clk
at the slow corner with OCV and uncertainty, hold the worst of both clocks
at the fast corner. Overflow is global-route overflow (gcell edges) unless
the row says otherwise, and DRC counts the router's violations, or the
kit's deck where the row is a sign-off. Area is the standard-cell area
without fill and decap, and the utilization of cells and macros over the
core.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist and outline
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - synth_order2, synth_order3, synth_order4
     - orders 2, 3, 4
     - synthesis
     - -1.34, -1.32, -1.57 (ideal clocks, no repair)
     - -192, -183, -383
     -
     -
     -
     - 469,381, 506,795, 568,969 um2
     - synth_orders.rst
   * - place_base
     - order 3, planning outline 2,540 x 1,270 um
     - detailed placement
     - +0.197
     - 0
     - -0.326 (ideal clocks, before repair)
     - 0.099 (placer)
     -
     - 502,840 um2, 45.1%
     - place_base.rst
   * - route_base, first
     - order 3, planning outline
     - global route
     -
     -
     -
     - 21,931
     -
     -
     - route_base.rst
   * - route_base, grid vias split
     - order 3, planning outline
     - detailed route
     -
     -
     -
     - 0
     - 12,585
     -
     - route_base.rst
   * - route_base
     - order 3, planning outline
     - GDS
     - +0.623
     - 0
     - +0.116
     - 0
     - 0
     - 665,749 um2, 47.0%
     - route_base.rst
   * - route_reduced
     - order 3, planning outline
     - GDS
     - +0.744
     - 0
     - +0.109
     - 0
     - 0
     - 665,469 um2, 52.4%
     - route_reduced.rst
   * - route_base, order 2
     - order 2 before the queue fix, planning outline
     - sign-off
     - +0.541
     - 0
     - +0.081
     - 0
     - 0
     - 619,494 um2, 45.5%
     - route_base.rst
   * - route_reduced, order 2
     - order 2 before the queue fix, planning outline
     - sign-off
     - +0.705
     - 0
     - +0.071
     - 0
     - 0
     - 622,087 um2, 50.9%
     - route_reduced.rst
   * - signoff_freeze, base
     - frozen RTL, outline from measured area
     - sign-off, SIGNOFF PASS
     - +0.467
     - 0
     - +0.094
     - 0
     - 0
     - 623,818 um2, 49.1%
     - signoff_freeze.rst
   * - signoff_freeze, reduced, first
     - frozen RTL, base scan netlist
     - sign-off, SIGNOFF PASS without a frozen table
     - +0.805
     - 0
     - +0.113
     - 0
     - 0
     - 620,853 um2, 54.6%
     - signoff_freeze.rst
   * - signoff_freeze, reduced
     - frozen RTL, base scan netlist, no pin swapping
     - sign-off with frozen logic, SIGNOFF PASS
     - +0.631
     - 0
     - +0.096
     - 0
     - 0
     - 623,192 um2, 54.7%
     - signoff_freeze.rst
   * - signoff_closure, base
     - frozen RTL, spare cells, decap, fill, chip feed
     - sign-off with density, SIGNOFF PASS
     - +0.476
     - 0
     - +0.104
     - 0
     - 0
     - 628,795 um2, 49.3%
     - signoff_closure.rst, closure_layout.rst
   * - signoff_closure, reduced
     - as base, netlist frozen to the base's
     - sign-off with density and frozen logic, SIGNOFF PASS
     - +0.752
     - 0
     - +0.082
     - 0
     - 0
     - 624,887 um2, 54.7%
     - signoff_closure.rst, closure_layout.rst
   * - release_1_0, base and reduced
     - release commit 9d46516 from a clean checkout
     - sign-off --release, SIGNOFF PASS on both
     - +0.476, +0.752
     - 0
     - +0.104, +0.082
     - 0
     - 0
     - as signoff_closure (same GDS)
     - release_1_0.rst
   * - eco1, base_eco1
     - release 1.0 base with the final-pass flag from five spares, metal only
     - sign-off with density and frozen layers, SIGNOFF PASS (recorded)
     - +0.476
     - 0
     - +0.104
     - 0
     - 0
     - 628,795 um2 (no cell added or moved, 16 nets rerouted)
     - eco1.rst
   * - eco1, reduced_eco1
     - release 1.0 reduced with the same spares, metal only
     - sign-off with density and frozen layers, frozen logic against base's
       change on the scan netlist, SIGNOFF PASS (recorded)
     - +0.752
     - 0
     - +0.082
     - 0
     - 0
     - 624,887 um2 (no cell added or moved, 17 nets rerouted)
     - eco1.rst
   * - eco1 release bars, base_eco1 and reduced_eco1
     - commit 27e2cd4, working build
     - sign-off --release, SIGNOFF PASS on both
     - +0.476, +0.752
     - 0
     - +0.104, +0.082
     - 0
     - 0
     - as eco1
     - eco1.rst
   * - release_1_1, base, reduced, base_eco1 and reduced_eco1
     - commit e704961 from a clean checkout, empty build folder
     - make signoff with sign-off --release, SIGNOFF PASS on all four,
       every project check passed
     - +0.476, +0.752, +0.476, +0.752
     - 0
     - +0.104, +0.082, +0.104, +0.082
     - 0
     - 0
     - as eco1 (same GDS)
     - release_1_1.rst
   * - power_recovery, first record, base_lp and reduced_lp
     - gated netlist (groups of four, first gate step), tree bound 0.4 ns
     - sign-off --record: base_lp SIGNOFF PASS at 28.74 mW, reduced_lp
       SIGNOFF FAIL on its goal at 29.42 mW
     - +0.388, +0.677
     - 0
     - +0.063, +0.115
     - 0
     - 0
     - 631,805 um2, 631,778 um2
     - power_recovery.rst
   * - power_recovery, base_lp and reduced_lp
     - gated netlist (groups of three, 76 gates), tree bound 0.2 ns, commit
       eb7503c, working build
     - sign-off --record, SIGNOFF PASS on both, 28.47 and 28.38 mW
     - +0.496, +0.811
     - 0
     - +0.063, +0.098
     - 0
     - 0
     - 631,952 um2, 629,613 um2
     - power_recovery.rst
   * - power_recovery, plain and release bars, base_lp and reduced_lp
     - as the row above, working build
     - sign-off without --record, then --release, SIGNOFF PASS on both each
       time
     - +0.496, +0.811
     - 0
     - +0.063, +0.098
     - 0
     - 0
     - as the row above
     - power_recovery.rst
   * - release_2_0, all six revisions
     - commit 79a7906 from a clean checkout, empty build folder
     - make signoff with sign-off --release, SIGNOFF PASS on all six (lock
       check on the first four in runs of their own), every project check passed
     - +0.476, +0.752, +0.476, +0.752, +0.496, +0.811
     - 0
     - +0.104, +0.082, +0.104, +0.082, +0.063, +0.098
     - 0
     - 0
     - release 1.1's four GDS byte for byte; 631,952 um2, 629,613 um2
     - release_2_0.rst
   * - speed_grade, measure 1, base_130 and reduced_130
     - grade's gated netlist at 7.692 ns (73 gates), no capture placement,
       no early read clocks
     - sign-off slack and parasitics, check-fill-margin: base_130 fails by
       0.081 ns after the fill margin
     - -0.055, +0.144 (extracted); -0.081, +0.008 (fill margin)
     - -0.162, 0
     - +0.103, +0.101
     - 0
     - not run
     - 632,075 um2, 630,050 um2
     - speed_grade.rst
   * - speed_grade, measure 2, base_130 and reduced_130
     - capture registers at the read pins, read clocks 0.25 ns early, commit
       7b205ce, working build
     - sign-off --record, SIGNOFF PASS on both, 31.58 and 33.39 mW
     - +0.297, +0.336 (extracted); +0.161, +0.174 (fill margin)
     - 0
     - +0.097, +0.116
     - 0
     - 0
     - 635,100 um2, 634,436 um2
     - speed_grade.rst
   * - speed_grade, plain runs, base_130 and reduced_130
     - as the row above, commit a95e624, working build
     - sign-off without --record, SIGNOFF PASS on both (31 and 32 checks,
       record compared)
     - +0.297, +0.336
     - 0
     - +0.097, +0.116
     - 0
     - 0
     - as the row above
     - speed_grade.rst
   * - release_3_0, all eight revisions
     - commit bb9345a from a clean checkout beside the locked files, empty
       build folder
     - make signoff with sign-off --release, SIGNOFF PASS on all eight with
       the lock check on each, every project check passed, 220.6 minutes
     - +0.476, +0.752, +0.476, +0.752, +0.496, +0.811, +0.297, +0.336
     - 0
     - +0.104, +0.082, +0.104, +0.082, +0.063, +0.098, +0.097, +0.116
     - 0
     - 0
     - release 2.0's six GDS byte for byte; 635,100 um2, 634,436 um2
     - release_3_0.rst
   * - power_closure, base_lp, reduced_lp, base_130 and reduced_130
     - soft-buffer patch, balanced grade tree, hold margins by class in the
       base outline, reduced_lp slew aim; flow of commit a8328af, working
       build
     - sign-off --record, SIGNOFF PASS on all four; counted 28.56, 28.87,
       30.93 and 30.98 mW, each with its bound within its goal
     - +0.437, +0.617, +0.280, +0.327 (extracted); +0.212, +0.584, +0.101,
       +0.205 (fill margin)
     - 0
     - +0.105, +0.100, +0.080, +0.090
     - 0
     - 0
     - 602,713 um2, 628,439 um2, 602,261 um2, 631,094 um2
     - power_closure.rst
   * - release_3_1, all eight revisions
     - commit c345d10 from a clean checkout beside the locked files, empty
       build folder and HOME
     - make signoff with sign-off --release, SIGNOFF PASS on all eight
       with the lock check on each, every project check and the power count
       passed, 182.4 minutes
     - +0.476, +0.752, +0.476, +0.752, +0.437, +0.617, +0.280, +0.327
     - 0
     - +0.104, +0.082, +0.104, +0.082, +0.105, +0.100, +0.080, +0.090
     - 0
     - 0
     - the working build's eight GDS byte for byte; 602,713, 628,439,
       602,261, 631,094 um2
     - release_3_1.rst
   * - repairs trials, four revisions
     - folded sources before the RTL repairs, then the repaired RTL without
       the fill-order queue, in the new outline with hold by class
     - routed and filled; sign-off of reduced_lp (first) and of three
       revisions (second) stopped before its end for the next netlist
     - slack item passed on reduced_lp (both)
     -
     - slack item passed
     - 0
     - LVS passed on reduced_lp
     - reduced_lp 54.02% (first), 53.95% (second, outside 55% within one
       point); reduced_130 54.06% (second)
     - repairs.rst
   * - repairs, four revisions
     - repaired sources (kept bursts, fill order, centred interpolator),
       reduced outline 2,449.44 x 1,099.98 um, hold by class in both
       outlines
     - sign-off --record, SIGNOFF PASS on all four; counted 28.36, 28.56,
       30.91 and 31.45 mW, each with its bound within its goal
     - +0.454, +0.770, +0.303, +0.305 (extracted); +0.335, +0.711, +0.260, +0.261 (fill margin)
     - 0
     - +0.100, +0.092, +0.050, +0.105
     - 0
     - 0
     - 599,565, 601,797, 600,073, 604,874 um2; reduced 54.04%, 54.16%
     - repairs.rst
   * - release_4_0, four revisions
     - commit 3e27041 from a clean checkout beside the locked files, empty
       build folder and HOME
     - make signoff with sign-off --release, SIGNOFF PASS on all four with
       the lock check on each, every project check and the power count
       passed, 107.2 minutes
     - +0.454, +0.770, +0.303, +0.305
     - 0
     - +0.100, +0.092, +0.050, +0.105
     - 0
     - 0
     - 599,565, 601,797, 600,073, 604,874 um2; reduced 54.04%, 54.16%
     - release_4_0.rst
   * - tree trial, reduced_lp
     - release 4.0 netlist and outline, tree builder without the slew aim
     - clock tree; core_clk 782 buffers (621 leaves) against 965 (761)
       with the aim
     -
     -
     -
     -
     -
     - 1,378,881 um2 against 1,378,145 after the tree
     - release_4_0.rst

The project's own checks have records of their own: checks_clock.rst,
checks_utilization.rst, checks_latency.rst, checks_scan.rst,
checks_xreset.rst, checks_pins.rst and checks_views.rst. The figures of the
last sign-off of each revision are in signoff.csv, which the sign-off
command writes with --record.
