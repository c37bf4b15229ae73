Release 2.0 sign-off
====================

Release 2.0 was judged from a clean checkout of commit 79a7906 with an
empty build folder, by ``make signoff SIGNOFF_ARGS=--release``, on a
15-core machine with 47 GB of memory. The target rebuilt synthesis, the
two release layouts, the ECO revisions ``base_eco1`` and ``reduced_eco1``
from their routed databases, the gated netlist (synthesis of the patched
RTL and the clock-gate step) and the low-power layouts ``base_lp`` and
``reduced_lp``, all one after the other (02:53 to 03:35 UTC). It then ran
the sign-off of the six revisions two side by side (``SIGNOFF_JOBS`` = 4),
each with its hand-off and its revision checks, then every project check,
``make eco1-checks`` and ``make lp-checks``. Every sign-off gave SIGNOFF
PASS with nothing open, every project check passed, and the target ended
with exit 0 after 8,969 s (149.5 minutes).

The lock check
--------------

The sign-off's lock check compares the project's copies of the locked
files with the locked files in the folder beside the checkout. The release
checkout was made in a folder whose parent held no such files, so the
first four sign-offs (base, reduced, base_eco1, reduced_eco1) reported the
lock check as not applicable and counted one check less than release 1.1.
The locked files were placed beside the checkout while base_eco1 and
reduced_eco1 were in their sign-off, so base_lp and reduced_lp ran it and
passed it. Afterwards, in the same build and at the same commit:

- ``signoff run ... --only lock`` on each of the four passed (3 of 3 items
  for base and reduced, 2 of 2 for the ECO revisions; the partial verdict
  is by design of ``--only``);
- each of the four was signed off again in full with ``--release``, each
  with its own ``--out`` folder (``build/signoff/full-REVISION``), on the
  layouts, views and parasitics of this build. See Full runs below.

Verdicts
--------

As printed by ``make signoff``::

   SIGNOFF PASS tsync-reduced: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS tsync-base: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS tsync-reduced_eco1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS tsync-base_eco1: 31 passed; not applicable: lock, levels, faults
   SIGNOFF PASS tsync-base_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced_lp: 32 passed; not applicable: levels, faults

Excerpt of the low-power revisions' reports (base_lp, then reduced_lp)::

   PASS  lock         2 of 2 items passed
   PASS  equiv        6 of 6 items passed, 654 s / 104 s
         note: compared only with scan_en = 0, test_mode = 0
   PASS  rtl          7 of 7 items passed, 916 s / 1323 s
   PASS  frozen       1 of 1 items passed, 75 s (reduced_lp; base_lp freezes nothing)
   PASS  power        4 of 4 items passed, 968 s / 1185 s
         note: activity comes from a run without cell delays, so glitch
         power is left out
   PASS  drc          3 of 3 items passed, 1242 s / 940 s
         note: the kit's extra rules were not run: this is a release of
         over 10,000 cells
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
         power_mw 28.469 (at most 29.4) / 28.378 (at most 29.2)
   PASS  record       16 of 16 items passed

The record check compared base_lp and reduced_lp with the rows that run
record power_recovery wrote with ``--record``, so this is their third run
after the recording one and the plain one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - reduced
     - base_eco1
     - reduced_eco1
     - base_lp
     - reduced_lp
   * - Setup slack, slow corner (ns)
     - +0.476
     - +0.752
     - +0.476
     - +0.752
     - +0.496
     - +0.811
   * - Hold slack, fast corner (ns)
     - +0.104
     - +0.082
     - +0.104
     - +0.082
     - +0.063
     - +0.098
   * - Power on the sustained workload (mW)
     - 34.573
     - 34.325
     - 34.573
     - 34.326
     - 28.469 (goal 29.4)
     - 28.378 (goal 29.2)
   * - Sequential, clock, combinational, macro, leakage (mW)
     - 15.59, 6.57, 8.19, 4.22, 0.03
     - 15.73, 6.24, 8.14, 4.22, 0.03
     - 15.59, 6.57, 8.19, 4.22, 0.03
     - 15.73, 6.24, 8.14, 4.22, 0.03
     - 10.56, 5.56, 8.13, 4.23, 0.03
     - 10.67, 5.28, 8.21, 4.22, 0.03
   * - Static drop, worst rail
     - 0.070%
     - 0.089%
     - 0.070%
     - 0.089%
     - 0.068%
     - 0.086%
   * - Standard cells without fill and decap (um2)
     - 628,795
     - 624,887
     - 628,795
     - 624,887
     - 631,952
     - 629,613
   * - Peak resident memory of the sign-off recipe (GB)
     - 9.73
     - 10.70
     - 11.27
     - 11.59
     - 10.67
     - 9.30
   * - Length of the recipe (hand-off, sign-off, checks; min)
     - 24.0
     - 23.3
     - 26.5
     - 24.7
     - 30.6
     - 29.5

