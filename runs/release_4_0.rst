Release 4.0 sign-off
====================

Release 4.0 was judged from a clean checkout of commit 3e27041 with an
empty build folder and an empty HOME, by ``make signoff
SIGNOFF_ARGS=--release``, on a 15-core machine with 47 GB of memory. The
checkout stood beside the locked files, as CI has them, so every sign-off
ran the lock check. The target rebuilt synthesis and the clock-gate step,
base_lp and reduced_lp, the grade's synthesis at 7.692 ns, base_130 and
reduced_130, one after the other (19:52 to 20:27 UTC). It then ran the
four sign-offs two side by side (``SIGNOFF_JOBS`` = 4), each with its
hand-off and its revision checks, then ``make lp-checks`` and ``make
grade-checks``. Every sign-off gave SIGNOFF PASS with nothing open, every
project check passed, and the target ended with exit 0 after 107.2
minutes, at 21:39 UTC.

Before it, the four revisions were signed off with ``--record`` in a
working build with the same sources (commit db95066, run record repairs).
No plain run was made. This run is their ``--release`` run.

Verdicts
--------

As printed by ``make signoff``::

   SIGNOFF PASS tsync-reduced_lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced_130: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_130: 31 passed; not applicable: frozen, levels, faults

Each report.json reads verdict PASS with release true. The lock check
passed on all four (1 of 1 item on the low-power revisions, 2 of 2 on the
grade), and the record check compared each revision with its recorded
rows (16 of 16). Each sign-off printed the same note on the pending
list::

   note: nothing fails under the pending row tsync*:power in signoff 1.6d: remove the row if its fault is mended

The row was tried again in this run. The signed-off figures (25.79,
25.99, 28.15 and 28.70 mW) still book the SRAMs by the product of their
enable duties and the default groups at full weight, so the power count
below keeps the same corrections and the row stays.

Power count
-----------

``make check-power-count`` ran in each revision's checks, on this run's
sign-off folders::

   POWER COUNT CHECK PASS: counted 28.36 mW (25.79 signed off, SRAM +5.82, input default groups -3.10, output groups -0.16), bound 0.22 mW, goal 29.4 mW, margin +0.82 mW
   POWER COUNT CHECK PASS: counted 28.56 mW (25.99 signed off, SRAM +5.82, input default groups -3.10, output groups -0.16), bound 0.22 mW, goal 29.2 mW, margin +0.42 mW
   POWER COUNT CHECK PASS: counted 30.91 mW (28.15 signed off, SRAM +6.30, input default groups -3.37, output groups -0.17), bound 0.25 mW, goal 34.57 mW, margin +3.41 mW
   POWER COUNT CHECK PASS: counted 31.45 mW (28.70 signed off, SRAM +6.30, input default groups -3.38, output groups -0.17), bound 0.25 mW, goal 34.33 mW, margin +2.63 mW

in the order base_lp, reduced_lp, base_130, reduced_130.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base_lp
     - reduced_lp
     - base_130
     - reduced_130
   * - Setup slack, slow corner (ns)
     - +0.454
     - +0.770
     - +0.303
     - +0.305
   * - Hold slack, fast corner (ns)
     - +0.100
     - +0.092
     - +0.050
     - +0.105
   * - Setup, hold after the fill margin (ns)
     - +0.335, +0.112
     - +0.711, +0.107
     - +0.260, +0.108
     - +0.261, +0.114
   * - Sign-off power (mW)
     - 25.791
     - 25.989
     - 28.152
     - 28.696
   * - Standard cells without fill and decap (um2)
     - 599,565
     - 601,797
     - 600,073
     - 604,874
   * - core_clk insertion, skew (ns), tree cells
     - 1.558, 0.158, 756
     - 1.580, 0.317, 968
     - 1.641, 0.400, 770
     - 1.656, 0.368, 743
   * - chan_clk insertion, skew (ns), tree cells
     - 1.200, 0.078, 202
     - 1.346, 0.213, 192
     - 1.208, 0.084, 200
     - 1.287, 0.223, 189
   * - Static IR drop, VDD (%)
     - 0.085
     - 0.074
     - 0.072
     - 0.099

Setup and hold after the fill margin, and the insertion, skew and tree
cells, are those of check-fill-margin and check-clock in this run
(``build/checks/fill_margin_REVISION.txt`` and
``clock_tree_REVISION.txt``). Every figure of the table that run record
repairs also gives equals it to the digits printed there. DRC, LVS, router
and antenna violations were 0 on all four. Mutants were 26 of 30 killed
(86.7%) and 19 of 20 in control (95.0%), with 99.80% of lines and 99.27%
of branches covered.

Project checks
--------------

- check-clock, check-current, check-trunk, check-fill-margin, the hand-off
  check, check-views (0 of 28 figures outside the tolerance at each of the
  three corners), trial-top and the power count passed on all four
  revisions.
