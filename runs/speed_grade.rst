Speed grade: base_130 and reduced_130 at 130 MHz
================================================

The plan's section Speed grade: release 3.0 at 130 MHz, carried out in the
working build. Measure 1 (synthesis and repair at 7.692 ns) and measure 2
(capture registers at the sample buffers' read pins, read clocks early)
were each laid out in both outlines and judged by the sign-off's extracted
setup slack and by check-fill-margin. After measure 2 both outlines pass
the fill margin, so measure 3, the added register stage, was not built.
The release run of release 3.0 from a clean checkout is run record
release_3_0.

Runs
----

- Measure 1: ``make grade-source grade-synth`` (commit 9aefbe8's tools),
  then ``make final`` of base_130 and reduced_130 with ``CAPTURE_PLACE=0
  READ_CLOCK_EARLY_NS=0`` in a build folder of its own, ``signoff run
  signoff/tsync_130.toml --only slack,parasitics`` on each, ``make
  check-fill-margin`` and ``make report-classes`` with those parasitics.
- Measure 2: the same at commit 7b205ce's settings (capture placement and
  read clocks 0.25 ns early, the defaults of the grade) in the working
  build.
- Sign-off of measure 2's layouts: ``make signoff-revision-base_130
  signoff-revision-reduced_130 GRADE_SIGNOFF_ARGS=--record
  SIGNOFF_JOBS=5``, two side by side (see Sign-off below).

Sign-off
--------

Measure 2's layouts, ``make signoff-revision-base_130
signoff-revision-reduced_130 GRADE_SIGNOFF_ARGS=--record SIGNOFF_JOBS=5``
side by side at commit 7b205ce in the working build. Each passed every
revision check after its sign-off (clock, current density, clock trunk,
fill margin, timing views 0 of 28 figures out at each corner, trial top).
``runs/signoff.csv`` holds their rows.

Both were then signed off again without ``--record`` in the same build at
commit a95e624, whose sign-off configuration and constraints are those of
7b205ce (``signoff run signoff/tsync_130.toml -j 4 -D variant=REVISION
--out build/signoff/plain-REVISION``, side by side)::

   SIGNOFF PASS tsync-base_130: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS tsync-reduced_130: 32 passed; not applicable: levels, faults

The record check compared 16 of 16 figures with the recorded rows, and
every figure was equal (setup +0.336 ns, hold +0.116 ns and 33.39 mW in
reduced_130's). The runs took 40.7 and 36.0 minutes. The ``--release``
runs are part of the release run of release 3.0 (run record release_3_0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - base_130
     - reduced_130
   * - Verdict
     - SIGNOFF PASS
     - PASS, 30 checks (lock 3 of 3)
     - PASS, 31 checks (frozen logic against base_130)
   * - power_mw, sustained workload, typical corner
     - 34.57 (base_130), 34.33 (reduced_130)
     - 31.58 (base_lp 28.47)
     - 33.39 (reduced_lp 28.38)
   * - Setup, slow corner
     - 0 ns
     - +0.297 ns
     - +0.336 ns
   * - Hold, fast corner
     - 0 ns
     - +0.097 ns
     - +0.116 ns
   * - Fill margin setup, hold
     - 0 ns
     - +0.161, +0.143 ns
     - +0.174, +0.140 ns
   * - Synthesized cells, cell area
     -
     - 31,170, 635,100 um2
     - 31,170, 634,436 um2
   * - Peak memory of the sign-off
     -
     - 14.25 GB
     - 13.58 GB

reduced_130's clock tree takes 7.92 mW against base_130's 6.38 mW
(instances of the tree in the sign-off's power report), which makes most
of the 1.81 mW between the outlines; in release 2.0 reduced_lp took less
than base_lp. The difference is made at the tree step: the buffer counts
by cell are the same after the tree, after global routing and in the final
layout, so repair did not resize the tree. The tree builder's log of
core_clk:

.. list-table::
   :header-rows: 1

   * - Figure at the tree step
     - base_130
     - reduced_130
   * - Clock buffers created (core_clk)
     - 887
     - 1,022
   * - Path depth, leaf buffers
     - 7 to 11, 631
     - 9 to 12, 632
   * - Latency, skew
     - 1.318 to 1.650 ns, 0.332 ns
     - 1.441 to 1.711 ns, 0.270 ns
   * - Fanout 8 nets
     - 219
     - 299

reduced_130's tree is one level deeper on its shortest paths, and the
buffers that the builder added to balance it run at the full clock rate
above the gates: 293 sg13g2_buf_8 toggle with every core_clk edge (4.40
mW) where base_130 has 70 sg13g2_buf_8, 148 sg13g2_buf_4 and 44
sg13g2_buf_2 (3.03 mW), by the sign-off's activity and per-instance power.
The tree builder's logs of the earlier layouts of the same outlines:

.. list-table::
   :header-rows: 1

   * - Layout
     - core_clk buffers
     - Path depth
     - Tree-step latency, skew (ns)
   * - base_lp (release 2.0)
     - 757
     - 8 to 10
     - 1.460 to 1.709, 0.248
   * - base_130, measure 1
     - 749
     - 8 to 9
     - 1.529 to 1.656, 0.128
   * - base_130, measure 2
     - 887
     - 7 to 11
     - 1.318 to 1.650, 0.332
   * - reduced_lp (release 2.0)
     - 721
     - 8 to 10
     - 1.381 to 1.619, 0.238
   * - reduced_130, measure 1
     - 902
     - 8 to 11
     - 1.365 to 1.600, 0.235
   * - reduced_130, measure 2
     - 1,022
     - 9 to 12
     - 1.441 to 1.711, 0.270

The early read clocks and the capture placement of measure 2 cost 120 to
140 buffers in both outlines. The reduced outline's tree was already 180
buffers larger than reduced_lp's in measure 1, on the grade's netlist and
placement, before the read clocks moved. Why the builder needs them there
was not found, and no setting was tried to trade skew back for power.

Power by class
--------------

The sign-off's classes on the sustained workload at the typical corner, in
mW, against release 2.0 (run record power_recovery). The clock alone
would raise every dynamic figure by 130/120, 8.3%.

.. list-table::
   :header-rows: 1

   * - Class
     - base_lp
     - base_130
     - reduced_lp
     - reduced_130
   * - Sequential
     - 10.56
     - 11.70 (+10.8%)
     - 10.67
     - 11.79 (+10.5%)
   * - Clock tree
     - 5.56
     - 6.46 (+16.1%)
     - 5.28
     - 8.00 (+51.5%)
   * - Combinational
     - 8.13
     - 8.86 (+9.0%)
     - 8.21
     - 9.04 (+10.1%)
   * - SRAMs
     - 4.23
     - 4.56 (+7.9%)
     - 4.22
     - 4.56 (+8.1%)
   * - Leakage
     - 0.03
     - 0.03
     - 0.03
     - 0.03
   * - Total
     - 28.47
     - 31.58 (+10.9%)
     - 28.38
     - 33.39 (+17.7%)

Besides the clock, the grade pays for its larger tree (section Sign-off)
and for the repair at the shorter period. The SRAM figure is the sign-off's, which
books about half of the SRAMs' access energy (section SRAM power).

Synthesis at 7.692 ns
---------------------

The patched RTL against ``constraints/tsync_130.sdc``: 31,060 cells
(30,086 logic cells, 964 buffers), 4,449 registers, 1,253,330 um2 with the
SRAMs; the same RTL at 8.333 ns gave 30,703 cells and 1,250,590 um2.
Synthesis's own estimate (ideal clocks, no placement) was -1.162 ns, against
-1.141 ns at 8.333 ns; it is used for neither decision. The clock-gate step
put in 73 gates on 1,210 registers (release 2.0: 76 on 1,309), and ``make
grade-equiv`` proved the gated netlist equal to the patched RTL (1,824 of
1,824 compare points, 15 s, exit 0).

Measures
--------

Setup at the slow corner, in ns. Global route and the flow's final figure
are the flow's estimates; "extracted" is the sign-off's slack check on its
own parasitics; "fill margin" is check-fill-margin's setup with every net
raised by its growth with grounded fill. TNS is 0 where not given.

.. list-table::
   :header-rows: 1

   * - Measure
     - Outline
     - Global route WNS (TNS)
     - Flow final WNS (TNS)
     - Extracted WNS
     - Fill margin setup
     - Hold fast, extracted / with fill
   * - release 2.0 at 8.333 ns
     - base_lp
     - +0.598
     - +0.554
     - +0.496
     - +0.287
     - +0.063 / +0.145
   * - release 2.0 at 8.333 ns
     - reduced_lp
     - +0.822
     - +0.814
     - +0.811
     - +0.677
     - +0.098 / +0.148
   * - 1: synthesis at 7.692 ns
     - base_130
     - -0.083 (-0.641)
     - -0.044 (-0.123)
     - -0.055 (9 endpoints, -0.162)
     - -0.081 (fails)
     - +0.103 / +0.123
   * - 1: synthesis at 7.692 ns
     - reduced_130
     - +0.151
     - +0.163
     - +0.144
     - +0.008
     - +0.101 / +0.154
   * - 2: capture placement, read clocks early
     - base_130
     - +0.265
     - +0.315
     - +0.297
     - +0.161
     - +0.097 / +0.143
   * - 2: capture placement, read clocks early
     - reduced_130
     - +0.308
     - +0.346
     - +0.336
     - +0.174
     - +0.116 / +0.140

Measure 1 left base_130 0.081 ns short after the fill margin, all on the
sample-buffer reads (u_sbuf1's B_DOUT into u_reader.g_capture[1].held).
The failing path (flow's extraction, slow corner): B_CLK at 1.447 ns,
clock to output 6.945 ns, two repair inverters 0.138 ns, the capture
register's clock 1.320 ns into the next period behind its clock gate, and
0.325 ns of setup for the scan flop. The read clock came 0.127 ns after the
capture register's, and the data crossed the channel from the pin row.

Measure 2 answers both: ``flow/capture_place.tcl`` finds, from each B_DOUT
pin of every sample buffer, the registers behind it through buffers and
inverters (128 registers and 183 buffers and inverters in base_130), and
moves them to the pin's column just outside the macro's 10 um pin halo
before detailed placement; ``flow/read_clocks.tcl`` schedules the four
B_CLK pins 0.25 ns early, which the tree builder builds as skew. The read
path then has two points (pin to register) and +0.433 ns with the flow's
extraction.

The decision on measure 3: after measure 2 the fill-margin setup is
+0.161 ns (base_130) and +0.174 ns (reduced_130), at least 0 in both
outlines, and the Farrow and derotator chain is no longer the worst path
(below). The register stage was therefore not built, and the symbol
latency stays 11 cycles (check-latency on the patched copy: 11).

Worst path of each class
------------------------

Measure 2's layouts with the sign-off's parasitics of each corner (``make
report-classes``, one corner a session), ns:

.. list-table::
   :header-rows: 1

   * - Class
     - base_130
     - reduced_130
   * - Sample-buffer read (B_DOUT to capture register)
     - +0.416
     - +0.336
   * - Soft-buffer read
     - +0.291
     - +0.458
   * - Horner steps (into u_interp)
     - +0.629
     - +0.563
   * - Products (u_interp into u_derot)
     - +0.363
     - +0.392
   * - Sums (inside u_derot)
     - +1.362
     - +1.082
   * - est_* in / out
     - +0.668 / +1.307
     - +0.629 / +1.150
   * - sym_* in / out
     - +0.821 / +2.950
     - +0.748 / +3.024
   * - desc_* in / out
     - +1.124 / +1.221
     - +1.165 / +1.803
   * - llr_* in / out
     - +0.869 / +2.284
     - +0.587 / +2.181
   * - smp_* in / out (chan_clk)
     - +1.172 / +3.186
     - +0.875 / +2.949
   * - Clock-gate enables
     - +1.061
     - +0.825
   * - SRAM inputs (setup)
     - +4.355
     - +4.615
   * - Hold, fast corner: worst of every class
     - +0.097 (soft-buffer inputs)
     - +0.113 (soft-buffer inputs)
   * - Hold, fast corner: sample-buffer inputs / read
     - +0.118 / +2.111
     - +0.134 / +2.149

The port budgets inside the block (est_* 2.84 ns, sym_* 4.14 ns, desc_*
3.64 ns, llr_* 3.24 ns) count from the mean register arrival, and every
interface has positive slack against them in both outlines.

Clocks
------

Slow corner, final layouts with the flow's extraction (check-clock), ns;
earliest / mean / latest, skew:

.. list-table::
   :header-rows: 1

   * - Revision
     - core_clk
     - chan_clk
     - core_clk at the clock-tree stage (stop 0.5)
   * - base_lp (release 2.0)
     - 1.312 / 1.560 / 1.651, 0.340
     - 1.006 / 1.194 / 1.222, 0.215
     - skew 0.261
   * - base_130
     - 1.194 / 1.513 / 1.576, 0.382
     - 1.352 / 1.384 / 1.425, 0.073
     - 1.334 / 1.641 / 1.683, 0.349
   * - reduced_lp (release 2.0)
     - 1.286 / 1.506 / 1.579, 0.294
     - 1.018 / 1.213 / 1.245, 0.227
     - skew 0.250
   * - reduced_130
     - 1.371 / 1.611 / 1.659, 0.288
     - 0.858 / 1.031 / 1.055, 0.196
     - 1.471 / 1.712 / 1.755, 0.284

The sample buffers' read clock pins (B_CLK) against their domain's mean
(report-classes with the sign-off's parasitics): base_130 -0.317 to
-0.320 ns (1.284 to 1.287 ns against 1.604), reduced_130 -0.236 to
-0.244 ns (1.455 to 1.464 against 1.700). In
measure 1 they were -0.026 to -0.102 ns (base_130). The earliest core_clk
sink is now a B_CLK pin in both outlines, and the skew stays within the
0.5 ns stop at the clock-tree stage and the 0.6 ns limit. Hold into the
SRAM inputs at the fast corner is +0.118 ns (base_130) and +0.134 ns
(reduced_130), and hold at the capture registers of the read data is
+2.111 ns and +2.149 ns.

chan_clk's insertion in base_130 is 0.19 ns later than base_lp's and its
skew 0.14 ns smaller: the tree builder balanced it more tightly. The chip's
latency change per domain is given in the integration notes (section
Speed grade at 130 MHz).

Area and cells
--------------

Standard cell area without fill and decap: base_130 635,100 um2 (base_lp
631,952), reduced_130 634,436 um2 (reduced_lp 629,613). check-utilization
on reduced_130: 55.12% against 55% within one point (pass). Hold buffers
in the final layout: base_130 3,555 (base_lp 3,626), reduced_130 3,443
(reduced_lp 3,476).

Pictures
--------

.. image:: speed_grade_base_130.png

.. image:: speed_grade_reduced_130.png

The routed layouts of base_130 and reduced_130 (measure 2), drawn from
their DEF by ``make picture PICTURE_STAGE=6_final``.

Power with decoder backpressure (review row R-19)
-------------------------------------------------

The power goal's workload never holds sym_ready low, so the symbol queue's
gates stay shut. The bench's ``stalls`` run drops sym_ready at random and
fills the queue; ``slow_decoder`` only delays the LLRs. The sign-off times
the workload alone, so these figures are our own estimate (``make
power-estimate POWER_TEST=...``): the bench run on the clock-tree netlist
in the simulator, its activity on every pin, power at the typical corner
with placement-estimated wires, and the grade's bench at 7.692 ns. The
estimate reads the workload 8.2% below the sign-off on base_lp (26.12
against 28.47 mW) and 8.2% below on base_130 (28.99 against 31.58 mW), so
the last column scales by the sign-off's figure over the estimate's on the
workload. On reduced_130, estimated later in the same build (commit
4d345fc), the estimate reads 8.0% below (30.73 against 33.39 mW). The bias is not the same in every class (the sequential class
reads about a third low), so the scaled figures are approximate.

.. list-table::
   :header-rows: 1

   * - Revision, run
     - Simulated time
     - Estimate (mW)
     - u_symq (mW)
     - Scaled to the sign-off (mW)
   * - base_lp, workload
     - 426.8 us
     - 26.12
     - 0.27
     - 28.47 (sign-off)
   * - base_lp, slow_decoder
     - 452.4 us
     - 25.11
     - 0.26
     - 27.36
   * - base_lp, stalls
     - 1,036.3 us
     - 16.80
     - 0.32
     - 18.31
   * - base_130, workload
     - 394.6 us
     - 28.99
     - 0.35
     - 31.58 (sign-off)
   * - base_130, slow_decoder
     - 418.3 us
     - 27.90
     - 0.34
     - 30.39
   * - base_130, stalls
     - 957.2 us
     - 19.06
     - 0.38
     - 20.76
   * - reduced_130, workload
     - 394.6 us
     - 30.73
     - 0.39
     - 33.39 (sign-off)
   * - reduced_130, slow_decoder
     - 418.3 us
     - 29.63
     - 0.38
     - 32.19
   * - reduced_130, stalls
     - 957.2 us
     - 20.65
     - 0.40
     - 22.44

The same bursts take 2.4 times as long with backpressure, so the average
power falls, while the energy per run rises from 11.1 to 17.4 uJ (base_lp)
because the clock tree (5.6 mW of the 16.8) runs through the stalls. The
symbol queue itself rises only from 0.27 to 0.32 mW in the estimate. The
chip should budget the block at the workload's figure and count about
1.1 uJ per burst under backpressure (base_lp, estimate).

SRAM power (review row R-17)
----------------------------

The SRAMs' 4.23 mW in release 2.0's base_lp is access power. From the
sign-off's per-instance power and activity of base_lp: the read ports
(B_MEN and B_REN on one net, sbuf_ren) are high in 21.0% of core_clk
cycles, 10,752 reads per buffer in the run (four bursts of six passes of
448 words); the write ports (A_MEN and A_WEN on one net) in 4.4% of
chan_clk cycles, 1,792 writes per buffer; each soft buffer's MEN in 34 to
41% of cycles. With MEN low the Liberty gives each clock pin 0 pJ (0.31 pJ
on a soft buffer, whose REN is the inverse of its WEN).

The sign-off's per-instance figures are reproduced to 1 nW by weighting
each of the Liberty's conditional power groups with the product of its
pins' duties. Since MEN and REN (or WEN) of a port are one net, that
product counts a read in 0.21 x 0.21 = 4.4% of cycles where 21% occur.
``make check-power-count`` runs the workload again on the RTL with a
counter beside the bench (``power/sram_states.sv``) that takes each
port's MEN, WEN and REN at every rising edge of its clock pin. Every edge
fell in the states that the netlist allows (a sample buffer's write port
only in 000 and 110, its read port in 000 and 101, a soft buffer in 001,
101 and 110). The counted figures, with the kit's typical energies (36.01
pJ a sample read, 42.32 pJ a sample write, 19.57 and 23.47 pJ a soft read
and write):

.. list-table::
   :header-rows: 1

   * - SRAM clock pins (mW)
     - Counted
     - Sign-off
   * - Four sample buffers, 120 MHz (base_lp)
     - 4.34
     - 0.83
   * - Four soft buffers, 120 MHz (base_lp)
     - 3.97
     - 3.22
   * - All eight, 120 MHz (every release 1.x and 2.0 revision)
     - 8.31
     - 4.05
   * - All eight, 130 MHz (base_130, reduced_130)
     - 8.98
     - 4.38

The same check found an error of the opposite sign: the sign-off adds an
input pin's default power group (the one without a condition) at full
weight on top of its conditional groups, where the Liberty convention
applies it only in states that no condition covers. On 1,432 flop clock
pins whose other pins are constant (counted over the sign-off runs of six
revisions), the sign-off's figure is 0.994 to
1.007 times that reading at 0.04 ns of slew and twice the convention's;
5,577 further instances with constant outputs fit the same reading. The
excess, at 0.08 ns on clock pins and 0.15 ns elsewhere, is 3.04 mW in
base_lp, 3.41 mW in the grade and 5.29 mW in release 1.1, of which 2.45,
2.78 and 4.74 mW are flop clock pins. Over the tables' whole slew range it
lies between 3.39 and 5.91 mW in the grade, and within 3% of the central
figure between 0.02 and 0.33 ns.

With both corrections (``make check-power-count``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Sign-off (mW)
     - Corrected (mW)
     - Goal (mW)
     - Check
   * - base_130
     - 31.58
     - 32.77
     - 34.57
     - PASS
   * - reduced_130
     - 33.39
     - 34.58
     - 34.33
     - FAIL, +0.25
   * - base_lp
     - 28.47
     - 29.69
     - 29.4
     - FAIL, +0.29
   * - reduced_lp
     - 28.38
     - 29.60
     - 29.2
     - FAIL, +0.40
   * - base_eco1, reduced_eco1
     - 34.57, 34.33
     - 33.54, 33.30
     - none
     - N/A

The three misses are within what the correction can claim: it assumes the
sign-off's independent duties for the default groups' share, leaves out
the output pins that carry both kinds of group (14 cell types), and rests
on fitted slews. They stand as misses of the check all the same. The
sign-off's own power item passes on every revision, so no pending row can
stand for it (a pending row under which nothing fails must be removed);
the check stands in, and the README lists the misses.

What an RTL change could still save, by the counted figures:

.. list-table::
   :header-rows: 1

   * - Change
     - Saving
   * - Soft buffers as 512 words of two symbols (a 1P 256x32 macro reads at
       26.01 pJ and writes at 33.45 pJ, against twice 19.57 and 23.47 pJ)
     - up to 1.19 mW (0.68 writes, up to 0.51 reads)
   * - No soft-buffer writes in a burst's final pass, which no pass reads
       (7,168 of 43,008 beats)
     - 0.39 mW
   * - Soft-buffer REN from MEN and not WEN rather than from not WEN
     - 0.09 mW
   * - Wider sample reads
     - none: the kit has no two-port SRAM wider than 32 bits
   * - A gate on the sample buffers' write clock
     - none: 0 pJ with A_MEN low already

Earlier releases
----------------

The grade changed the synthesis script, the scan step, the flow settings
and the hand-off SDC's header line. The release synthesis into another
folder gave the same netlist byte for byte, and base, base_lp and
reduced_lp were laid out again at commit 1703f22 in a build folder of
their own (``make final``, four threads): their final GDS have release
2.0's sha256 (dc063fa1ba55..., 724310739f02..., 7f8762f64336...). reduced,
base_eco1 and reduced_eco1 were not rebuilt; the release run will cover
them.

What failed on the way
----------------------

- The first floorplan of base_130 stopped in the scan step (FLW-0943): the
  floorplan's repair had put an inverter pair (rebuffer3954, sg13g2_inv_1)
  on scan_en, so the 46 clock gates of the RTL had their test enables on
  the pair's output. The step now follows buffers and inverter pairs back
  to scan_en.
- The first capture placement stopped because the flow clears
  MACRO_PLACE_HALO before detailed placement; the halo is passed as
  CAPTURE_HALO_UM.
