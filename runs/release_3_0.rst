Release 3.0 sign-off
====================

Release 3.0 was judged from a clean checkout of commit bb9345a with an
empty build folder, by ``make signoff SIGNOFF_ARGS=--release``, on a
15-core machine with 47 GB of memory. The checkout stood beside the locked
files, as CI has them, so every sign-off ran the lock check. The target
rebuilt synthesis, the two release layouts, the ECO revisions from their
routed databases, the gated netlist and the low-power layouts, then the
grade's synthesis at 7.692 ns with its clock-gate step and the layouts of
``base_130`` and ``reduced_130``, all one after the other (16:21 to 17:30
UTC). It then ran the sign-off of the eight revisions two side by side
(``SIGNOFF_JOBS`` = 4), each with its hand-off and its revision checks,
then every project check, ``make eco1-checks``, ``make lp-checks`` and
``make grade-checks``. Every sign-off gave SIGNOFF PASS with nothing
open, every project check passed, and the target ended with exit 0 after
13,234 s (220.6 minutes), at 20:02 UTC.

Verdicts
--------

As printed by ``make signoff``::

   SIGNOFF PASS tsync-reduced: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_lp: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced_lp: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_130: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced_130: 32 passed; not applicable: levels, faults

The lock check passed on all eight (R-18): 3 of 3 items on base, reduced,
base_130 and reduced_130 (locked files, pending list, limits file of the
configuration's name), 2 of 2 on the ECO and low-power revisions, whose
configurations include no limits file of their own name. In the release
2.0 run the first four revisions reported it as not applicable, so base
counts 31 checks here against 30 there, and reduced, base_eco1 and
reduced_eco1 32 against 31. The record check compared each revision with
its recorded rows (16 of 16), so for base_130 and reduced_130 this is the
third run after the recording one (run record speed_grade) and the plain
one.

Excerpt of the grade's reports (base_130, then reduced_130)::

   PASS  lock         3 of 3 items passed, 1.5 s / 1.5 s
   PASS  equiv        6 of 6 items passed, 95 s / 63 s
   PASS  rtl          7 of 7 items passed, 1064 s / 1135 s
   PASS  frozen       1 of 1 items passed, 39 s (reduced_130; base_130 freezes nothing)
   PASS  power        4 of 4 items passed, 1007 s / 957 s
   PASS  drc          3 of 3 items passed, 1190 s / 1392 s
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        4 of 4 items passed
         power_mw 31.58 (at most 34.57) / 33.39 (at most 34.33)
         bench_burst_cycles 2940 (at most 3072)
   PASS  record       16 of 16 items passed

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
     - base_130
     - reduced_130
   * - Setup slack, slow corner (ns)
     - +0.476
     - +0.752
     - +0.476
     - +0.752
     - +0.496
     - +0.811
     - +0.297
     - +0.336
   * - Hold slack, fast corner (ns)
     - +0.104
     - +0.082
     - +0.104
     - +0.082
     - +0.063
     - +0.098
     - +0.097
     - +0.116
   * - Power on the sustained workload (mW)
     - 34.573
     - 34.325
     - 34.573
     - 34.326
     - 28.469 (goal 29.4)
     - 28.378 (goal 29.2)
     - 31.580 (goal 34.57)
     - 33.390 (goal 34.33)
   * - Sequential, clock, combinational, macro (mW)
     - 15.59, 6.57, 8.19, 4.22
     - 15.73, 6.24, 8.14, 4.22
     - 15.59, 6.57, 8.19, 4.22
     - 15.73, 6.24, 8.14, 4.22
     - 10.56, 5.56, 8.13, 4.23
     - 10.67, 5.28, 8.21, 4.22
     - 11.70, 6.46, 8.86, 4.56
     - 11.79, 8.00, 9.04, 4.56
   * - Static drop, worst rail
     - 0.070%
     - 0.089%
     - 0.070%
     - 0.089%
     - 0.068%
     - 0.086%
     - 0.102%
     - 0.099%
   * - Standard cells without fill and decap (um2)
     - 628,795
     - 624,887
     - 628,795
     - 624,887
     - 631,952
     - 629,613
     - 635,100
     - 634,436

The figures of the first six revisions equal release 2.0's (run record
release_2_0), and those of base_130 and reduced_130 equal run record
speed_grade's, made in the working build: power, setup, hold, cell area
and drop to the last printed digit.

Project checks
--------------

The same checks passed on all eight unless named:

- check-clock, check-current, check-trunk, check-fill-margin and the
  hand-off check on every revision; check-views 0 of 28 figures outside
  the tolerance at each of the three corners, and trial-top, on every
  revision.
- Project checks on base and reduced: utilization 54.75% (reduced),
  symbol latency 11 cycles, scan shift through every chain (chain 0 668
  shifts), four-state reset of the RTL and the netlist (999 core_clk and
  799 chan_clk edges, 0 unknown samples), pins.
