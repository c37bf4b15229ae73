Late change 1: final-pass flag as a metal-only ECO
==================================================

The change of the plan's section Late change 1 was made on the routed
databases of release 1.0 (release commit 9d46516, rebuilt byte for byte) and
signed off in the working build. The ECO revisions were built with ``make
final REVISION=base_eco1`` and ``REVISION=reduced_eco1``, and judged with
``make signoff-revision-base_eco1 signoff-revision-reduced_eco1
ECO_SIGNOFF_ARGS=--record`` followed by ``make eco1-checks``, at commit
4bc3b95 with the scan-netlist reference of the frozen logic check added
afterwards. Both gave SIGNOFF PASS with 31 checks passed (record not
applicable while recording), and ``runs/signoff.csv`` holds their rows. A
trial of the change script in a scratch folder came first, on both
revisions, to see that the nets and spares are found and how many nets the
router touches; the plan's bound of 32 was written from it.

Tapped nets and spares
----------------------

The script found the same nets in both revisions: ``_26104_`` and
``_26098_`` (slot 0, the NAND3 of bits 1 to 3 and the bit-0 XOR),
``_04852_`` and ``_04840_`` (slot 1), and ``_24680_``, the D net of
sym_data[26]. Each went from 1 load to 2. The register's old D net
``_24749_`` kept its driver alone. The spares, chosen on base and read from
its list on reduced, were ``spare_16_nor2_1``, ``spare_26_nor2_1``,
``spare_16_buf_0``, ``spare_26_buf_0`` and ``spare_19_mux2_0``, at the
places that the plan lists.

.. image:: eco1_change_base_eco1.png

.. image:: eco1_change_reduced_eco1.png

The pictures show the changed region of base_eco1 and reduced_eco1 (new
nets blue, tapped nets orange, spares red). In reduced the spares of
cluster 26 lie 170 um north of the slot-1 taps, since the base revision
chose them, where cluster 16 was nearer.

Sign-off
--------

::

   PASS  frozen       7 of 7 items passed (base_layers, pins, outline, TopVia1, TopMetal1, TopVia2, TopMetal2: 0 changes)
   PASS  goals        nets_rerouted 16 (at most 32); cells_added, cells_removed, cells_resized, cells_moved 0
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  rtl          7 of 7 items passed, 496 s
   PASS  electrical   19 of 19 items passed
   PASS  drc          deck: ran 862 KLayout rules, density
   PASS  mutants      26 of 30 caught; control 19 of 20 caught
   SIGNOFF PASS tsync-base_eco1: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS tsync-reduced_eco1: 31 passed; not applicable: levels, faults, record

   make eco1-frozen-logic
   PASS  frozen       1 of 1 items passed, 14 s

.. list-table::
   :header-rows: 1

   * - Figure
     - base_eco1
     - reduced_eco1
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (bound 32)
     - 16
     - 17
   * - Setup, slow corner, OCV
     - +0.476 ns (release +0.476)
     - +0.752 ns (release +0.752)
   * - Hold, fast corner
     - +0.104 ns (release +0.104)
     - +0.082 ns (release +0.082)
   * - Static drop VDD, VSS
     - 0.070%, 0.057%
     - 0.089%, 0.068%
   * - Power
     - 34.57 mW
     - 34.33 mW
   * - Cell area
     - 628,795 um2
     - 624,887 um2
   * - Bench cycles per burst
     - 2,940
     - 2,940
   * - Coverage, lines and branches
     - 99.8%, 99.3%
     - 99.8%, 99.3%

The rerouted nets are the 16 that the change touched, and in reduced one
neighbour, ``net3933``, which the router moved aside. The worst setup and
hold paths are those of release 1.0, so the totals did not move.

Changed paths
-------------

``make eco1-paths`` times the paths through each tapped net and into the
flag register, on the release revision (before) and the ECO revision
(after), with each sign-off's own parasitics. Slack in ns; the worst path
of each row ends at sym_data[31] after the change.

.. list-table::
   :header-rows: 1

   * - Path (base revision)
     - Setup slow, before / after
     - Hold slow, before / after
     - Setup fast, before / after
     - Hold fast, before / after
   * - through ``_26104_`` (slot 0)
     - 5.520 / 4.463
     - 1.005 / 1.211
     - 7.060 / 6.698
     - 0.384 / 0.449
   * - through ``_04852_`` (slot 1)
     - 5.363 / 4.279
     - 1.040 / 1.208
     - 7.009 / 6.633
     - 0.392 / 0.448
   * - through ``_24680_`` (slot bit)
     - 2.291 / 1.626
     - 0.787 / 0.957
     - 3.784 / 3.548
     - 0.281 / 0.335
   * - into sym_data[31]
     - 2.258 / 1.626
     - 0.746 / 1.276
     - 3.770 / 3.548
     - 0.267 / 0.450

