Chip supply feed, current density and clock trunk rule
======================================================

The block's supply pins are its TopMetal1 straps, 2.2 um wide, one VDD and
one VSS strap every 75.6 um, running north and south. The sign-off's static
drop at RTL freeze was taken with an ideal source on every one of these
straps, which no chip gives. The chip joins the block from TopMetal2 straps
running east and west, with vias only where a chip strap crosses a block
strap of its own net. We therefore fed the sign-off's IR analysis at those
crossings, held the resulting supply currents to the kit's current limits,
and checked the clock trunk's non-default rule on the routed layout. All
runs used the layouts signed off at RTL freeze.

Chip grid
---------

We assumed a chip grid of TopMetal2 straps 10 um wide, one per net every
151.2 um, which is twice the block's own strap pitch. VDD and VSS straps
alternate 75.6 um apart, and the first VDD strap is centred 75.6 um above
the block's south edge. The reduced revision keeps the base's south edge,
so its crossings are the base's without the northmost strap.

- The kit asks for 2 um of width and spacing on TopMetal2. A line wider
  than 5 um needs 5 um of spacing along parallel runs over 50 um, and a
  plate larger than 35 x 35 um needs slits. A 10 um strap leaves 65.6 um to
  its neighbours and needs no slits.
- Each crossing is 10 x 2.2 um and holds one column of five TopVia2 cuts
  (0.9 um cut, 1.06 um space, 0.5 um enclosure on both metals). At the
  LEF's 10 mA a cut that is 50 mA, against about 28 mA that each rail of
  the block draws in all.
- A crossing counts only where the whole width of the chip strap lies on
  the block's strap.

``make chip-feed REVISION=base`` (or ``reduced``) runs
``checks/chip_feed.py`` on the routed DEF and writes
``signoff/REVISION.feed.toml``, whose ``[power]`` sources are the crossing
centres on TopMetal1. The sign-off puts a source of the strap's width at
each point.

.. list-table::
   :header-rows: 1

   * - Revision
     - VDD straps (points)
     - VSS straps (points)
   * - base
     - 8 (256)
     - 7 (224)
   * - reduced
     - 7 (224)
     - 7 (224)

Static drop
-----------

The sign-off's ``ir`` check ran alone on each revision, with a copy of the
configuration that includes the feed file. The power is the workload's at
the typical corner, 34.1 mW in the base revision and 34.5 mW in the
reduced one.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 280 s
           note: static, with ideal supplies: VDD at the 256 points of power.sources; VSS at the 224 points of power.sources

.. list-table::
   :header-rows: 1

   * - Revision
     - Feed
     - VDD drop
     - VSS drop
   * - base
     - every TopMetal1 strap
     - 0.720 mV (0.060%)
     - 0.798 mV (0.067%)
   * - base
     - chip straps
     - 0.773 mV (0.064%)
     - 0.872 mV (0.073%)
   * - reduced
     - every TopMetal1 strap
     - 0.705 mV (0.059%)
     - 0.739 mV (0.062%)
   * - reduced
     - chip straps
     - 0.736 mV (0.061%)
     - 0.758 mV (0.063%)

The discrete feed adds at most 0.08 mV. Almost all of the drop lies below
TopMetal1, so the block stays well inside its own share of 0.2% per rail
with this grid.
The worst VSS point of the base revision is the same clock buffer at the
east edge with either feed.

Current density
---------------

``make check-current`` runs ``checks/current_density.py`` on the IR
analysis's segment currents (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``). A wire segment takes its width from the supply
shapes of its net that hold it, which are the DEF's special wires and the
supply pins of the cells and SRAMs from their LEFs, placed as in the DEF. A
segment that runs from one shape into another, such as a rail into a cell's
pin stub, takes the narrower. A via segment takes the cut count of the
nearest via of its net on that cut layer, because the solver joins a via to
the nearest nodes, which can lie outside the via's metal. Each segment is
held to the technology LEF's ``DCCURRENTDENSITY`` (mA per um of width, or
mA per cut). The check fails on a missing file, a line it cannot read, a
segment with no shape or via, and a layer without a limit. ``POWER_DEF``
and ``IR_DIR`` point it at another build, and default to the revision's
final DEF and its sign-off IR folder.

Both revisions pass. The worst segment of each layer, over both rails:

