Closure of the layout: decap, spare cells, fill and the chip feed
=================================================================

The RTL and the outlines stayed as frozen. Four things went into the layout
of both revisions after the freeze: spare cells for a metal-only change,
decap, metal and front-end fill, and the channels of the chip's supply
straps on TopMetal2. Every figure below is from the layouts of the closure sign-off (record
"Sign-off of both revisions at closure") unless a line names an earlier
run.

.. image:: closure_cells_base.png

The map shows the placed cells of the base revision: SRAMs dark grey,
logic light grey, decap blue, and a red cross on each spare cluster.

Spare cells
-----------

``flow/spare_cells.tcl`` runs before global placement. In the base
revision it creates 32 clusters, each of ten spare cells (two 2-input NAND,
two 2-input NOR, two inverters, a 2-to-1 mux, an AND-OR, a buffer and a
scan flop with reset) and three tie cells that hold every input low within
the fanout limit of 8. The scan stitch then skips them, so the base
revision's scan-inserted netlist carries them into the reduced revision.
There the same script finds them and only places them. The cluster sites
lie on a square grid over the core, thinned to exactly 32 points on rows.
Every spare is fixed, and the gates and ties are dont_touch, so that
placement, repair and buffer removal leave them alone.

The first run of the reduced revision removed all 416 spare instances:
the floorplan step removes dead logic right after its first hook. That hook
(``flow/floorplan_start.tcl``) now marks them dont_touch before it, and the
spare-cell script clears the mark on the flop, because a dont_touch flop
stops the clock tree builder. The first sign-off subset of the base
revision failed in the netlist reader, because a tie net had the name of
its tie cell; the nets are now ``spare_NN_low_G``. The layout checks of the
first placement failed on 32 flop clock pins without a clock, so the spare
flop's clock pin is on core_clk and only its data, scan and reset inputs
are tied.

The sign-off's equiv, rtl, structure and frozen checks passed on both
netlists with the spares in, and the configuration holds no ``[[allow]]``
entry for them. The spare outputs are open, so no net of theirs carries a
constant.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - reduced
   * - Spare cells, ties
     - 320, 96
     - 320, 96
   * - Share of the cell count
     - 1.0%
     - 1.0%
   * - Utilization of the reduced revision (check 55% within 1 point)
     -
     - 54.75%

Decap
-----

The flow's settings said that decap breaks the kit's rule M1.b, and no
record showed it. ``flow/decap_cells.tcl`` runs before detailed routing,
ahead of the fill cells, and ends with a new supply connection. It fills
the free sites around every clock driver of drive 8 and more (15 um to
each side, one row up and down), a 15 um band along each SRAM's pin edge,
and then the densest 50 um bins of logic until 1,000 pF are in. The
target is five times the capacitance switched in a core_clk cycle at the
sign-off power (34 mW at 1.2 V and 120 MHz is about 200 pF). The cells'
capacitance was simulated at the typical corner (``make
decap-capacitance``): 35.47 fF for sg13g2_decap_8 and 17.92 fF for
sg13g2_decap_4.

The first version took the remainder from the kit's insertion by static
drop, which refuses a layout that already holds decap, so it ran first.
The map of the placed cells showed 795 pF of it in the empty rows of the
west strip and along the south edge of the logic, with the drop solved
either over every strap or at the chip feed's points. The remainder now
follows the density of logic instead.

.. list-table::
   :header-rows: 1

   * - Region
     - base (pF)
     - reduced (pF)
   * - Clock drivers (468 in base, 536 in reduced)
     - 147.7
     - 175.7
   * - SRAM pin edges
     - 57.8
     - 40.5
   * - Densest logic (372 and 375 bins)
     - 796.9
     - 785.4
   * - Total
     - 1,002.4
     - 1,001.6

Both revisions route with no violation. The sign-off's DRC found no M1.b
marker (and no other) on the base revision with decap and without fill,
in a run of drc, lvs, routing and placement alone (1,465 s for drc).

Metal and front-end fill
------------------------

``flow/metal_fill.py`` fills the top cell of the flow's GDS with KLayout's
region fill, polygon by polygon of the free area, on every layer that the
kit's density rules cover.
Activ keeps out of the cell outlines, and the lower metals keep out of the
SRAMs. The sign-off now runs the density rules (``decks.density``).

The first full fill left TopMetal2 empty, for the chip's supply straps,
and the kit's density deck then failed TM2.c (0.0% against a global
minimum of 25%). TopMetal2 is now filled between channels of 20 um around
each chip strap (``flow/chip_grid.mk``), and the abstract obstructs
TopMetal2 outside the channels. The trial top's grid generator makes no
strap at all over an instance that obstructs the strap's layer anywhere,
so the trial top reads a copy of the abstract without its TopMetal2
obstruction and then shows that every strap keeps out of it.

.. list-table::
   :header-rows: 1

   * - Layer (limits, global and 800 um window)
     - base before, after
     - reduced before, after
   * - Activ (35 to 55%, 25 to 65%)
     - 33.6%, 38.8%
     - 34.1%, 39.9%
   * - Metal1 (35 to 60%, 25 to 75%)
     - 27.9%, 48.2%
     - 29.6%, 46.8%
   * - Metal2
     - 13.8%, 45.9%
     - 15.1%, 43.4%
   * - Metal3
     - 15.8%, 46.9%
     - 17.7%, 44.4%
   * - Metal4
     - 15.7%, 50.4%
     - 17.1%, 49.0%
   * - Metal5
     - 15.4%, 44.2%
     - 17.0%, 43.5%
   * - TopMetal1 (25 to 70%)
     - 5.6%, 39.6%
     - 5.6%, 35.8%
   * - TopMetal2 (25 to 70%)
     - 0.0%, 36.8%
     - 0.0%, 37.3%

The least dense 800 um window after fill is Activ 35.9% and Metal2 36.4%
in the base revision, and Activ 38.8% and Metal2 37.9% in the reduced one.
GatPoly (24.6%, at least 15%) needs no fill.

The extraction reads the DEF, which has no fill, so the sign-off's
parasitics leave the fill's coupling out. To bound it, the fill of the GDS
was added to a copy of the DEF as one grounded net and the layout was
extracted again by the same rules; grounded fill couples more than the
real, floating fill. On the layouts at RTL freeze the wire capacitance of
the whole base design grew by 18.0% (reduced 17.2%), the median net by
10%, and the worst net by 106% (smp_data[24], 1.6 fF). By layer, with fill
on one layer at a time, Metal4 added 6.2% and every other layer less. A
uniform rise of 18% left base setup at +0.081 ns there, and 30% failed it,
so no single share both bounds every net and passes. ``make
check-fill-margin`` therefore raises every net of the sign-off's slow and
fast parasitics by its own growth and times the layout again; the closure
sign-off record gives its figures. The first version of the check raised
every net by 10%, less than the design's mean growth, and was replaced.

Chip supply feed
----------------

The sign-off's static drop is fed only at the crossings of the chip's
TopMetal2 straps (10 um wide, one per net every 151.2 um) with the block's
TopMetal1 straps of the same net: base 256 VDD and 224 VSS points, reduced
224 and 224 (``make chip-feed`` writes ``signoff/REVISION.feed.toml``).
The choice of grid and the first figures, on the layouts at RTL freeze,
are in the record "Chip supply feed, current density and clock trunk
rule".

What was not checked
--------------------

- The chip's own TopMetal2 and TopVia2 resistance and the package: the
  feed points are ideal sources.
- The decap's effect on dynamic supply noise: no dynamic analysis was run.
- No metal-only change has been made with the spare cells yet.