The figures of base, reduced, base_eco1 and reduced_eco1 equal release
1.1's (run record release_1_1). Those of base_lp and reduced_lp equal run
record power_recovery's, made in the working build: power, setup, hold,
fill margin, clock insertion and skew to the last printed digit.

Project checks on the low-power revisions (the same checks passed on the
other four):

- check-clock, final: base_lp core_clk earliest 1.312, latest 1.651 ns,
  skew 0.340 ns; chan_clk 1.006, 1.222, skew 0.215 ns. reduced_lp core_clk
  1.286, 1.579, skew 0.294 ns; chan_clk 1.018, 1.245, skew 0.227 ns. At the
  clock-tree database (stop at 0.5 ns): skew 0.261 / 0.182 ns (base_lp) and
  0.250 / 0.203 ns (reduced_lp).
- check-fill-margin, each net raised by its growth with grounded fill:
  base_lp setup +0.287 ns, hold +0.145 ns; reduced_lp +0.677 ns, +0.148
  ns.
- check-current, check-trunk, check-views (0 of 28 figures outside the
  tolerance at each of the three corners) and trial-top passed on all six.
- ``make lp-checks``: the gated netlist proved equal to the patched RTL
  ("EQUIVALENT (exit 0)"); its self-test's copy with a moved gate was not
  proved (exit 2); the scan step's self-test stopped on tied gates; the
  outline, pins (212 of 212) and supply feed equal base_eco1's and
  reduced_eco1's; utilization, four-state reset of the netlist and pin
  checks passed.
- ``make eco1-checks``: frozen logic of reduced_eco1 against base's change
  (1 of 1), the GDS layer comparison (Metal2 to Metal5, Via1 to Via4
  changed), changed paths, scan shift on both ECO netlists.

Full runs
---------

``signoff run signoff/tsync.toml`` (base, reduced) and
``signoff/tsync_eco1.toml`` (base_eco1, reduced_eco1) with ``-j 6 -D
variant=REVISION --release --out build/signoff/full-REVISION``, two side by
side, after ``make signoff`` had ended::

   SIGNOFF PASS tsync-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-reduced_eco1: 32 passed; not applicable: levels, faults

These are release 1.1's counts. The lock check passed on each (3 of 3
items, 2 of 2 for the ECO revisions) and the record check 16 of 16. Every
figure of the four reports equals that of the same revision's report from
``make signoff``, except the run time of the RTL simulation.

Memory (R-15)
-------------

``make signoff`` printed "2 runs side by side (47 GB, 16 GB a run)". The
largest peak of this run was 11.59 GB (reduced_eco1), below the bound of
16 GB that run record power_recovery set from its 15.87 GB peak, which was
measured with five threads a run. No run was killed; the machine kept more
than 20 GB free while two ran.

GDS checksums (R-16)
--------------------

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
     - 724310739f02940218570504730e452cd73ca7c316309774f9e6f05323445757
   * - reduced_lp
     - 7f8762f643368fdbc49f5fc7271d4f568eb14ab204073560efd2bb4c73bb2234

The first four equal release 1.1's checksums (run record release_1_1)
byte for byte, so releases 1.0 and 1.1 still build at this commit. The
working build of run record power_recovery recorded no checksum for
base_lp and reduced_lp, so their layouts were compared with it only through
the figures above and the pictures below, not byte for byte.

Layout
------

.. image:: power_recovery_base_lp.png

.. image:: power_recovery_reduced_lp.png

base_lp and reduced_lp. The pictures were drawn again from this build's
final DEF (``make picture PICTURE_STAGE=6_final``, scaled as in run record
power_recovery): ImageMagick's ``compare -metric AE`` counts 0 differing
pixels against run record power_recovery's pictures, shown here.

What was not done
-----------------

- The kit's extra DRC rules were not run by the sign-off (a release of
  over 10,000 cells), as in releases 1.0 and 1.1.
- The equivalence checks compare with scan_en and test_mode at 0. Shift
  through every chain is simulated (check-scan); capture in test mode is
  compared by no check.
