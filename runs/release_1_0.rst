Release 1.0 sign-off
====================

The release was judged from a clean checkout of the release commit 9d46516
with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--release``. The target rebuilt synthesis and both layouts,
wrote the hand-off views of each revision (``make handoff``), ran the
sign-off command with ``--release`` on both side by side and then every
project check. Both revisions gave SIGNOFF PASS, with nothing open, and the
target ended with exit 0 after 37 minutes.

The record check passed against ``runs/signoff.csv`` as the closure run
had written it, so this is also the run without ``--record`` that follows
the recording run. The final GDS of each revision is byte for byte the one
of the closure sign-off, and every figure below equals that run's.

Sign-off
--------

::

   PASS  record       ... 2940, recorded as 2940 (within 58.8)
   PASS  drc          3 of 3 items passed, 763 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  rebuilt      equals build/base/handoff/tsync.lef ...
   PASS  lock         0 of 1 locked files are missing or changed
   SIGNOFF PASS tsync-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced: 32 passed; not applicable: levels, faults

The drc item reads ``ran 590 KLayout rules, density`` in both revisions; a
release of over 10,000 cells leaves the kit's extra rules out, which the
closure run had included (862 rules), and both passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - reduced
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - Setup slack, slow corner (ns)
     - +0.476
     - +0.752
   * - Hold slack, fast corner (ns)
     - +0.104
     - +0.082
   * - Static drop, worst rail
     - 0.070%
     - 0.089%
   * - Power on the sustained workload
     - 34.57 mW
     - 34.32 mW
   * - Standard cells without fill and decap
     - 628,795 um2
     - 624,887 um2

Project checks
--------------

``make signoff`` ran the clock, current-density, trunk, fill-margin,
timing-view and trial-top checks on each revision and the utilization,
latency, scan, four-state reset and pin checks once, and all passed, as in
the closure run::

   CLOCK TREE CHECK PASS            (both)
   CURRENT DENSITY CHECK PASS       (both)
   TRUNK RULE CHECK PASS            (both)
   VIEWS CHECK PASS ... 0 of 28 figures outside the tolerance   (three corners, both)
   TRIAL TOP PASS                   (both)
   HANDOFF CHECK PASS               (both)
   UTILIZATION CHECK PASS
   FLOORPLAN CHECK PASS             (both, twice)

The fill-margin check at the release commit still raised every net by a
uniform 10% (base setup +0.351 ns). The commit after the release replaced
it with the growth of each net in an extraction with the fill grounded,
and that version, run on the closure layouts (which equal these), gives
base setup +0.319 ns and reduced +0.597 ns (record "Sign-off of both
revisions at closure"). The release notes and the README at the release
commit still describe the uniform 10%; they were corrected in the same
later commit.

Deliverables of this run
------------------------

``build/REVISION/handoff/`` of the release checkout holds the GDS, LEF,
Liberty views, netlist, SPEF, hand-off SDCs and pin list of each revision;
the small views equal those committed in ``views/``, as the rebuilt check
shows. The routed databases are ``build/REVISION/results/6_final.odb``.
None of these build products is committed.
