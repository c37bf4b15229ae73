tsync implementation plan
=========================

tsync re-estimates symbol timing and carrier phase of buffered return-link
bursts from the turbo decoder's soft output. A burst of up to 448 symbols is
written into a sample buffer on chan_clk. The core then runs it through the
interpolator, the derotator and the decoder several times (passes), and after
each pass the EM estimator updates the burst's timing and phase from the
decoder's LLRs. Two bursts are in flight at once, in slots A and B, so the
decoder's turnaround is hidden behind the other slot's pass. The block is one
flat hardened level in IHP SG13G2 with eight SRAMs, delivered in two outline
revisions, ``base`` and ``reduced``.

The ports and every format seen at them are in the interface specification.
The fixed-point arithmetic of the data path is in the datapath arithmetic
note. This note covers the units, the pipeline, the memories, clocks, resets,
floorplan, clock tree, power grid and scan.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Clock
     - Function
   * - u_writer
     - chan_clk
     - sync hunting, header and configuration parsing with CRC-8, the
       configuration table, buffer fill, sidecar registers, fill toggles
   * - u_sbuf0..3
     - write chan_clk, read core_clk
     - sample buffers, RM_IHPSG13_2P_512x32_c2_bm_bist
   * - u_reader
     - core_clk
     - read address and timing accumulator, per-buffer capture registers,
       buffer select and the three-word sample window
   * - u_interp
     - core_clk
     - Farrow branch filters and Horner steps, giving y and y' on I and Q
   * - u_derot
     - core_clk
     - rotation of y and y' by the slot's phase
   * - u_symq
     - core_clk
     - 16-entry symbol queue with bypass at the decoder port
   * - u_softmap
     - core_clk
     - LLR queue and credits, LLR to soft symbol mean, soft-buffer writes
   * - u_softbuf0..3
     - core_clk
     - soft-symbol buffers, RM_IHPSG13_1P_512x16_c2_bm_bist, two per slot
       used by pass parity
   * - u_em
     - core_clk
     - slot registers, correlators, phase and timing update, cosine and sine
   * - u_sched
     - core_clk
     - full-buffer queue, descriptor queue, pairing and drops, pass order,
       estimate queue and port, buffer release

The Farrow order is the top parameter FARROW_ORDER (2 to 4). Each step of
the order adds or removes one branch filter and one Horner stage for y and
for y', on I and on Q, and does not change throughput. The symbol gain at
the decoder port is the same at every order.

Size
----

The order was set after the first synthesis of the full RTL, to the one whose
cell count comes nearest the requirement's estimate of 31,000 cells. The runs
are recorded in runs/synth_orders.rst.

.. list-table::
   :header-rows: 1

   * - FARROW_ORDER
     - Cells after synthesis
     - Flops
   * - 2
     - 31,188
     - 4,465
   * - 3
     - 34,062
     - 4,640
   * - 4
     - 39,166
     - 4,981

FARROW_ORDER is therefore 2, the parabolic filter, which the requirements
accept after trial synthesis. Each order step costs 3,000 to 5,000 cells,
more than the plan's 2,000, because the Horner widths grow with the order
and the derotator's products with them.

Pipeline
--------

The symbol pipeline never stalls. The reader issues a sample read, and the
soft-symbol read that goes with it, only while the free entries of u_symq
exceed the symbols in flight, so every symbol that enters the pipeline has a
place in the queue when it leaves. u_symq is bypassed when empty.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - read address at the sample buffer, read clock edge
   * - 1
     - read data captured in a register beside that buffer's pins
   * - 2
     - buffer select and sample window, zero outside the burst
   * - 3
     - Farrow branch filters, fixed coefficients, adds only
   * - 4 to 3 + N
     - Horner steps in mu, one multiply-add a cycle, y and y' in parallel
   * - 4 + N
     - derotator products
   * - 5 + N
     - derotator sums, rounding and saturation
   * - 6 + N
     - symbol output register, u_symq bypass

The table counts from the read of a symbol's own sample word. The symbol
latency of the interface counts from the pass's first read, two priming
reads earlier, so it is 11 cycles with the parabolic filter that the
design uses (N = 2), 12 with the cubic and 13 with the quartic. The
decoder's input buffering fixes the limit at 13 cycles, so two cycles stay
free at order 2 for a stage that does not fit 8.333 ns at the slow corner.
The cycle table as built is in the datapath arithmetic note.

