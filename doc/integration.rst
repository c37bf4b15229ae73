tsync integration notes
=======================

tsync is one flat hardened block in IHP SG13G2 with eight SRAMs inside. It
has two clocks, core_clk at 120 MHz and chan_clk at 96 MHz, two
asynchronous active-low resets, and one pair of supplies, VDD and VSS at
1.2 V. We deliver it in two outline revisions, ``base`` and ``reduced``,
which carry the same netlist up to sizing and buffering. These notes are
for the team that places the block in the chip. What the ports carry is in
the interface specification.

Views
-----

``make handoff REVISION=base`` (or ``reduced``) writes the views of that
revision's final layout to ``build/REVISION/handoff/`` and reads them back.
It takes the final database as it stands and never rebuilds it, so a
missing database fails the target. ``make final REVISION=...`` builds the
layout. The read-back links the netlist with the SPEF and the SDC, checks
the abstract's pins against the netlist ports and its supply pins against
TopMetal1, and checks each timing view's pins and arcs.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tsync.gds``
     - the final layout with the cells and SRAMs merged in
   * - ``tsync.lef``
     - abstract of the block (CLASS BLOCK)
   * - ``tsync_slow_1p08V_125C.lib``
     - timing view at 1.08 V, 125 C
   * - ``tsync_typ_1p20V_25C.lib``
     - timing view at 1.20 V, 25 C
   * - ``tsync_fast_1p32V_m40C.lib``
     - timing view at 1.32 V, -40 C
   * - ``tsync.v``
     - final netlist without supply pins, fill or decap cells
   * - ``tsync.spef``
     - parasitics extracted from the final layout
   * - ``tsync.sdc``
     - the block's constraints, functional mode unless told otherwise

``work/`` beside them holds the session logs and the constraints from which
the timing views were written. The netlist keeps the antenna diodes,
because the SPEF names their pins and they load the nets.

Each timing view holds one cell, tsync, in a library named after its file
(``tsync_slow_1p08V_125C`` and so on). Each is written in a session of its
own with only that corner's libraries loaded. With several corners in one
session the fast view took the slow corner's clock-to-output, which would
hide hold misses at the top. The views come from the final layout's
constraints with the input driving cells removed, so every arc starts at
the pin and the top's own drivers add to it. They keep the block's OCV
derates (0.95 early, 1.05 late). They describe the functional mode only.
scan_en and test_mode are held at 0 and have no arcs, and shift timing must
be taken from the netlist and SPEF with the SDC in shift mode. The reset
ports have setup arcs against both clocks, which come from the one-period
bound on the path into the reset synchronizers, and no hold arcs. Each
clock pin carries its insertion delay as a clock tree path.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
   * - base
     - 2,449.44 x 1,224.72
   * - reduced
     - 2,449.44 x 1,103.76

The reduced die loses a north strip of 120.96 um. West, south and east pins
are at the same places in both revisions, and the north pins move down with
the edge in the same order. Positions are pin centres from the die's south
west corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and layer
     - Position (um)
   * - Clocks
     - chan_clk, core_clk
     - south, Metal2
     - x = 23.9, 36.1
   * - Resets
     - chan_rst_n, core_rst_n
     - south, Metal2
     - x = 48.7, 60.9
   * - Test
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - south, Metal2
     - x = 73.5 to 283.9
   * - Estimates
     - est_data, est_valid, est_ready
     - south, Metal2
     - x = 1,723.7 to 1,895.5
   * - Descriptors
     - desc_data, desc_valid, desc_ready
     - north, Metal2
     - x = 1,722.8 to 1,896.3
   * - Samples
     - smp_data, smp_valid, smp_ready
     - west, Metal3
     - y = 407.0 to 868.8
   * - LLRs
     - llr_credit, llr_data, llr_last, llr_valid
     - east, Metal3
     - y = 403.7 to 641.3
   * - Symbols
     - sym_data, sym_last, sym_ready, sym_valid
     - east, Metal3
     - y = 648.5 to 886.6

The abstract obstructs the whole outline on Metal1 to TopMetal1, so the top
routes over the block on TopMetal2 only and reaches the signal pins at the
edge. Each signal pin carries its antenna areas (gate or diffusion area
and the metal areas behind the pin) for the top's antenna check.

Supplies
--------

VDD and VSS are the block's TopMetal1 straps, which are also its supply
pins. There is no ring. Each rail has 32 vertical straps, 2.2 um wide, at a
pitch of 75.6 um. The first VSS strap starts at x = 30.26 um and the first
VDD strap at x = 68.06 um. The straps run from y = 18.68 um to 1,206.04 um
in the base revision and to 1,085.08 um in the reduced one. The top joins
them from TopMetal2 with vias onto every strap it crosses.

Clocks
------

