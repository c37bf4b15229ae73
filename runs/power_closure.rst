Power closure: release 3.1 in the working build
===============================================

The plan's section Power closure: release 3.1, carried out in the working
build on this machine. The release 3.0 layouts of base_lp, reduced_lp,
base_130 and reduced_130 were first rebuilt from commit 56dc0c9 in a
build folder of their own (GDS sha256 equal to the release notes'), signed
off again and counted with the new count. They are the "before" of every
table below. The measures were then decided together and laid out on the
final netlists. Each of the four final layouts passed a sign-off with
``--record`` in the working build. The runs without ``--record`` are at
the end of this record, and the ``--release`` runs and ``make signoff``
of all eight revisions from a clean checkout in run record release_3_1.

Runs
----

- Release 3.0 layouts: ``make final`` of the four revisions at commit
  56dc0c9 (8 threads), ``make signoff-revision-REVISION SIGNOFF_JOBS=4``
  on each (base_130 with ``--release``), and the power count of commit
  bd5eb2c on each sign-off folder.
- Screen calibration: ``make power-estimate POWER_STAGE=4_cts`` on the
  clock-tree database of each release 3.0 layout.
- Tree and hold experiments at the tree stage and after routing, in build
  folders of their own, on the release 3.0 placements and on the final
  placements (4 threads).
- Final layouts: ``make place`` and ``make final`` of the four revisions
  in the working build (4 threads), commits c206a40 to 395e200 and the
  settings of this record's commit, then ``make handoff``, ``make views``
  and ``make signoff-revision-REVISION SIGNOFF_JOBS=4
  LP_SIGNOFF_ARGS=--record GRADE_SIGNOFF_ARGS=--record``, two or three
  side by side.

The count and its bound
-----------------------

The count (``make check-power-count``) now also corrects the output pins
of the cell types whose output pins carry both conditional and default
groups. The typical Liberty has 17 such types (20 output pins), of which
the layouts use 13 (120 MHz) and 14 (130 MHz, with sg13g2_mux2_2). At an
output pin the sign-off splits each toggle among all of the pin's groups,
weighted by the related pin's density and a duty (the Boolean difference
where the function holds the related pin, else the condition's duty, else
0.5). The count redoes that split with Liberty's meaning, from the
sign-off's own independent duties. Every pin is read at its own slew and
load from a timing session on the sign-off's typical parasitics, with
clocks, case analysis and derates taken off as in the sign-off's power
session, in place of the fitted slews of release 3.0. The reading
reproduces the sign-off's internal power of the corrected instances to
11.7638 of 11.7641 mW.

The bound is what the count could still miss upwards. Release 3.0
layouts, in mW:

.. list-table::
   :header-rows: 1

   * - Term
     - What is estimated or left out
     - base_lp
     - reduced_lp
     - base_130
     - reduced_130
   * - SRAM unknown
     - SRAM edges with an unknown enable, each at the largest state energy
     - 0.0018
     - 0.0018
     - 0.0020
     - 0.0020
   * - SRAM edges
     - edges counted on the RTL against the sign-off's rate on the netlist
     - 0.0001
     - 0.0001
     - 0.0001
     - 0.0001
   * - Conditions
     - duties taken as independent: every toggle in the costliest state
       that the constant pins allow (xnor2 Y, flop CLK, xor2 X, a21oi Y
       lead)
     - 0.2307
     - 0.2301
     - 0.2623
     - 0.2609
   * - Slews
     - each instance's correction scaled by how far the read slews and
       loads miss its sign-off figure
     - 0.0001
     - 0.0001
     - 0.0001
     - 0.0001
   * - Total
     -
     - 0.233
     - 0.232
     - 0.264
     - 0.263

Flop clock pins read from the Q density would take a further 0.002 to
0.003 mW off, so they add nothing to the bound. The bound does not cover
glitch power, since the sign-off's activity has no cell delays. A goal is
met when counted power plus the bound is at or below it.

Recounted, release 3.0 reads:

.. list-table::
   :header-rows: 1

   * - Revision
     - Count of release 3.0 (mW)
     - New count (mW)
     - Bound (mW)
     - Goal (mW)
     - Margin (mW)
   * - base_lp
     - 29.69
     - 29.48
     - 0.23
     - 29.4
     - -0.32
   * - reduced_lp
     - 29.60
     - 29.39
     - 0.23
     - 29.2
     - -0.43
   * - base_130
     - 32.77
     - 32.55
     - 0.26
     - 34.57
     - +1.76
   * - reduced_130
     - 34.58
     - 34.35
     - 0.26
     - 34.33
     - -0.28

The input pins' default groups read at their own slews take 0.045 to
0.059 mW more off than at the fitted slews, and the output pins 0.16 to
0.17 mW. The project no longer tests the sign-off's own power computation:
``make check-power-groups``, which showed on 1,631 of 1,631 quiet
instances of base_130 that the sign-off adds the default group at full
weight, was removed. The finding stands in the 'tool:' row of
signoff/pending.

With that row and the project's rows for the three misses in
signoff/pending, base_130's release 3.0 layout was signed off with
``--release`` at commit 56dc0c9 and base_lp's without it. Both gave
SIGNOFF PASS. The power check passed in both with the note "nothing fails
under the pending row tsync*:power in signoff 1.6d: remove the row if its
fault is mended", and the rows under the project's own keys were not
mentioned. The three miss rows were removed once the final layouts met
their goals; the 'tool:' row stays, since the sign-off's figure is still
wrong for this block (26.00 mW against 28.56 counted in base_lp).

Screen calibration
------------------

The flow's estimate at the tree stage (``make power-estimate
POWER_STAGE=4_cts``) against the count after sign-off on the same release
3.0 layout:

.. list-table::
   :header-rows: 1

   * - Revision
     - Estimate (mW)
     - Counted (mW)
     - Offset (mW)
     - Offset without the SRAMs (mW)
   * - base_lp
     - 26.124
     - 29.484
     - +3.360
     - -0.893
   * - reduced_lp
     - 26.005
     - 29.395
     - +3.390
     - -0.869
   * - base_130
     - 28.988
     - 32.549
     - +3.561
     - -1.044
   * - reduced_130
     - 30.732
     - 34.348
     - +3.616
     - -0.990

The estimate books the SRAM clock pins by the product of the duties, as
the sign-off does. Once a soft buffer's REN follows its MEN, that product
falls far more than the accesses do: the estimate's four soft buffers went
from 3.29 to 1.23 mW in base_lp, while the counted SRAM power fell by
0.49 mW. A screen with the plain offset therefore read base_lp at
26.99 mW, 1.57 mW under the count after sign-off (28.56 mW). The screen
used from then on replaces the estimate's SRAM figure by the counted one,
which the RTL simulation gives, and adds the offset without the SRAMs. It
read the final layouts at 28.55 (base_lp), 28.89 (reduced_lp), 30.85
(base_130) and 30.90 mW (reduced_130), against 28.56, 28.87,
30.93 and 30.98 mW counted after sign-off.

Measure 1: soft-buffer accesses in the RTL
------------------------------------------

A second patch (``eco/soft_writes.patch``) on the patched copy stops the
soft-buffer write of every beat of a burst's final pass and raises a soft
buffer's REN only with its MEN, in a copy with its own design files and
syntheses at both periods (``make lowpower-source lowpower-synth``,
``make grade-source grade-synth``). The plan's section Memories states
why the scheduler's per-slot final-pass flag holds for every beat of that
pass.

- The power count's SRAM counter on the workload: soft-buffer writes
  43,008 to 35,840, reads 32,942 unchanged, REN high with the buffer off
  128,872 edges to 0, the sample buffers unchanged.
- Counted SRAM power: 8.49 to 7.99 mW at 120 MHz (base_lp), 9.17 to
  8.63 mW at 130 MHz (reduced_130).
- Synthesis at 120 MHz: 30,703 to 30,734 cells, 4,449 flops in both, 77
  clock gates on 1,301 registers (76 on 1,309). At 130 MHz 31,060 to
  30,897 cells, 66 gates on 1,291 registers (73 on 1,210).
- ``make lp-equiv`` and ``make grade-equiv``: the gated netlists are
  proved equal to the changed RTL (1,824 of 1,824 points each). The same
  netlist against release 1.1's RTL is not equal, first at the soft
  buffers' REN pins. ``make lp-equiv-selftest`` still fails its bad copy.