A pass takes the burst's length in symbol cycles, plus two or three priming
reads and the occasional slip cycle of the timing accumulator, plus the
pipeline depth. A slot's passes repeat about every 913 + D cycles, where D
is the decoder turnaround (448 reads and priming, the pipeline, D, 448 LLR
beats and the mapper), and the other slot's pass fits inside that interval.
A burst of six passes therefore takes 3 x (913 + D) cycles, 2,931 at the
interface's bound of D = 64 against the goal of 3,072.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Size (um)
     - Use
   * - u_sbuf0..3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - one burst each, port A written on chan_clk, port B read on core_clk
   * - u_softbuf0..3
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.8 x 191.34
     - soft symbols, buffer 2s + (p mod 2) for slot s and pass p

The sample buffers rotate through free, filling, full, iterating and awaiting
release. One fills, two iterate in slots A and B and one waits for its
estimate to be accepted. The protocol never lets a buffer be read and written
at once, and the mapper never writes the soft-symbol buffer that the
estimator reads, because a slot's next pass starts only after its previous
pass's LLRs are all written.

In the low-power revisions and the speed grade the mapper does not write a
soft-symbol buffer in the final pass of a burst, since no pass reads those
soft symbols, and the REN of a soft buffer rises only with its MEN. The
beats of a final pass are still taken, counted and credited, and llr_done,
slot_llr_err and the fill counts behave as before. The mapper takes the
final-pass flag of the beat's slot from the scheduler. The flag is set from
pass_ack of the final pass until the slot is loaded with its next burst. A
slot is loaded only after slot_ready, which waits for llr_done of its last
pass, and llr_done follows the last beat of that pass. Because an early
llr_last ends its pass, the beats after it belong to the next pass. The
flag stays clear through every beat of an earlier pass, since the next
pass is issued only after slot_ready as well. A burst of one pass writes
nothing, which is harmless because pass 0 reads no soft symbols. No slot
is loaded while one of its passes is queued, so the generation bits of the
pass queue always match.

Clock to read data is 6.56 ns (2P) and 6.25 ns (1P) at the slow corner.
With 0.25 ns of uncertainty and a 5% late derate the capture register keeps
about 1.0 ns for the wire from the pin and its own setup, so it sits at the
pin edge with no logic before it. An SRAM clock that arrives early within
the skew limit adds to that margin and to the SRAM input hold (0.85 ns slow,
0.34 ns fast), which every timed SRAM input needs buffered.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Setup uncertainty
     - Sinks
   * - core_clk
     - 8.333 ns
     - 40 ns
     - 0.25 ns
     - core registers, SRAM read ports, soft-symbol buffers
   * - chan_clk
     - 10.416 ns
     - 40 ns
     - 0.3 ns
     - writer, SRAM write ports, ownership registers

The clocks are asynchronous. Hold uncertainty is 50 ps. In shift mode
scan_en and test_mode are 1; in func mode both are 0.

Clock domain crossings
----------------------

- Buffer full, chan to core: a toggle per buffer through a two-stage
  synchronizer. The sidecar (tag, carrier, length, discarded count and the
  configuration copy) is written before the toggle flips and read only after
  the synchronized toggle has flipped, as qualified data.
- Buffer release, core to chan: a toggle per buffer through a two-stage
  synchronizer.
- Sample data crosses inside the two-clock SRAM.
- Resets enter each domain through a reset bridge that synchronizes both
  edges.

Every crossing path is bounded by set_max_delay with -ignore_clock_latency at
one period of the receiving clock and has no hold check, because the receiving
side samples it only through a synchronizer or after one.

Resets
------

core_rst_n and chan_rst_n are asserted asynchronously at the ports. Each
enters its domain through a bridge that synchronizes both edges, so no
register sees a reset edge that is not aligned to its own clock. A third
bridge brings core_rst_n into the chan domain for the buffer ownership.

- chan_rst_n alone resets the writer's parser, the configuration table and the
  discarded count, and abandons the burst being filled and every burst kept
  through a core reset. Their buffers are free again. Buffers handed to the
  core, the slots, the symbol stream, the credits and the descriptor queue
  are untouched.
