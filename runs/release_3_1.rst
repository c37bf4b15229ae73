Release 3.1 sign-off
====================

Release 3.1 was judged from a clean checkout of commit c345d10 with an
empty build folder and an empty HOME, by ``make signoff
SIGNOFF_ARGS=--release``, on a 15-core machine with 47 GB of memory. The
checkout stood beside the locked files, as CI has them, so every sign-off
ran the lock check. The target rebuilt synthesis, the two release
layouts, the ECO revisions from their routed databases, the low-power
copy's design files and syntheses, base_lp and reduced_lp, the grade's
synthesis and its layouts base_130 and reduced_130, one after the other
(07:03 to 08:10 UTC). It then ran the sign-offs of the eight revisions two
side by side (``SIGNOFF_JOBS`` = 4), each with its hand-off and its
revision checks, the power count among them, then every project check,
``make eco1-checks``, ``make lp-checks`` and ``make grade-checks``. Every
sign-off gave SIGNOFF PASS with nothing open, every project check passed,
and the target ended with exit 0 after 10,943 s (182.4 minutes), at
10:05 UTC.

Before it, in the working build, the four changed revisions had passed
with ``--record`` (run record power_closure) and without it: base_lp,
reduced_lp and base_130 at commit 21c0602, reduced_130 at commit c345d10
(``signoff run signoff/tsync_130.toml -j 4 -D variant=reduced_130 --out
build/signoff/plain-reduced_130``, SIGNOFF PASS with 32 checks, record 16
of 16). This run is their ``--release`` run.

Verdicts
--------

As printed by ``make signoff``::

   SIGNOFF PASS tsync-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-reduced_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced_lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-reduced_130: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_130: 31 passed; not applicable: frozen, levels, faults

Each report.json reads verdict PASS with release true. The lock check
passed on all eight: 3 of 3 items on base, reduced, base_130 and
reduced_130, 2 of 2 on the ECO and low-power revisions. The record check
compared each revision with its recorded rows (16 of 16). Each of the
eight sign-offs printed the same note on the pending list::

   note: nothing fails under the pending row tsync*:power in signoff 1.6d: remove the row if its fault is mended

The row's fault is not mended in signoff 1.6d: the power count below
reproduces the sign-off's SRAM internal power by the product of the
duties to within 1 uW per instance, and its figure still books the
default groups at full weight.

Power count
-----------

``make check-power-count`` ran in each revision's checks, on this run's
sign-off folders::

   POWER COUNT CHECK PASS: counted 28.56 mW (26.00 signed off, SRAM +5.82, input default groups -3.10, output groups -0.16), bound 0.23 mW, goal 29.4 mW, margin +0.60 mW
   POWER COUNT CHECK PASS: counted 28.87 mW (26.31 signed off, SRAM +5.82, input default groups -3.10, output groups -0.16), bound 0.23 mW, goal 29.2 mW, margin +0.10 mW
   POWER COUNT CHECK PASS: counted 30.93 mW (28.10 signed off, SRAM +6.30, input default groups -3.29, output groups -0.17), bound 0.26 mW, goal 34.57 mW, margin +3.38 mW
   POWER COUNT CHECK PASS: counted 30.98 mW (28.14 signed off, SRAM +6.30, input default groups -3.29, output groups -0.17), bound 0.26 mW, goal 34.33 mW, margin +3.09 mW

in the order base_lp, reduced_lp, base_130, reduced_130. The first four
revisions have no power goal (N/A); counted, base takes 33.30 mW, reduced
33.06, base_eco1 33.31 and reduced_eco1 33.06 mW, each with a bound of
0.25 mW.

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
     - +0.437
     - +0.617
     - +0.280
     - +0.327
   * - Hold slack, fast corner (ns)
     - +0.105
     - +0.100
     - +0.080
     - +0.090
   * - Setup, hold after the fill margin (ns)
     - +0.212, +0.118
     - +0.584, +0.143
     - +0.101, +0.102
     - +0.205, +0.151
   * - Sign-off power (mW)
     - 26.000
     - 26.307
     - 28.096
     - 28.145
   * - Counted power + bound, goal (mW)
     - 28.56 + 0.23, 29.4
     - 28.87 + 0.23, 29.2
     - 30.93 + 0.26, 34.57
     - 30.98 + 0.26, 34.33
   * - Standard cells without fill and decap (um2)
     - 602,713
     - 628,439
     - 602,261
     - 631,094
   * - core_clk insertion, skew (ns)
     - 1.623, 0.282
     - 1.527, 0.309
     - 1.624, 0.411
     - 1.615, 0.432
   * - chan_clk insertion, skew (ns)
     - 1.207, 0.225
     - 1.228, 0.232
     - 1.189, 0.169
     - 1.161, 0.232

Setup and hold after the fill margin, and the insertion and skew, are
those of check-fill-margin and check-clock in this run
(``build/checks/fill_margin_REVISION.txt`` and
``clock_tree_REVISION.txt``); they equal run record power_closure's. The other four revisions gave release 1.1's
figures (run record release_3_0).