- ``signoff run --only design,bench`` on both design files: 16 of 16
  bench items, 2,940 cycles a burst. Every bench run also passed on each
  gated netlist in the simulator, 24 of 24.
- Release 1.1's design file, synthesis and ECO reference netlist were
  rebuilt and are byte for byte those of before the change. base was
  rebuilt at this record's flow settings and its GDS sha256 is release
  1.0's (dc063fa1...).

Measure 2: clock trees
----------------------

The grade's extra buffers came from the tree call's ``-latency_as_skew``
option, which the grade used to make the sample buffers' read clocks
early. With it the tree builder drops its rule of one buffer family (the
log's CTS-0934 line is missing) and builds inverter-heavy trees with
single-fanout cells above the leaves, 274 of them in reduced_130 against
29 in reduced_lp. The leaf count hardly moves (558 with it, 564 without).
On the release 3.0 placements, at the tree stage:

.. list-table::
   :header-rows: 1

   * - Placement and tree call
     - core_clk buffers
   * - base_lp as built
     - 757
   * - base_lp with the option
     - 873
   * - base_130 as built
     - 887
   * - base_130 without the option, no early read clocks
     - 770
   * - base_130 with the option, no early read clocks
     - 882
   * - reduced_130 as built
     - 1,022
   * - reduced_130 without the option, no early read clocks
     - 734

The early read clocks were not the cause, only the option that built
them. The tree is now built balanced, and ``read_clocks_early``
(``flow/read_clocks.tcl``) then moves each B_CLK pin's leaf buffer up its
branch to the net nearest the mean less 0.25 ns, within the fanout limit
and without raising any slew; the flow's tree call keeps the tree. A tree
level is 0.1 to 0.2 ns, so the read clocks now lead by 0.17 to 0.32 ns
against 0.24 to 0.31 ns before.

Leaf fill was measured with ``make -f Makefile -f flow/tree_report.mk
tree-report``. core_clk has 3,837 sinks (eight SRAM clock pins), so the
fanout limit of 8 needs 489 to 494 leaves. The gated leaves cost little,
because the gates are mostly closed (the 27 gates with eight sinks or
fewer cost 0.04 mW). Merging sibling leaves by script saved 0.03 mW and
raised chan_clk skew from 0.035 to 0.080 ns, and ``-no_timing`` left the
leaves as they were, so neither was kept. The trunk tap and the gates'
places were left, since the gates already stand next to their registers.

On the final placement reduced_lp's free leaves held only 5.05 sinks each
(246 free leaves against 164 in base_lp), with 822 core_clk cells against
721 in release 2.0. Its parents split groups of about 30 sinks evenly over
six leaves, around registers that the new placement lines up in strings.
The leaves are not limited by slew, and why the builder cuts them so was
not found. Moving the trunk tap to the register centroid removed an extra
root buffer there (0.21 mW) but cost reduced_130 0.20 mW, and was taken
out. A slew aim of 0.1 ns cut reduced_lp's tree from 822 to 775 cells (778
by the tree report) and 0.8 mW at the tree stage, and made reduced_130's
worse (733 to 905 cells), so reduced_lp alone takes it (flow/config.mk).
Its screen then read 28.89 mW against 29.56 mW with the hold measure and
the default aim.

Tree stage of each layout (tree report, estimated wires, slow corner;
power of the tree cells and gates with the gates open; levels are the
deepest tree cell's, counting buffers and inverters from the port, trunk
included):