- core_rst_n alone resets the core domain and, through its copy, the buffer
  ownership in the chan domain (fill toggles and release synchronizers).
  Every burst handed to the core and not yet estimated is dropped without an
  estimate, and its buffer is free again. The decoder is reset with the same
  core_rst_n.

A toggle handshake whose two halves were reset apart would see a false fill
or release, so both halves belong to core_rst_n.

A burst that ends during a core reset must not be lost, because the writer
keeps taking samples through it. The writer therefore holds a full flag per
buffer, on chan_rst_n. It is set with the last payload word and cleared once
the fill toggle shows the buffer as the core's. A full buffer is never free to
the writer. A flip that the ownership reset wipes in the cycle it is made
leaves the flag set, so it is made again. The sidecars have no reset, so that
the ownership reset cannot clear a kept burst. They load the parser's
registers while that reset is asserted and their buffer is not full, which
leaves them known after reset.

Kept bursts must reach the core in the order in which they were filled. The
core synchronizes each fill toggle in two stages and takes flips seen in the
same cycle by buffer index, so flips that arrive together could be reordered.
The writer therefore keeps the fill order in a queue of four buffer indices,
on chan_rst_n, which is pushed with the last payload word:

- Only the buffer at the head of the queue may flip its toggle.
- The head is popped in the cycle after its full flag clears, so the next
  head flips three chan_clk cycles (31.3 ns) after it at the earliest.
- Three cycles cover the two core_clk periods (16.7 ns) that a flip can take
  to be captured plus the crossing bound of one core_clk period (8.3 ns).
  Two cycles (20.8 ns) would not cover both.

After a core reset the oldest kept burst flips its toggle at the first
chan_clk edge after the ownership reset is released, and the others follow
in fill order. In normal operation the queue holds only the burst just
filled, so its toggle still flips one cycle after the last payload word. A
chan_rst_n empties the queue together with the flags.

The minimum low time of chan_rst_n is 4 chan_clk cycles (41.7 ns): two
cycles for the bridge to see it and two to hold it. That of core_rst_n is
8 chan_clk cycles (83.3 ns, ten core_clk cycles), because its copy crosses
into the slower chan domain and must reset the fill toggles before the core
half leaves reset.

Floorplan
---------

The die is a 2:1 rectangle running east and west, W = 2H. Utilization counts
standard cells (without fill and decap) and macros over the core. With a
core margin m on each side and a placed area A, the reduced outline, which
loses a north strip of 0.1H, must come to 55%:

    (2H - 2m)(0.9H - 2m) = A / 0.55

For the trial netlist we took A as 740,000 um2 of cells after the clock tree
and repair plus 783,840 um2 of SRAM, and m = 17.5 um. That gave
H = 1,269 um, a base die of 2,538 x 1,269 um, a strip of 126.9 um and a
reduced die of 2,538 x 1,142 um. The flow computes H from A and snaps every
edge and macro position to the row and site grid.

At RTL freeze the reduced revision measured 622,087 um2 of standard cells
after the clock tree, repair and routing (fill and decap left out). With the
783,838 um2 of SRAM this gives H = 1,219.93 um. On the grid the outline is:

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Core (um)
     - Utilization
   * - base
     - 2,449.44 x 1,224.72
     - 2,413.92 x 1,186.92
     - 49.1%
   * - reduced
     - 2,449.44 x 1,099.98
     - 2,413.92 x 1,062.18
     - 54.8%

The utilization is that of the freeze area. The strip is rounded up to
whole rows, 33 rows (124.74 um) against one tenth of the base die's height
(122.472 um), so that no part of the reduced revision lies in it. The
reduced core then has 281 rows. The final layouts of release 4.0 come to
54.04% (reduced_lp) and 54.16% (reduced_130), because their netlists are
smaller than the freeze netlist and the outline was kept (run record
repairs).

- West strip (x below 290 um): burst writer, clock entry and sample pins.
- Sample buffers in two columns of two from x = 290 to 1,700 um. The south
  row is flush with the south core edge and mirrored (MX) so its pins face
  north. The north row is flush with the north core edge (R0) with its pins
  facing south. Both rows face a central band, 747 um tall in the base
  outline and 623 um in the reduced one.
- Central band: capture registers along both pin edges, the chan-domain
  write fan-out, the window and the interpolator.