Project checks
--------------

- check-clock, check-current, check-trunk, check-fill-margin, the hand-off
  check, check-views (0 of 28 figures outside the tolerance at each of the
  three corners) and trial-top passed on all eight revisions, and the
  power count on all eight (PASS on the four with a goal, N/A on the
  others).
- On base and reduced: utilization 54.75% (reduced), symbol latency 11
  cycles, scan shift through every chain, four-state reset of the RTL and
  the netlist (999 core_clk and 799 chan_clk edges, 0 unknown samples),
  pins.
- ``make eco1-checks``: frozen logic of reduced_eco1, the GDS layer
  comparison and its self-test (which failed on the added Activ shape, as
  it must), the changed paths, scan shift on both ECO netlists.
- ``make lp-checks``: the gated netlist of the low-power copy proved equal
  to its RTL (1,824 of 1,824 compare points, EQUIVALENT, exit 0), its
  self-test's moved gate not proved (exit 2), scan shift on both final
  netlists, outline and pins against base_eco1 and reduced_eco1 (SAME
  ABSTRACT CHECK PASS), utilization 54.89%, four-state reset.
- ``make grade-checks``: the grade's gated netlist proved equal (1,824 of
  1,824, EQUIVALENT, exit 0), scan shift, outline and pins against base_lp
  and reduced_lp, utilization of reduced_130 54.99%, latency 11 cycles,
  four-state reset of the grade's RTL and netlist, pins (210 ports).

Memory and length
-----------------

Each sign-off recipe's peak resident memory and length (hand-off,
sign-off, revision checks), from ``build/signoff/memory_REVISION.txt``:

.. list-table::
   :header-rows: 1

   * - Revision
     - Peak (GB)
     - Length (min)
   * - base
     - 12.91
     - 20.3
   * - reduced
     - 9.96
     - 20.8
   * - base_eco1
     - 12.36
     - 23.0
   * - reduced_eco1
     - 12.64
     - 22.2
   * - base_lp
     - 10.53
     - 25.3
   * - reduced_lp
     - 9.51
     - 25.5
   * - base_130
     - 10.11
     - 27.3
   * - reduced_130
     - 10.56
     - 26.4

``make signoff`` printed "2 runs side by side (47 GB, 16 GB a run)". The
largest peak was 12.91 GB (base), below the bound of 16 GB. The machine's
total use was not sampled in this run. Beside its layouts ran one
sign-off of the working build (reduced_130's plain run, until 07:36) and
the power estimates of run record power_closure's backpressure section,
and beside its sign-offs a CI run of a clean clone; no run was killed.

GDS checksums
-------------

``build/signoff/final_gds.sha256`` as written by ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Revision
     - sha256 of final.gds
   * - base
     - dc063fa1ba55ec4cc7e4a36a69b8aa497ec17f588962b7030aa2429ac1da560a
   * - reduced
     - 6735739586fabb1342a41e714bbb64fa4ed11450a507a83222919ddf7ae4c100
   * - base_eco1
     - f8363dcf6c6731c9714cd969ca16b21f6bbd60a45bb624fb5362218678149c96
   * - reduced_eco1
     - ca6c8556543d0d36d02466ff05a23671193f6e6f9549a149466db5cad0240c49
   * - base_lp
     - 3cd58588028a819242b706ef9dbbc6ee698f47b837d9ffbe1360f2172452a97e
   * - reduced_lp
     - 18efc871e7a8bf28ffb15bb51dff24d0df2edc7727af9dde981b1cf752b72d37
   * - base_130
     - b3d0947b272387360d287f4e3b57ea3422c4e9c55c61c3ab9e7b0c984525a470
   * - reduced_130
     - b1aa5d6c939a225bd8ad70519318d1a2a31c5f7a666ed1e39ca1fe4b5a3b5ffe

The first four equal release 1.1's checksums byte for byte, so releases
1.0 and 1.1 still build at this commit. All eight equal the GDS of the
working build in which run record power_closure was made (4 threads
there, 8 here).

Layout
------

.. image:: power_closure_base_lp.png

.. image:: power_closure_reduced_lp.png

.. image:: power_closure_base_130.png

.. image:: power_closure_reduced_130.png

base_lp, reduced_lp, base_130 and reduced_130, drawn from the working
build's final DEF for run record power_closure. They were not drawn again
from this build, whose GDS equals that build's byte for byte.

What was not done
-----------------

- The kit's extra DRC rules were not run by the sign-off (a release of
  over 10,000 cells), as in the earlier releases.
- The equivalence checks compare with scan_en and test_mode at 0. Shift
  through every chain is simulated (check-scan); capture in test mode is
  compared by no check.
- The power count's corrections and bound are our own, not a sign-off
  figure; the sign-off's power item stays in signoff/pending under
  'tool:'.
- Power under decoder backpressure was estimated in the working build
  after this commit (run record power_closure), not in this run.