- ``make lp-checks``: the gated netlist proved equal to the RTL (1,824 of
  1,824 compare points, EQUIVALENT, exit 0), its self-test's copy with
  the descriptor queue's write-pointer gate held closed NOT-EQUIVALENT
  (exit 1), the scan step's self-test stopping on tied test enables, scan
  shift through every chain of both final netlists (786 shifts each),
  utilization 54.04%, symbol latency 11 cycles, four-state reset of the
  RTL and the netlist (999 core_clk and 799 chan_clk edges, 0 unknown
  samples), floorplan checks of both outlines.
- ``make grade-checks``: the grade's gated netlist proved equal (1,824 of
  1,824, EQUIVALENT, exit 0), scan shift, outline, pins (212 of 212) and
  supply feed against base_lp and reduced_lp (SAME ABSTRACT CHECK PASS),
  utilization of reduced_130 54.16%, latency 11 cycles, four-state reset.

Memory and length
-----------------

Each sign-off recipe's peak resident memory and length (hand-off,
sign-off, revision checks), from ``build/signoff/memory_REVISION.txt``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Peak (GB)
     - Length (min)
   * - base_lp
     - 11.02
     - 30.9
   * - reduced_lp
     - 8.85
     - 30.3
   * - base_130
     - 10.20
     - 32.6
   * - reduced_130
     - 9.15
     - 31.7

``make signoff`` printed "2 runs side by side (47 GB, 16 GB a run)".
Synthesis and the four layouts took 35 minutes, most of it in the metal
fill. Beside the sign-offs ran the unit benches, their self-test, the
model's self-checks, a CI run of a clean clone and a clock-tree trial of
reduced_lp (below); no run was killed.

GDS checksums
-------------

``build/signoff/final_gds.sha256`` as written by ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Revision
     - sha256 of final.gds
   * - base_lp
     - f459564c5b771dd74a8f096825dc12caa2d106a3884f1c1fe2d2e980ef70ebf8
   * - reduced_lp
     - 4def8ce7d702fe1c31565a6135107f098452744df77ef30fd49d3e417d288454
   * - base_130
     - 786e9decb6e10b67e03aadb2b524944414dce78527842c1006d7d72123aa6938
   * - reduced_130
     - 586641fe3e10a97a3708f3925c1f9fe154292a6a84c6db879b8b944ad9673c65

The checksums of the working build of run record repairs were not kept,
so the GDS were not compared with it; the figures above match it.

reduced_lp's clock tree
-----------------------

reduced_lp's core_clk tree has 968 cells against 756 in base_lp on the
same netlist. Its tree builder is given a slew aim of 0.1 ns
(``flow/config.mk``, clock tree), set in release 3.1 when it cut that
revision's tree from 822 to 775 cells on the netlist of that release.
base_lp and both grade revisions have no aim. To find the cause, the tree
stage of reduced_lp was run once more from commit 3e27041 with the aim
taken out of CTS_ARGS and every other setting unchanged (``make cts
REVISION=reduced_lp`` in a separate build that started from this run's
synthesis and base_lp). The tree builder's own report:

.. list-table::
   :header-rows: 1

   * - core_clk at the tree stage
     - With the aim (this run)
     - Without the aim (trial)
   * - Clock buffers
     - 965
     - 782
   * - Leaf buffers
     - 761
     - 621
   * - Skew of the built tree (ps)
     - 221
     - 222
   * - Hold buffers inserted after the tree
     - 200
     - 243
   * - Design area after the tree (um2)
     - 1,378,145
     - 1,378,881

The aim alone accounts for the extra 140 leaves (621 leaves in base_lp
too). The trial was not taken further than the tree, so its power,
routed timing and utilization were not measured, and the release keeps
the aim. Its design area after the tree is 736 um2 larger, from the hold
buffers, so dropping the aim would not lower the reduced outline's
utilization.

Layout
------

.. image:: repairs_base_lp.png

.. image:: repairs_reduced_lp.png

.. image:: repairs_base_130.png

.. image:: repairs_reduced_130.png

base_lp, reduced_lp, base_130 and reduced_130, drawn from the working
build's final DEF for run record repairs. They were not drawn again from
this build.

What was not done
-----------------

- The kit's extra DRC rules were not run by the sign-off (a release of
  over 10,000 cells), as in the earlier releases.
- The equivalence checks compare with scan_en and test_mode at 0. Shift
  through every chain is simulated (check-scan); capture in test mode is
  compared by no check. The sign-off's rtl item rests 470 to 472 of 15,098
  compare points on 20,000 random cycles, not on a proof.
- The power count's corrections and bound are our own, not a sign-off
  figure; the sign-off's power item stays in signoff/pending under
  'tool:'.