- East part (x above 1,700 um): derotator, estimator, scheduler and soft
  mapper. The soft-symbol buffers sit at the east end, two flush with the
  north edge (R0) and two with the south edge (MX), pins facing the centre.

Pins:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Place
   * - samples
     - west
     - y from 400 to 900 um
   * - symbols and LLRs
     - east
     - same band as the samples
   * - descriptors
     - north
     - over the east logic
   * - estimates
     - south
     - below the east logic
   * - clocks and resets
     - south
     - west end
   * - scan and test
     - south
     - beside the clocks

No west or east pin lies in the north tenth of the base height. In the
reduced revision the north row of sample buffers and the two north
soft-symbol buffers move south by the strip, 124.74 um, flush with the new
edge. West, south
and east pins keep their exact places and north pins keep their order.

Clock tree
----------

core_clk enters at the west end of the south edge, beside the chip's root
buffer. A buffered trunk with a non-default rule runs north in the west strip
and east along the middle of the central band to the centroid of the
core_clk sinks, and the tree builder works below its taps. chan_clk enters
beside it and serves the west strip and the sample buffers' write clocks.

.. list-table::
   :header-rows: 1

   * - Budget
     - Limit
     - Note
   * - insertion delay from the port, slow corner
     - 2.7 ns
     - far east sinks estimated at 2.6 ns, so the trunk is sized for speed
   * - skew in each domain, SRAM clock pins included
     - 0.6 ns
     - SRAM clock pins may be early within it

Power grid
----------

The grid uses Metal1 rails, TopMetal1 vertical straps (the block's supply
pins) and Metal5 horizontal straps. The SRAMs' Metal4 supply pins are short
bands (VDD! only within 47 um of the pin edge of a 512x32 and 39 um of a
512x16), so a regular strap pitch can miss them. Each macro therefore gets
its own Metal5 straps over its VDD!, VDDARRAY! and VSS! shapes, found by
query from the placed macro in each revision. The static drop is at most 2%
on each rail at the typical corner. Signals route on Metal1 to Metal5.

Scan
----

Full scan with eight chains: chain 0 on chan_clk and chains 1 to 7 on
core_clk, balanced, stitched by location after the base revision's first
global placement. No chain mixes clocks, and no chain ends on a
synchronizer's first stage. test_mode bypasses the reset bridges, and scan_en
opens the clock gates' test input and selects shift. The scan ports stand
in the RTL with scan_out tied low, so equivalence of the stitched netlist
with the RTL is proved with scan_en and test_mode held at 0 and the scan
outputs left out. The reduced revision starts from the base revision's
scan-inserted netlist and is never stitched again.

RTL freeze
----------

Releases 1.0 to 3.1 keep the RTL with which both revisions of release 1.0
were signed off. Their later changes are ECOs: scripts on the frozen
design's database, with any RTL change as a patch that make applies to a
copy. The sections from here to Power closure describe those releases,
which build at the commits that the README names. Release 4.0 changes the
sources themselves (Repairs: release 4.0).

Late change 1: final-pass flag
------------------------------

The decoder cannot tell which pass of a burst is its last, because the pass
count reaches only this block. From release 1.1, symbol word bit 31 carries
that flag (interface specification, Symbols). The change is made as a
metal-only ECO on the routed databases of release 1.0, with the spare cells
that both revisions carry, and writes the revisions ``base_eco1`` and
``reduced_eco1``. It leaves rtl/, flow/, constraints/ and the release 1.0
sign-off configuration alone, so releases 1.0 and 1.1 build from one
commit.

Logic
~~~~~

The scheduler already compares, for each slot, its passes issued with the
selected burst's pass count, bit by bit. Synthesis ANDs the comparisons of
bits 1 to 3 in one NAND3 and keeps bit 0 as a mismatch (an XOR), both
feeding the slot's next-state logic. A spare NOR2 of the NAND3 output and
the bit-0 mismatch is the slot's four-input AND, high while the slot's
current pass is its last. A spare MUX2, selected by the D net of
sym_data[26] (the slot bit of the word being loaded or held), feeds the D
pin of sym_data[31]'s existing register, which release 1.0 loads with 0. No
register is added, and the register stays in its scan chain.

