Release 1.1 sign-off
====================

Release 1.1 was judged from a clean checkout of commit e704961 with an
empty build folder, by ``make signoff SIGNOFF_ARGS=--release``. The target
rebuilt synthesis and the two release layouts, made the ECO revisions
``base_eco1`` and ``reduced_eco1`` by the change on the release revisions'
routed databases (the patch applied to a copy, the case files made again
from the patched model, the cone synthesis, the change script with spares
chosen on base and read from its list on reduced), wrote the hand-off
views of all four revisions, ran the sign-off command with ``--release``
on all four side by side (``SIGNOFF_JOBS`` = 4), then every project check
and ``make eco1-checks``. All four revisions gave SIGNOFF PASS with
nothing open, and the target ended with exit 0 after 71.5 minutes
(15:00 to 16:12 UTC, 471 CPU minutes).

The final GDS of each of the four revisions is byte for byte the one of
the working build of run record eco1, and every sign-off figure of the four
reports equals that build's. The checksums below were taken afterwards from
the same release build folder, which had stayed untouched:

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
 The record check compared each revision with
``runs/signoff.csv`` as run record eco1 wrote it (base and reduced as the
closure run wrote them), so this is also the run without ``--record`` that
follows the recording run.

Sign-off
--------

Verdict lines, as printed::

   SIGNOFF PASS tsync-reduced_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-base_eco1: 32 passed; not applicable: levels, faults

Excerpt of the ECO revisions' reports (base_eco1, then reduced_eco1)::

   PASS  frozen       7 of 7 items passed, 243 s
   PASS  frozen       7 of 7 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 117 s / 136 s
   PASS  rtl          7 of 7 items passed, 1157 s / 1481 s
         note: not a full proof: 473 of 15056 compare points rest on 20000
         random cycles (469 on reduced_eco1), the derotator's and EM
         multipliers
   PASS  drc          3 of 3 items passed, 1808 s / 1194 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed
   PASS  record       16 of 16 items passed

The second run of the frozen check alone holds reduced_eco1's netlist to
base's change on the scan-inserted netlist
(``signoff/reduced_eco1_netlist.toml``)::

   PASS  frozen       1 of 1 items passed, 14 s
   SIGNOFF PARTIAL tsync-reduced_eco1 (not signed off): 1 passed; ...

It is partial by design (``--only frozen``); the full run of reduced_eco1
above is the signed-off one.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - reduced
     - base_eco1
     - reduced_eco1
   * - Verdict (``--release``)
     - SIGNOFF PASS, 31
     - SIGNOFF PASS, 32
     - SIGNOFF PASS, 32
     - SIGNOFF PASS, 32
   * - Setup slack, slow corner (ns)
     - +0.476
     - +0.752
     - +0.476
     - +0.752
   * - Hold slack, fast corner (ns)
     - +0.104
     - +0.082
     - +0.104
     - +0.082
   * - Static drop, worst rail
     - 0.070%
     - 0.089%
     - 0.070%
     - 0.089%
   * - Power on the sustained workload
     - 34.57 mW
     - 34.32 mW
     - 34.57 mW
     - 34.33 mW
   * - Standard cells without fill and decap
     - 628,795 um2
     - 624,887 um2
     - 628,795 um2
     - 624,887 um2
   * - Cells added, removed, resized, moved against release 1.0
     -
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (bound 32)
     -
     -
     - 16
     - 17
   * - Mutants killed, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Line and branch coverage
     - 99.8%, 99.2%
     - 99.8%, 99.2%
     - 99.8%, 99.3%
     - 99.8%, 99.3%

Setup is core_clk at the slow corner with OCV and uncertainty, hold the
worst of both clocks and modes at the fast corner. The same five mutants
survive in all four runs (four of the draw and one control mutant; in the patched
RTL that control mutant, issue stuck at 1 in the scheduler's pass count,
stands three lines lower), and the verification plan lists them.

Project checks
--------------

On each of the four layouts::

   CLOCK TREE CHECK PASS
   CURRENT DENSITY CHECK PASS
   TRUNK RULE CHECK PASS
   FILL MARGIN CHECK PASS (each net raised by its growth with grounded fill)
   VIEWS CHECK PASS ... 0 of 28 figures outside the tolerance   (three corners)
   TRIAL TOP PASS
   HANDOFF CHECK PASS
   FLOORPLAN CHECK PASS

Fill margin, slow setup and fast hold with the fill's growth: base
+0.3192 / +0.1046 ns, reduced +0.5965 / +0.0711, base_eco1 +0.3193 /
+0.1046, reduced_eco1 +0.5965 / +0.0712.

Once for the release RTL and netlist, and once for the ECO's
(``make eco1-checks``)::

   UTILIZATION CHECK PASS          utilization 54.75 %, target 55.0 % within 1.0 points
   FIGURE symbol_latency_cycles 11 (limit 13), BENCH PASS
   scan shift through every chain, BENCH PASS (ECO: on base_eco1 and reduced_eco1
                                   with the release chains, lengths 668, 543, 542, 543, 542, 543, 542, 542)
   four-state reset, RTL and netlist, BENCH PASS
   FLOORPLAN CHECK PASS            pins of base and reduced
   GDS LAYER COMPARISON PASS       MASKS CHANGED Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4  (both)
   GDS LAYER COMPARISON FAIL: Activ changed, ...   (the self-test's bad input, as it must)

The changed paths before and after the change (``make eco1-paths``)
equal those of run record eco1 byte for byte. The pictures of the changed
region there (eco1_change_base_eco1.png, eco1_change_reduced_eco1.png)
show these layouts: ``make eco1-pictures`` on this build drew them again
with the same image data, only the PNG time stamps differing.

What failed on the way
----------------------

Nothing failed in this run. The expected errors in its log are the
hand-off check's read of the project SDC without the sign-off procedures
(``couldn't read file .../no_signoff/sdc.tcl``), which must fail, and the
GDS comparison's self-test on an added Activ box.

Not run here: the kit's extra DRC rules (the sign-off leaves them out of a
release of over 10,000 cells) and the kit's full deck, which is listed in
the integration notes.