Both clocks enter at the west end of the south edge, beside the chip's root
buffer. Inside, core_clk runs on a buffered trunk to the centre of its
sinks and chan_clk serves the west strip and the sample buffers' write
ports. The specification's limits are 2.7 ns of insertion delay from the
port and 0.6 ns of skew in each domain, SRAM clock pins included. The
figures below are late arrivals at the slow corner on the final layouts.

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock
     - Sinks (SRAM pins)
     - Insertion (ns)
     - Skew (ns)
     - SRAM clock pins (ns)
   * - base
     - core_clk
     - 3,805 (8)
     - 1.520
     - 0.316
     - 1.204 to 1.405
   * - base
     - chan_clk
     - 672 (4)
     - 1.078
     - 0.369
     - 0.709 to 0.893
   * - reduced
     - core_clk
     - 3,805 (8)
     - 1.445
     - 0.416
     - 1.029 to 1.344
   * - reduced
     - chan_clk
     - 672 (4)
     - 1.145
     - 0.354
     - 0.791 to 0.869

The top's clock tree must allow for the latency that the timing views give,
which differs between corners. Balance the block's clock pins against the
neighbours on the same root with those figures, not with the slow corner's
alone.

Resets
------

The minimum low time of each reset is given in the interface
specification, section Resets, and holds at the block's pins. Both resets
may be asserted at any time and are released through synchronizers inside
the block. The turbo decoder must be reset from the same core_rst_n, with
at least that minimum length, as the interface specification, section
LLRs, requires. LLR beats carry no slot or pass number, so a decoder that
keeps its credits or a partial pass across a core reset will feed the wrong
pass.

Port budgets
------------

Every port delay counts from the mean clock arrival at the block's own
registers. Minimum delays are 0 ns. The budget is the time the outside may
take, before the block's pin for an input and after it for an output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Budget outside the block (ns)
   * - Samples
     - chan_clk
     - 4.2
   * - Descriptors
     - core_clk
     - 3.8
   * - Symbols
     - core_clk
     - 3.3
   * - LLRs
     - core_clk
     - 4.2
   * - Estimates
     - core_clk
     - 4.6
   * - Scan chains
     - chain 0 chan_clk, chains 1 to 7 core_clk
     - 4.2

The budgets were closed with a sg13g2_buf_8 driving each clock port, a
sg13g2_buf_2 driving every other input and 20 fF on every output.

``tsync.sdc`` measures the mean clock arrival with the procedure
``at_mean_arrival``, which it sources from the sign-off helper
``/opt/signoff/sdc.tcl``. An integrator who reads the SDC must have that
file, or a procedure of the same name that returns ``-clock CLOCK`` before
the clock tree exists and ``-clock CLOCK -reference_pin PIN`` after it, for
the register whose clock arrival is nearest the mean. The SDC sets
propagated clocks only when ``::clock_tree_built`` is 1, and selects the
shift mode when ``SIGNOFF_MODE`` is ``shift``. Its crossing exceptions name
pins inside the block, so they need the block's instance path in a flat
chip SDC.

Static IR drop
--------------

The specification allows 2% per rail at the typical corner, from the
chip's supply to every cell. The drops of the levels add, so the limit is
shared out. We keep 0.2% per rail for the block, and the chip's grid may
drop at most 1.8% per rail down to the block's TopMetal1 pins.

The block was measured with ideal sources on its 32 straps of each rail.
The base revision draws 34.1 mW at the typical corner on the sustained
workload, which is about 28 mA per rail at 1.2 V, and the reduced one
carries the same logic.

.. list-table::
   :header-rows: 1

   * - Revision
     - VDD drop
     - VSS drop
   * - base
     - 0.72 mV (0.060%)
     - 0.80 mV (0.067%)
   * - reduced
     - 0.70 mV (0.058%)
     - 0.75 mV (0.062%)

Figures that rest on the SRAM views
-----------------------------------

The SRAMs are the kit's RM_IHPSG13_2P_512x32_c2_bm_bist and
RM_IHPSG13_1P_512x16_c2_bm_bist, and their timing and power come from the
kit's own Liberty views. We did not characterize them, so the following are
estimates as good as those views:

- every arc of the timing views that passes through an SRAM, which includes
  the read path into the capture registers and the hold into the SRAM
  inputs,
- the SRAM clock pin arrivals and the skew figures, which include the SRAM
  clock pins' load,
- the SRAMs' share of the block power (4.2 mW of 34.1 mW) and so the IR
  drop.

The kit has no SRAM view at -40 C. The fast timing view uses the SRAMs'
1.32 V, -55 C view beside the cells' 1.32 V, -40 C library.

What was not checked
--------------------

The views were read back in the place-and-route tool and in OpenROAD, but
no chip-level run has used them yet. We have not placed the abstract in a
top, timed the block through its Liberty views against flat timing, or
checked the GDS in a chip-level DRC and LVS. The block's own sign-off of
each revision covers the figures above, and nothing in it judges the chip.