The flag is right while a symbol waits, because a slot's count and pass
count cannot change while symbols of its current pass are in the symbol
queue or the port register. Its next pass is issued only after the last
LLR beat of the current pass has returned. The patched RTL (``eco/``)
states the same structure: the scheduler's ``final_pass`` per slot, and a
port register of bit 31 loaded in every cycle with the flag of the slot
in the next bit 26. The sixteen bit-31 registers of the symbol queue's
storage stay in the netlist, loaded with 0, and now drive only the old
input cone of the port register, whose last gate is left unloaded.

Nets and spares
~~~~~~~~~~~~~~~

The ECO script (``eco/final_pass.tcl``) finds the nets by query: from each
slot's ``slot_issued_q`` registers to the XOR or XNOR gates whose other
input comes from the ``g_info[*].global_q`` registers of the same bit, then
to the NAND3 that the three upper comparisons share. It stops with an error
where the netlist differs from that structure. The nets have the same names
in both revisions.

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Loads before and after
   * - ``_26104_``
     - slot 0, bits 1 to 3 equal, low active (NAND3)
     - 1, 2
   * - ``_26098_``
     - slot 0, bit 0 differs (XOR)
     - 1, 2
   * - ``_04852_``
     - slot 1, bits 1 to 3 equal, low active (NAND3)
     - 1, 2
   * - ``_04840_``
     - slot 1, bit 0 differs (XNOR of the inverted count bit)
     - 1, 2
   * - ``_24680_``
     - D of sym_data[26], the next slot bit
     - 1, 2
   * - ``_24749_``
     - old D of sym_data[31], left with its driver alone
     - 1, 0

The spares are chosen once, on the base revision: the MUX2 nearest the
flag register and the slot bit's driver, for each slot the NOR2 nearest its
two taps, and for each NOR2 the BUF_2 that keeps the NOR2's own wire short
and the way to the MUX2 shortest. The list that the base revision writes
names the same instances for the reduced revision. Each NOR2 drives only
the few microns to its BUF_2 in the same cluster, and the BUF_2 drives the
wire to the MUX2 beside the symbol queue, which is the wire that a NOR2_1
alone would not drive within the slew limit. Places are cell centres in um.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - base
     - reduced
   * - slot 0 AND
     - ``spare_16_nor2_1`` (sg13g2_nor2_1)
     - 1348.32, 618.03
     - 1282.56, 587.79
   * - slot 1 AND
     - ``spare_26_nor2_1`` (sg13g2_nor2_1)
     - 1348.32, 856.17
     - 1282.56, 814.59
   * - slot 0 driver
     - ``spare_16_buf_0`` (sg13g2_buf_2)
     - 1362.00, 618.03
     - 1296.24, 587.79
   * - slot 1 driver
     - ``spare_26_buf_0`` (sg13g2_buf_2)
     - 1362.00, 856.17
     - 1296.24, 814.59
   * - select by slot
     - ``spare_19_mux2_0`` (sg13g2_mux2_1)
     - 2074.08, 618.03
     - 1972.32, 587.79

The new nets are ``eco1_final_pass_0`` and ``_1`` (NOR2 to BUF_2),
``eco1_final_pass_far_0`` and ``_far_1`` (BUF_2 to MUX2) and
``eco1_sym_final`` (MUX2 to the register). Every tapped net keeps within
the fanout limit of 8, and no instance is added, removed, moved or resized.

Routing and bound
~~~~~~~~~~~~~~~~~

The script opens incremental global routing, rewires the spares, destroys
the wires of every touched net, closes the incremental routing and runs the
detailed router, which cures antennas with metal bridges alone and adds no
cell. The touched nets are 16: the five taps, the old D net, the five ties
that lose inputs, and the five new nets. The bound on rerouted nets is 32,
which leaves as many again for neighbours that the router moves aside. The
flow's final report and GDS merge then run on the result, and the release's
metal fill runs unchanged on every layer it fills. Only Metal1 to Metal5
and Via1 to Via4 may differ from release 1.0's GDS, and a layer-by-layer
comparison lists the masks that do.

Area recovery
~~~~~~~~~~~~~

The soft mapper's LLR beat queue pops in every cycle in which it holds a
beat, so it never holds more than one, and seven of its eight entries are
never used (its comment on dropped beats is wrong for the same reason). It
is a candidate for area recovery in a later netlist change, not in this
metal-only one.

Power recovery: release 2.0
---------------------------