.. list-table::
   :header-rows: 1

   * - Layout
     - core_clk cells
     - core leaves, sinks a leaf
     - chan_clk cells
     - chan leaves, sinks a leaf
     - Levels, core and chan
     - Read-clock lead (ns)
     - Tree power (mW)
   * - base_lp 2.0
     - 760
     - 567, 6.71
     - 189
     - 126, 5.33
     - 10, 7
     - 0.002 to 0.145
     - 9.635
   * - base_lp 3.1
     - 731
     - 544, 6.99
     - 192
     - 132, 5.07
     - 9, 7
     - 0.057 to 0.182
     - 9.172
   * - reduced_lp 2.0
     - 724
     - 546, 6.97
     - 181
     - 125, 5.38
     - 9, 7
     - 0.069 to 0.208
     - 9.092
   * - reduced_lp 3.1
     - 778
     - 612, 6.22
     - 179
     - 119, 5.62
     - 8, 7
     - 0.050 to 0.223
     - 9.075
   * - base_130 3.0
     - 890
     - 589, 6.46
     - 260
     - 127, 5.29
     - 10, 11
     - 0.285 to 0.307
     - 10.364
   * - base_130 3.1
     - 751
     - 559, 6.81
     - 202
     - 130, 5.17
     - 9, 7
     - 0.176 to 0.318
     - 10.063
   * - reduced_130 3.0
     - 1,025
     - 558, 6.82
     - 192
     - 113, 5.95
     - 11, 8
     - 0.238 to 0.241
     - 11.418
   * - reduced_130 3.1
     - 737
     - 566, 6.72
     - 178
     - 128, 5.25
     - 9, 7
     - 0.183 to 0.317
     - 9.701

Measure 3: hold repair by class
-------------------------------