.. list-table::
   :header-rows: 1

   * - Layer
     - Limit
     - base (mA, ratio)
     - reduced (mA, ratio)
   * - Metal1, 0.25 to 0.26 um cell pin stubs
     - 1 mA/um
     - 0.032, 0.124
     - 0.039, 0.149
   * - Via1 to Via4, five cuts
     - 0.4 mA a cut
     - 0.041, 0.021
     - 0.040, 0.020
   * - Metal4, 2.81 um SRAM pins
     - 2 mA/um
     - 0.039, 0.007
     - 0.039, 0.007
   * - Metal5, 1.2 um straps
     - 2 mA/um
     - 0.018, 0.007
     - 0.021, 0.009
   * - TopVia1, two cuts
     - 1.4 mA a cut
     - 0.041, 0.015
     - 0.040, 0.014
   * - TopMetal1, 2.2 um straps
     - 15 mA/um
     - 0.207, 0.006
     - 0.216, 0.007

The densest Metal1 segments are the cells' pin stubs, which carry a
single cell's current. Every layer above Metal1 stays under 3% of its
limit.

The trunk's current is switching current. The technology LEF states no
``ACCURRENTDENSITY``, so there is no limit to hold it to, and the check
prints that the trunk is not checked. It fails if the LEF ever gains AC
limits, until a trunk check is written for them.

Clock trunk rule
----------------

``make check-trunk`` runs ``checks/trunk_rule.py`` in OpenROAD on the
routed DEF. It finds the trunk nets by the rule ``CLOCK_TRUNK``, checks
that the rule is twice the minimum width and spacing of each layer, and
that every wire of those nets holds the rule's width. It then measures the
distance from every wire and via of the trunk to the shapes of every other
net on the same layer (signal and supply wires, patches, ports, cell pins
and obstructions), against the rule's spacing. Pieces that the router
tapered to the default width where it reaches a pin are left out of both
measures, and must lie within 2 um of a pin of their own net.

The trunk nets are ``core_clk``, ``clock_trunk_net_1`` and
``clock_trunk_net_2``. The tap net carries the tree builder's rule, not the
trunk's, and is not checked here. Both revisions pass:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rule (um)
     - base, narrowest and closest (um)
     - reduced, narrowest and closest (um)
   * - Metal2
     - 0.40, 0.42
     - vias only, 2.328
     - 0.400, 0.635
   * - Metal3
     - 0.40, 0.42
     - vias only, 0.550
     - 0.400, 0.655
   * - Metal4
     - 0.40, 0.42
     - 0.400, 0.437
     - 0.400, 0.535
   * - Metal5
     - 0.40, 0.42
     - 0.400, 0.527
     - 0.400, 0.495

The tapered pieces reach 1.18 um from a pin in the base revision (59
pieces) and 0.96 um in the reduced one (41 pieces). No cell pin, port or
obstruction lies on a layer and within reach of a ruled piece of the trunk,
since the ruled wires run on Metal4 and Metal5.

Self-tests
----------

``make power-checks-selftest`` feeds each check bad inputs and expects it to
fail. On the base revision each failed with these lines:

.. code-block:: text

   VDD  Metal1       214149     0.5250     0.260 0.26 um    2.019  OVER (453.540 612.360) to (453.615 612.810)
   error: .../ir_unread/VDD.current.csv:3: cannot read ['Metal1', '17.9100', '816.4800', 'Metal1', '18.1700', '816.4800', '1.0e-5A']
   FAIL width Metal5: a tapered Metal5 shape of clock_trunk_net_1 at (384.765 610.94) reaches 231.63 um from its pins
   Metal5        0.400 um    0.400 um      0.420 um    0.000 um  FAIL clock_trunk_net_1 to net10178 at (384.67 611.68)

The inputs are the VDD currents scaled by 20, a current that cannot be
read, one trunk wire marked as tapered, and the same wire moved 0.84 um
north. A missing IR folder and a technology LEF with the limits of Metal2,
Metal3 and Metal5 removed also failed, run by hand.

What was not checked
--------------------

- The chip's own TopMetal2 straps, TopVia2 cuts and the package are not in
  the analysis. The sources are ideal at the crossings, so the chip's share
  of the drop comes on top, as the budget in the integration notes,
  section Static IR drop, allows.
- One chip grid position was run. Another offset moves the crossings along
  the straps, and we did not measure its effect.
- The via cut counts rest on matching each solver segment to the nearest
  via. A segment between two vias would take the nearer one's count.
- The trunk's switching current is not judged, for want of AC limits.
- The full sign-off was not run with the feed file included.