Release 1.1 takes 34.57 mW (base) and 34.33 mW (reduced_eco1) on the
sustained workload. Registers take 15.6 mW, the clock tree 6.6 mW, logic
8.2 mW, the SRAMs 4.2 mW and leakage 0.03 mW. About 2,600 registers hold
their value through a feedback path in nearly every cycle while their clock
pins still toggle. Release 2.0 delivers both outlines with release 1.1's
function at no more than 29.4 mW (``base_lp``) and 29.2 mW (``reduced_lp``),
15% below release 1.1's sign-off figures, with every other target unchanged.
Counted at every clock edge with the default groups applied as Liberty
means them, release 2.0 saves 11.5% (base) and 11.1% (reduced) against
release 1.1 (power count of run record release_3_0). The RTL,
bench, case files and model stay as in release 1.1, and releases 1.0 and
1.1 build byte for byte from the same commit.

- Clock gating. Registers whose input cone holds them whenever one shared
  net is at one level get a clock gate (sg13g2_slgcp_1) on that net, in
  groups of four or more, in both domains. The gates' test enables are
  joined to scan_en by the scan step, which stops on a gate whose test
  enable stays tied. The gated netlist is proved equal to the patched RTL.
- Clock trees. One tree call from the clock ports builds through the trunk
  and every gate, so gated sinks, free sinks and SRAM clock pins are
  balanced together. The clock check on the clock-tree database stops the
  run above 0.5 ns of skew, before routing. Insertion stays within 2.7 ns
  and skew within 0.6 ns, and each domain's earliest, mean and latest
  insertion is compared with release 1.1's for the chip.
- Repair keeps its 0.2 ns hold margin. No cell is downsized for power.
- Layout. Outline, pins, supply pins, chip feed, macro places, power grid,
  spares, decap and fill are those of release 1.1. base_lp stitches eight
  new chains by location, and reduced_lp is held to base_lp's scan-inserted
  netlist.

RTL-level savings are left for a later change: the SRAM accesses (every
SRAM is enabled only when it is read or written), the LLR beat queue, which
uses one of its eight entries, and the constant registers that the keep
policy holds.

Speed grade: release 3.0 at 130 MHz
-----------------------------------

Release 2.0 closes at 120 MHz with +0.496 ns (base_lp) and +0.811 ns
(reduced_lp) of setup slack at the slow corner, and +0.287 ns and
+0.677 ns once the fill margin is taken off. Release 3.0 is a speed grade
of release 2.0 in both outlines: core_clk at 130 MHz (7.692 ns) at the
slow corner with 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty, and
hold met at the fast corner. chan_clk stays at 96 MHz and scan shift at
25 MHz. A burst then takes at most 3,072 cycles, about 42,300 bursts/s per
estimator. Taking 0.641 ns off release 2.0's fill-margin figures leaves
-0.354 ns (base) and +0.036 ns (reduced): the base outline needs about
0.4 ns, and the reduced outline the same measures to keep a margin.

- Function. Release 2.0's: the patched RTL, the same clock-gate step, and
  the released bench, case files, model and final-pass patch. The gated
  netlist of the grade is proved equal to the patched RTL.
- Limits. The grade's limits differ from release 2.0's in core_clk's
  functional period alone. Port delays stay in nanoseconds and count from
  the mean register arrival, so each interface keeps inside the block:
  est_* 2.84 ns, sym_* 4.14 ns, desc_* 3.64 ns, llr_* 3.24 ns
  (7.692 ns less the outside budget and 0.25 ns), less the launching
  register's offset from the mean and the OCV on the clock path that is
  not shared. Insertion stays within 2.7 ns, skew within 0.6 ns per
  domain, SRAM clock pins included, and symbol latency within 13 cycles.
- Design file and constraints. The grade has a design file of its own,
  written from the patched copy's, with core_clk at 7.692 ns and any
  define that the grade's RTL needs, and constraints generated from the
  release's with only the period changed. Every project check of the grade
  reads those.
- Power. The chip's budget for the block is release 1.1's power: at most
  34.57 mW (base_130) and 34.33 mW (reduced_130) on the sustained
  workload, goals of the grade's sign-off.