Hold repair names its cells ``hold<N>``, and their count equals the
repair's own log lines after the tree and after global routing. Each was
given the class of the worst hold path through its output, and its power
at the typical corner with the sign-off's parasitics and the workload's
pin activity (``make -f Makefile -f power/hold_classes.mk hold-classes``).
About 88% served shift paths (Q into the next flop's SCD pin). Between
global routing and the sign-off's extraction the SRAM inputs lost up to
0.15 ns of hold and the ports up to 0.11 ns, while shift and register
paths repaired at 0.1 ns lost at most 0.04 ns.

The flow now repairs at 0.1 ns, and its repair session alone adds 0.1 ns
at the SRAM inputs (the hold uncertainty of the 12 SRAM clock pins raised
to the clock's 0.05 ns plus 0.1 ns) and at the ports (every ``-min`` port
delay lowered by 0.1 ns). The tree stage writes these into its constraints,
so the repair after global routing keeps them, while the sign-off, the
fill margin, the reports and the hand-off read the committed constraints.
Release 3.0 layouts, count and power (mW) of the hold buffers, before and
after:

.. list-table::
   :header-rows: 1

   * - Class
     - base_lp
     - reduced_lp
     - base_130
     - reduced_130
   * - Scan shift
     - 3,239 / 0.199 to 84 / 0.001
     - 3,039 / 0.180 to 7 / 0.000
     - 3,105 / 0.214 to 33 / 0.000
     - 3,031 / 0.210 to 1 / 0.000
   * - Register to register
     - 125 / 0.028 to 0
     - 142 / 0.027 to 0
     - 141 / 0.030 to 0
     - 141 / 0.040 to 0
   * - Sample SRAM write port
     - 72 / 0.011 to 166 / 0.018
     - 70 / 0.014 to 146 / 0.021
     - 106 / 0.021 to 217 / 0.030
     - 72 / 0.018 to 132 / 0.020
   * - Sample SRAM read port
     - 22 / 0.006 to 37 / 0.014
     - 24 / 0.010 to 28 / 0.009
     - 11 / 0.006 to 22 / 0.009
     - 14 / 0.005 to 20 / 0.007
   * - Soft SRAM
     - 43 / 0.020 to 95 / 0.022
     - 77 / 0.036 to 137 / 0.048
     - 77 / 0.035 to 137 / 0.041
     - 90 / 0.042 to 101 / 0.048
   * - Input ports
     - 110 / 0.021 to 116 / 0.020
     - 121 / 0.021 to 132 / 0.020
     - 102 / 0.020 to 92 / 0.021
     - 92 / 0.020 to 92 / 0.020
   * - Output ports
     - 15 / 0.007 to 15 / 0.006
     - 3 / 0.003 to 2 / 0.002
     - 13 / 0.011 to 22 / 0.012
     - 3 / 0.002 to 4 / 0.002
   * - Clock-gate enables
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 3,626 / 0.292 to 513 / 0.080
     - 3,476 / 0.291 to 452 / 0.101
     - 3,555 / 0.336 to 523 / 0.113
     - 3,443 / 0.337 to 350 / 0.098

The yield is small: 0.19 to 0.29 mW of sign-off power per layout. On the
final placements the buffers fell from 3,562 to 430 (base_lp) and from
3,531 to 366 (base_130), with sign-off hold at the fast corner +0.105 and
+0.096 ns against +0.086 and +0.074 ns at 0.2 ns everywhere.

In the reduced outline the measure moves the utilization out of its
target. Without about 3,100 hold buffers reduced_130 came to 53.89%
(check-utilization fails below 54.0%) and reduced_lp to 54.01%, and the
slew aim of measure 2 would have taken reduced_lp to 53.85%. The reduced
revisions therefore keep 0.2 ns everywhere, which holds them at 54.99%
(reduced_130) and 54.89% (reduced_lp), and the measure stands in
the base outline alone, whose utilization is not a target.

With fewer hold buffers the grade's chain end on a capture register,
which also drives logic, met its scan output directly
(``port_buffers: scan_out[1]`` failed base_130's electrical check). The
repair hook now gives such an output a buffer of its own ahead of the
port, where the hold margins by class are in use. It added one buffer in
base_130 and none in base_lp, whose tree-stage database is byte for byte
that of before.

Final figures
-------------

Sign-off with ``--record`` in the working build, and the revision checks
after it (clock, current density, trunk, fill margin, views, trial top,
power count). Insertion and skew are the clock check's on the sign-off's
parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - base_lp
     - reduced_lp
     - base_130
     - reduced_130
   * - Verdict with ``--record``
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 31 checks
     - PASS, 30 checks
     - PASS, 31 checks
   * - Power, sign-off (mW)
     - none
     - 26.00
     - 26.31
     - 28.10
     - 28.14
   * - Power counted, bound (mW)
     - 29.4, 29.2, 34.57, 34.33
     - 28.56, 0.23
     - 28.87, 0.23
     - 30.93, 0.26
     - 30.98, 0.26
   * - Margin on the goal (mW)
     - 0 or more
     - +0.60
     - +0.10
     - +3.38
     - +3.09
   * - Setup, hold (ns)
     - 0 or more
     - +0.437, +0.105
     - +0.617, +0.100
     - +0.280, +0.080
     - +0.327, +0.090
   * - Setup, hold with the fill (ns)
     - 0 or more
     - +0.212, +0.118
     - +0.584, +0.143
     - +0.101, +0.102
     - +0.205, +0.151
   * - core_clk insertion, skew (ns)
     - 2.7, 0.6
     - 1.623, 0.282
     - 1.527, 0.309
     - 1.624, 0.411
     - 1.615, 0.432
   * - chan_clk insertion, skew (ns)
     - 2.7, 0.6
     - 1.207, 0.225
     - 1.228, 0.232
     - 1.189, 0.169
     - 1.161, 0.232
   * - Hold buffers
     - none
     - 430
     - 3,396
     - 366
     - 3,457
   * - Standard-cell area (um2)
     - none
     - 602,713
     - 628,439
     - 602,261
     - 631,094
   * - Utilization of the reduced outline
     - 55% within one point
     -
     - 54.89%
     -
     - 54.99%

In release 3.0 the same figures were 29.48, 29.39, 32.55 and 34.35 mW
counted, setup +0.496, +0.811, +0.297 and +0.336 ns, hold +0.063, +0.098,
+0.097 and +0.116 ns, and core_clk skew 0.340, 0.294, 0.382 and 0.288 ns.
Hold at the fast corner of base_130 fell from +0.097 to +0.080 ns with the
hold margins by class, and its setup with the fill from +0.161 to
+0.101 ns. The skew of the grade's core_clk rose to 0.41 and 0.43 ns,
because the early read clocks now stand a tree level apart.

Counted power by class (mW), the sign-off's classes with the count's
corrections put where they belong (flop pins to the registers, the clock
gates' enable to the clock tree, other cells' pins to the logic, and the
SRAM clock pins counted):

.. list-table::
   :header-rows: 1

   * - Revision
     - Clock tree
     - Registers
     - Logic
     - SRAMs
     - Counted
   * - base_lp 2.0
     - 5.56
     - 7.35
     - 8.09
     - 8.49
     - 29.48
   * - base_lp 3.1
     - 5.21
     - 7.34
     - 8.02
     - 7.99
     - 28.56
   * - reduced_lp 2.0
     - 5.28
     - 7.47
     - 8.17
     - 8.48
     - 29.39
   * - reduced_lp 3.1
     - 5.21
     - 7.54
     - 8.15
     - 7.98
     - 28.87
   * - base_130 3.0
     - 6.46
     - 8.11
     - 8.81
     - 9.17
     - 32.55
   * - base_130 3.1
     - 5.75
     - 7.93
     - 8.62
     - 8.63
     - 30.93
   * - reduced_130 3.0
     - 8.00
     - 8.20
     - 8.99
     - 9.17
     - 34.35
   * - reduced_130 3.1
     - 5.47
     - 8.05
     - 8.84
     - 8.63
     - 30.98

Leakage (0.03 mW) is part of the classes. The hold buffers sit in the
logic class, so the hold measure shows there (base_lp and base_130), and
reduced_130's tree measure shows in the clock class (-2.53 mW).

Sign-off excerpts::

   SIGNOFF PASS tsync-base_lp: 30 passed; not applicable: frozen, levels, faults, record
   POWER COUNT CHECK PASS: counted 28.56 mW (26.00 signed off, SRAM +5.82, input default groups -3.10, output groups -0.16), bound 0.23 mW, goal 29.4 mW, margin +0.60 mW
   SIGNOFF PASS tsync-reduced_lp: 31 passed; not applicable: levels, faults, record
   POWER COUNT CHECK PASS: counted 28.87 mW (26.31 signed off, SRAM +5.82, input default groups -3.10, output groups -0.16), bound 0.23 mW, goal 29.2 mW, margin +0.10 mW
   SIGNOFF PASS tsync-base_130: 30 passed; not applicable: frozen, levels, faults, record
   POWER COUNT CHECK PASS: counted 30.93 mW (28.10 signed off, SRAM +6.30, input default groups -3.29, output groups -0.17), bound 0.26 mW, goal 34.57 mW, margin +3.38 mW
   SIGNOFF PASS tsync-reduced_130: 31 passed; not applicable: levels, faults, record
   POWER COUNT CHECK PASS: counted 30.98 mW (28.14 signed off, SRAM +6.30, input default groups -3.29, output groups -0.17), bound 0.26 mW, goal 34.33 mW, margin +3.09 mW
           note: nothing fails under the pending row tsync*:power in signoff 1.6d: remove the row if its fault is mended

Pictures of the final layouts:

.. image:: power_closure_base_lp.png

.. image:: power_closure_reduced_lp.png

.. image:: power_closure_base_130.png

.. image:: power_closure_reduced_130.png

Power under decoder backpressure
--------------------------------

``make -f Makefile -f power/backpressure.mk power-backpressure
REVISION=r`` on the four final layouts in the working build, after their
counts, at commit 208b492 (4 threads for the estimate, 2 for the RTL
simulation). For each of the bench's tests workload, slow_decoder and
stalls it runs the flow's estimate on the tree-stage database and the
count's RTL simulation with the SRAM state counter. The figure of a test
is the counted figure of the workload, plus the estimate's change outside
its SRAM group, plus the change of the counted SRAM clock-pin power. The
script stops unless the workload's counted SRAM clock pins equal the
count's figure (7.8202 mW at 120 MHz, 8.457 at 130 MHz), and
``power-backpressure-selftest`` saw it fail on an estimate of another
test, on the stalls test's counts given as the workload's and on a count
without its passing line. A first run failed on its own check: the
estimate's report named +test=workload for every test, which commit
535ae63 mended.

Figures from each revision's report (mW; span in us):

.. list-table::
   :header-rows: 1

   * - Revision, test
     - Estimate
     - Its SRAM group
     - Change outside SRAMs
     - SRAM clock pins counted
     - Span
     - On the count
   * - base_lp workload
     - 23.628
     - 2.177
     - 0
     - 7.820
     - 426.8
     - 28.56
   * - base_lp slow_decoder
     - 22.665
     - 1.958
     - -0.744
     - 7.378
     - 452.4
     - 27.38
   * - base_lp stalls
     - 15.187
     - 0.460
     - -6.724
     - 3.220
     - 1036.3
     - 17.24
   * - reduced_lp workload
     - 23.925
     - 2.162
     - 0
     - 7.820
     - 426.8
     - 28.87
   * - reduced_lp slow_decoder
     - 22.936
     - 1.943
     - -0.770
     - 7.378
     - 452.4
     - 27.66
   * - reduced_lp stalls
     - 15.254
     - 0.454
     - -6.963
     - 3.220
     - 1036.3
     - 17.31
   * - base_130 workload
     - 25.598
     - 2.336
     - 0
     - 8.457
     - 394.6
     - 30.93
   * - base_130 slow_decoder
     - 24.561
     - 2.100
     - -0.801
     - 7.979
     - 418.3
     - 29.65
   * - base_130 stalls
     - 16.570
     - 0.491
     - -7.183
     - 3.486
     - 957.2
     - 18.78
   * - reduced_130 workload
     - 25.593
     - 2.333
     - 0
     - 8.457
     - 394.6
     - 30.98
   * - reduced_130 slow_decoder
     - 24.532
     - 2.097
     - -0.826
     - 7.979
     - 418.3
     - 29.68
   * - reduced_130 stalls
     - 16.332
     - 0.490
     - -7.418
     - 3.486
     - 957.2
     - 18.59

Every test carried the same 16 bursts (the bench's SUMMARY: 16 records,
16 matched, 43,008 symbols, 96 passes). Energy per burst on the count is
0.762 to 0.770 uJ on the workload, 0.774 to 0.782 uJ with slow_decoder
and 1.113 to 1.124 uJ with stalls. Weaknesses of the figure: the
estimate's offset outside the SRAMs (-0.87 to -1.04 mW on the workload)
is taken as constant across the tests, and the SRAMs' other pins (about
0.15 mW) are held at the workload's figure. No test comes near the
workload's counted power.

What failed on the way, and what was not run
--------------------------------------------

- A picture target run while other stages were stale rebuilt three
  layouts underneath two running sign-offs, since a settings file had
  changed after they were placed. The sign-offs were stopped, the DEF of
  every rebuilt layout was found equal to the one signed off, and the two
  sign-offs were run again.
- base_130's first sign-off of the final placement failed port_buffers
  (above) and was stopped; the layout was rebuilt from the tree stage.
- reduced_lp's first sign-off on the final placement (hold measure on,
  default tree) was stopped when the utilization decision was made. Its
  screen read 29.56 mW against 28.97 mW allowed.