On the reduced revision (``build/checks/eco1/paths_reduced_eco1.txt``)
every changed path has positive slack at both corners as well. Its
smallest are hold at the fast corner through the slot bit, +0.405 ns, and
setup at the slow corner into sym_data[31], +1.658 ns.

GDS layers
----------

``make eco1-gds-compare`` XORs the release and ECO GDS, fill included, layer
by layer::

   GDS LAYER COMPARISON build/base_eco1/final.gds against build/base/final.gds (86 s)
   MASKS CHANGED Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   GDS LAYER COMPARISON PASS
   GDS LAYER COMPARISON build/reduced_eco1/final.gds against build/reduced/final.gds (80 s)
   MASKS CHANGED Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   GDS LAYER COMPARISON PASS

Metal1 is unchanged in the GDS because each new Via1 lands inside a cell's
Metal1 pin. The comparison fails on the ECO layout with a box added on
Activ (``make eco1-gds-compare-selftest``)::

   GDS LAYER COMPARISON FAIL: Activ changed, only Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 may

Project checks
--------------

On both ECO layouts: clock insertion and skew equal release 1.0's (base
core_clk 1.519 / 0.347 ns, reduced 1.490 / 0.458 ns), current density and
trunk rule pass, the fill margin leaves +0.319 / +0.597 ns of setup and
+0.138 / +0.110 ns of hold, every timing view is within tolerance (0 of 28
figures outside at each corner), the trial top passes, and the scan shift
passes through all eight chains of the release's chain list. On the
patched RTL and its synthesis: latency 11 cycles, four-state reset of RTL
and netlist pass. Utilization of reduced_eco1 and the pin comparison of the
two ECO layouts pass.

The kit's off-grid, angle, forbidden-layer and pin tables were run on
base_eco1's GDS outside the sign-off (``run_drc.py --no_feol --no_beol
--no_density``): 1,024 metal1_pin_Offgrid markers, 256 in each of the four
RM_IHPSG13_1P_512x16_c2_bm_bist instances, and nothing else. The kit's
remaining rules in that run were stopped by a one-hour time-out and are not
counted here; the sign-off's DRC covers them.

What failed on the way
----------------------

- The sign-off's equivalence check against the full synthesis of the
  patched RTL left 26 registers undecided (u_em.prod_real and prod_imag,
  bits 8 to 20), in 563 s and again in 681 s with patience 8. The
  resynthesis had rebuilt the EM multipliers differently from the release.
  The reference is now the release's synthesis with the changed register's
  input cone from the resynthesis (``eco/cone_patch.py``, 110 cells); equiv
  then passed in 14 s. The rtl check against the patched RTL passed on the
  same layout.
- The first ``[frozen]`` table listed Metal1 to Metal5 as its layers, which
  the check reads as the layers that must not change; it now lists the
  grid's TopVia1, TopMetal1, TopVia2 and TopMetal2.
- The frozen logic check of reduced_eco1 against base_eco1's routed netlist
  found 1,716 changes, the two revisions' own repairs. It now compares
  against the base revision's scan-inserted netlist with the same change
  made on it, as release 1.0 compared its reduced revision.
- The ECO synthesis target first called itself without end; its rule now
  runs the synthesis in a make of its own.
- The latency self-test added two stages, which reach exactly the 13-cycle
  limit and pass; it now adds three (14 cycles fails).

Release bars
------------

After the recording run, ``signoff run signoff/tsync_eco1.toml -D
variant=base_eco1 --release`` (and ``reduced_eco1``), each with its own
``--out``, ran in the same build at commit 27e2cd4::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tsync-base_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS tsync-reduced_eco1: 32 passed; not applicable: levels, faults

They took 16 and 13 minutes side by side. As in release 1.0, the release
run's DRC leaves out the kit's extra rules for a block of over 10,000
cells; the recording run included them (862 rules) and passed.

Not run: the sign-off of the four revisions by ``make signoff`` from a
clean checkout with an empty build folder (release 1.1 notes).