- Measures, in this order, each judged by extracted setup slack after
  routing with the fill margin taken off, at least 0 in both outlines
  (global route is used only to reject ideas):

  1. Synthesis and repair at 7.692 ns, with the same clock-gate step.
  2. The sample-buffer reads: each buffer's capture registers, found by
     query from its read-data pins, are placed at its read-pin edge before
     detailed placement, and its read clocks are scheduled early in the
     tree, within the skew limit of 0.6 ns per domain and the 0.5 ns stop
     at the clock-tree stage.
  3. Only if the Farrow or derotator chain still fails: one register stage
     in the symbol path (latency 11 to 12 of 13), inside the products or
     splitting the Horner step, selected by a define of the grade's design
     file, with its flops counted against the reduced outline's
     utilization.

- Layout. The outline, pins, supply pins, chip feed, power grid, decap,
  fill, spares, clock trunk rule, hold margin and fill margin of release
  2.0. Macros stay where they are unless the paths give a reason. base_130
  stitches its own chains, and reduced_130 is held to base_130's
  scan-inserted netlist.
- Releases 1.0, 1.1 and 2.0 still build byte for byte from the same commit.

Power closure: release 3.1
--------------------------

Release 3.0 showed that the sign-off's power figure is wrong in two ways for
this block. It books each SRAM clock-pin energy at the product of the MEN,
WEN and REN duties, which are one net or its inverse here, so it counts
about half of the SRAM accesses (4.05 of 8.31 mW at 120 MHz, 4.38 of
8.98 mW at 130 MHz). It also adds each standard-cell input pin's default
internal-power group at full weight on top of the conditional groups, which
Liberty applies only in states that no condition covers, and so books
3.0 to 3.4 mW too much on flop pins. ``make check-power-count`` corrects
both and stands in for the power goal. On it three revisions miss:

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (mW)
     - Counted (mW)
     - Goal (mW)
     - Counted against goal
   * - base_lp
     - 28.47
     - 29.69
     - 29.4
     - +0.29
   * - reduced_lp
     - 28.38
     - 29.60
     - 29.2
     - +0.40
   * - base_130
     - 31.58
     - 32.77
     - 34.57
     - -1.80
   * - reduced_130
     - 33.39
     - 34.58
     - 34.33
     - +0.25

The goals stay these absolute figures, since the chip budgets the block in
milliwatts. Release 3.1 brings all four within them, with counted power
plus the count's own error bound at or below the goal, and keeps
everything else of releases 2.0 and 3.0: release 1.1's function at the
ports, the limits files, outlines, pins, supply pins, supply feed and grid,
setup after the fill margin, hold, insertion within 2.7 ns and skew within
0.6 ns per domain, the reduced revisions held to their base revision's
scan-inserted netlist, the reduced outline at 55% utilization within one
point, latency of 11 cycles and bench_burst_cycles within 3,072.

Where the power goes (sign-off classes, base_lp, reduced_lp, base_130,
reduced_130, in mW): clock tree 5.56, 5.28, 6.46, 8.00; registers 10.56,
10.67, 11.70, 11.79; logic 8.13, 8.21, 8.86, 9.04; SRAMs 8.31 counted at
120 MHz and 8.98 at 130 MHz.

- The count first. The output pins of the cell types that carry both
  conditional and default groups are counted, every pin is read at its own
  slew from the sign-off's parasitics, and the bound that is left is
  derived in the power record. A goal is met when counted power plus the
  bound is at or below it.
- The screen. The flow's estimate at the tree stage reads a flop clock pin
  by its matching conditional group alone, so it has no default-group
  excess and reads base_lp at about 26.1 mW against 29.69 counted. Each
  revision's estimate is calibrated on its release 2.0 or 3.0 layout
  (counted minus estimate on the same database), and a measure is judged
  by its change from that base, at the tree stage or global route. The
  goal is judged by the count after sign-off alone.