- ``make grade-checks`` passed on the final layouts (grade-equiv 1,824 of
  1,824 points against the low-power RTL, scan shift, outline and pins
  against base_lp and reduced_lp, utilization 54.99%, latency 11 cycles,
  four-state reset on RTL and netlist). ``make lp-checks`` passed too
  (lp-equiv 1,824 of 1,824 points, its self-test not proved with exit 2,
  the scan step's self-test, scan shift on both final netlists, outline and
  pins against base_eco1 and reduced_eco1, utilization 54.89%, four-state
  reset on the gated netlist). Its first run failed only because the ECO
  revisions were not yet built in the working build.
- base, reduced, base_eco1 and reduced_eco1 were rebuilt in the working
  build at this record's flow settings, and their GDS sha256 are those of
  the release notes of releases 1.0 and 1.1.
- base_lp, reduced_lp and base_130 were signed off again without ``--record`` in
  the working build at commit 21c0602 (``signoff run
  signoff/tsync_lp.toml -j 4 -D variant=REVISION --out
  build/signoff/plain-REVISION``): SIGNOFF PASS with 31 and 32 checks, the
  record check 16 of 16 figures each. base_130 gave SIGNOFF PASS with 31
  checks the same way (``signoff/tsync_130.toml``), record compared, and
  reduced_130 at commit c345d10 with 32 checks, record 16 of 16.
- The ``--release`` runs of the four were made by ``make signoff
  SIGNOFF_ARGS=--release`` of all eight revisions from a clean checkout of
  commit c345d10, in run record release_3_1 (SIGNOFF PASS on all eight,
  the same figures and GDS as this record's).