- ``make eco1-checks``: frozen logic of reduced_eco1 against base's
  change, the GDS layer comparison and its self-test, the changed paths,
  scan shift on both ECO netlists.
- ``make lp-checks``: the gated netlist proved equal to the patched RTL
  (EQUIVALENT, exit 0), its self-test's moved gate not proved (exit 2),
  the scan step's self-test stopped on tied gates, outline, pins (212 of
  212) and supply feed equal to base_eco1's and reduced_eco1's.
- ``make grade-checks``: the grade's constraints equal the generator's
  output and differ from release 2.0's in the period alone, the grade's
  gated netlist proved equal to the patched RTL (EQUIVALENT, exit 0),
  scan shift on base_130's chains, base_130's and reduced_130's outline,
  pins and feed equal to base_lp's and reduced_lp's (SAME ABSTRACT CHECK
  PASS), utilization of reduced_130 55.12% (55% within one point), symbol
  latency 11 cycles, four-state reset of the grade's RTL and netlist,
  pins (210 ports).

The hand-off logs of every revision print one expected error: it reads
the project's own SDC once without the sign-off's procedures, to show that
the integrator needs the hand-off SDCs.

Power count
-----------

The power count was added after this commit (e42b968 and later), so it is
not part of this run. It was run at commit 4d345fc on this run's sign-off
folders (``make check-power-count REVISION=r
POWER_COUNT_RUN=build/signoff/tsync-r``), with the results below.

The figures (mW):

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off
     - SRAM accesses counted
     - Default groups once
     - Corrected
     - Goal, verdict
   * - base, base_eco1
     - 34.57
     - +4.26
     - -5.29
     - 33.54
     - none, N/A
   * - reduced, reduced_eco1
     - 34.32, 34.33
     - +4.26
     - -5.29
     - 33.29, 33.30
     - none, N/A
   * - base_lp
     - 28.47
     - +4.26
     - -3.04
     - 29.69
     - 29.4, FAIL
   * - reduced_lp
     - 28.38
     - +4.26
     - -3.04
     - 29.60
     - 29.2, FAIL
   * - base_130
     - 31.58
     - +4.61
     - -3.41
     - 32.77
     - 34.57, PASS
   * - reduced_130
     - 33.39
     - +4.61
     - -3.41
     - 34.58
     - 34.33, FAIL

They equal the same check's figures on the working build's sign-off runs
(run record speed_grade).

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
     - 9.80
     - 30.6
   * - reduced
     - 9.77
     - 29.5
   * - base_eco1
     - 10.86
     - 32.8
   * - reduced_eco1
     - 10.61
     - 31.1
   * - base_lp
     - 10.49
     - 29.6
   * - reduced_lp
     - 9.40
     - 29.5
   * - base_130
     - 11.95
     - 27.8
   * - reduced_130
     - 10.47
     - 27.9

``make signoff`` printed "2 runs side by side (47 GB, 16 GB a run)". The
largest peak was 11.95 GB (base_130), below the bound of 16 GB. In the
sign-off phase the machine had at most 22.7 GB in use (``free``, every 15
s). Up to 16:56 two other sign-off runs of the working build (the grade's
plain runs, run record speed_grade) ran beside this run's layouts, and the
machine then had at most 26.4 GB in use. No run was killed.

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
     - 724310739f02940218570504730e452cd73ca7c316309774f9e6f05323445757
   * - reduced_lp
     - 7f8762f643368fdbc49f5fc7271d4f568eb14ab204073560efd2bb4c73bb2234
   * - base_130
     - 305baccc1de0910eaf475c27d5b5a61fa6220b90288e404cb417924b3abbb7e2
   * - reduced_130
     - 8b3e7e6d6e27e528cc8efc322d157077d6201b2e9b787e7a60e56a8af9029f72

The first six equal release 2.0's checksums byte for byte, so releases
1.0, 1.1 and 2.0 still build at this commit. base_130 and reduced_130
equal the GDS of the working build in which run record speed_grade was
made, and the synthesis netlists of the release and of the grade equal
that build's byte for byte.

Layout
------

.. image:: speed_grade_base_130.png

.. image:: speed_grade_reduced_130.png

base_130 and reduced_130, drawn from the working build's final DEF for run
record speed_grade. The pictures were not drawn again from this build,
whose GDS equals that build's byte for byte.

What was not done
-----------------

- The kit's extra DRC rules were not run by the sign-off (a release of
  over 10,000 cells), as in the earlier releases.
- The equivalence checks compare with scan_en and test_mode at 0. Shift
  through every chain is simulated (check-scan); capture in test mode is
  compared by no check.
- The power count is not part of ``make signoff`` at this commit, and its
  corrections are our own estimate, not a sign-off figure.