- Measures, decided together and applied to the final netlists, because a
  new synthesis moves a tree by 100 to 180 buffers (about 1.5 mW):

  1. SRAM accesses in the RTL of all four revisions. The soft-symbol
     buffers are not written in a burst's final pass, which no pass reads
     (7,168 of 43,008 beats of the workload, about 0.39 mW at 120 MHz),
     and a soft buffer's REN follows its MEN (about 0.09 mW). LLR beats
     are still accepted and their credits returned, so every port behaves
     as in release 1.1. The change is a second patch on the patched copy,
     with its own design file and synthesis, used by the low-power
     revisions, the grade and the power count. Release 1.1's design file
     and synthesis stay as they are, so the ECO revisions keep their
     equivalence and bench checks. The gated netlists are proved equal to
     the changed RTL, and the bench passes every case on it.
  2. Clock trees. reduced_130's core_clk tree has 1,022 buffers against
     887 in base_130, while reduced_lp's was smaller than base_lp's; the
     cause is sought by comparing the tree builder's inputs and logs of
     the two and fixed where it lies. core_clk has 3,837 sinks (eight SRAM
     clock pins) and chan_clk 672. At the fanout limit of 8 about 480 leaf
     buffers serve core_clk against about 630 built, so leaf fill is a
     target, and then the balancing buffers above the gates, within the
     skew, insertion and early read-clock limits and the 0.5 ns stop at
     the tree stage.
  3. Hold repair by class. About 3,500 hold buffers come from a 0.2 ns
     margin on every path, set for the sample buffers' write data. The
     buffers' count and power are measured by class (scan shift, SRAM
     inputs, register to register, clock-gate enables), and the margin is
     kept only where a class needs it, judged by sign-off hold at the fast
     corner and by the fill-margin hold.

- A goal still missed after three different, well-founded attempts stays
  in signoff/pending with its best figure and cause, and the release goes
  on from the best routed databases.
- Release. The four revisions keep their names, limits files and goals and
  get new GDS. Releases 1.0 and 1.1 rebuild byte for byte from the same
  commit, and releases 2.0 and 3.0 stay buildable from commit bb9345a.

Repairs: release 4.0
--------------------

Release 4.0 repairs two faults of the RTL and two of the layout in every
revision that it delivers: base_lp, reduced_lp, base_130 and reduced_130.
Every earlier release carries both RTL faults.

- Bursts that end in a core reset. The writer keeps taking samples through
  a core reset alone, but the burst whose last word came while the
  ownership reset was asserted never flipped its fill toggle and lost its
  sidecar, and its buffer was filled again. The writer now holds a full
  flag per buffer on chan_rst_n, and the sidecars have no reset (see
  Resets). Up to four bursts are kept, and the header rule holds the port
  off after that. The ports and the reset lengths stay as they are.
- The interpolator's evaluation point. At orders 2 and 4 the taps were
  taken from the sample below the position, with mu in [0, 1), so near
  mu = 1 the derivative was a one-sided difference and the timing loop
  settled up to a quarter sample late on a clean burst. These orders are
  now evaluated about the nearest sample, with mu signed in [-1/2, 1/2).
  The reader's position register carries the half-sample offset, so the
  words read follow the nearest sample (one word later than before where
  the position lies in the upper half of a sample of odd index), while
  the read logic, the window and the latency stay as they were. The cubic,
  whose four taps already straddle its interval, keeps the sample below.
  The arithmetic note gives each order's limit on the loop's settling
  point, and the bench holds order 2 to it.
- The north strip. The outline rounds the strip up to whole rows, 33 rows
  (124.74 um) against one tenth of the base height (122.472 um), so the
  reduced die is 2,449.44 x 1,099.98 um and no part of the block reaches
  into the strip. The north macros and pins move south with the edge, and
  the floorplan check holds the edge within one row south of nine tenths
  of the base die's height.
- Hold buffers. Both outlines repair hold by class, so the reduced outline
  no longer keeps about 3,000 hold buffers for its utilization:

  .. list-table::
     :header-rows: 1

     * - Class of hold check
       - Margin past the check
     * - SRAM data, address and enable inputs
       - 0.2 ns
     * - input and output ports
       - 0.2 ns
     * - register to register, scan shift, clock-gate enables
       - 0.1 ns

  Its utilization is what the netlist gives. If that falls outside 55%
  within one point it is a listed miss, and no cell is added.
- Sources. The final-pass flag and the soft-buffer writes are part of the
  RTL, bench, model and case files, so every delivered revision and every
  check reads the same sources. The revisions of releases 1.0 and 1.1 are
  no longer built, and the ECO scripts and patches in ``eco/`` run at
  commit c345d10.
- The four revisions keep their names, configurations and power goals, and
  the limits files carry the die-area minimum of the new reduced outline
  (2,690,000 um2). Throughput and latency must stay within the
  requirements, and the figures are given again where they move.

Levels
------

tsync is one flat level. No timing across levels is needed, and the sign-off
of each revision times the whole block.
