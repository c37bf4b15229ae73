Repairs of release 4.0
======================

Release 4.0 mends two faults of the RTL and two of the layout in all four
delivered revisions, and a third RTL fault that the design review of the
repairs found. The sources were first made to hold the function of the
low-power and grade revisions (the final-pass and soft-buffer patches
applied and the case files made again, commit 8fb32ad), so each repair
edits the RTL, bench and model that every revision reads.

Bursts that end during a core reset
-----------------------------------

In the writer, done_q, the sidecars and the fill toggles were reset by the
ownership reset, the chan_clk copy of core_rst_n. A burst whose last word
was taken while that copy was asserted never flipped its toggle, its
sidecar was cleared and its buffer looked free, so the next burst filled
it again. A second place lost a burst too: a toggle flipped in the first
chan_clk cycle after the fall was wiped at once.

The writer now holds a full flag per buffer on chan_rst_n, set with the
last word and cleared once the toggle shows the buffer as the core's. The
toggle flips one cycle after the flag is set, so a flip that the reset
wipes is made again when it ends. The sidecars have no reset.

The bench keeps the sample stream flowing through core resets, and
test=reset_fill gained a long core reset with whole bursts inside it and
eleven minimum-length resets, each placing a burst's last word at one
chan_clk edge from the first after the fall to the third after the rise.
On the RTL before the mend the run failed 13 times:

.. code-block:: text

   ERROR ... record 0 (tag 100), due after core reset 1, has no estimate after 8000 cycles

With the mend every such burst pairs with its descriptor and gives status
0. The mutant check then caught 25 of 30 (85% needed): the mutant that
shows buffer 2 free while its flag is set survived, because the long reset
held only three bursts. With four bursts, one in every buffer, it is caught
(26 of 30, control 19 of 20).

Kept bursts out of fill order
-----------------------------

The review of the repairs (design review RV-3) found that after a long
core reset every kept toggle flipped at the same edge, and the scheduler
takes flips of one cycle lowest buffer first. With buffers held by the
core when the reset falls, the kept bursts fill buffers out of index order
and reach the core out of fill order, so their descriptors pair with the
wrong bursts. test=reset_fill gained four long resets whose kept bursts
start in buffers 0, 1, 2 and 3 (filled in the orders 0 1 2 3, 1 0 2 3,
2 0 1 3 and 3 0 1 2). Before the mend it failed at the second:

.. code-block:: text

   ERROR at 27531.369 ns: record 17 (tag 231): estimate ae720000 0000ff73 000037e0, model 8e720010 0000ff0d 00203644

The writer now queues the buffers in fill order (four entries of two bits,
on chan_rst_n) and lets only the head flip, so kept toggles flip oldest
first, three chan_clk cycles apart, while a burst outside a reset still
flips one cycle after its last word. The run passes, and synthesis counts
30,400 cells (30,347 before the queue).

The interpolator's evaluation point
-----------------------------------

At orders 2 and 4 the reader took n = P >> 14 and mu in [0, 1), so the
parabola was evaluated from its centre tap out to the edge of its span and
its derivative became one-sided near mu = 1. The zero of the timing
detector lay late, and clean bursts settled up to a quarter sample late.
These orders now take the nearest sample, n = (P + 2^13) >> 14, and mu
signed in [-1/2, 1/2). The position register carries the half-sample
offset, so no stage or register was added. The cubic keeps its sample
below. Synthesis at order 2 fell from 30,734 to 30,493 cells, since y'
needs no saturation any more.

The model's new self-check on the detector's zero failed on the old model:

.. code-block:: text

   order 2 settles 0.250 sample off, limit 0.0625

.. list-table::
   :header-rows: 1

   * - Order
     - Zero of the detector, before
     - After
     - Limit in the arithmetic note
   * - 2
     - 0.250 sample
     - 0.047 sample
     - 0.0625 sample
   * - 3
     - 0.137 sample
     - 0.137 sample
     - 0.15 sample
   * - 4
     - 0.125 sample
     - 0.032 sample
     - 0.04 sample

test=limits gained two clean 16QAM bursts at 0.75 and 0.875 sample, started
at their true timing. Before the mend:

.. code-block:: text

   ERROR ... record 21 (tag 81): final timing 868 is 100 from the true timing 768, beyond the bound of 51

(the bound was then a placeholder; it is now the note's 64 units). After
it they end 17 and 12 units of 2^-10 sample off. Latency stays 11 cycles
and the workload 2,940 cycles per burst.

The north strip
---------------

The outline rounded 0.1 x 1,224.72 / 3.78 = 32.4 rows to 32, so the reduced
die reached 1.512 um into the strip, and the floorplan check repeated the
same rounding. The strip is now rounded up to 33 rows (124.74 um) and the
reduced die is 2,449.44 x 1,099.98 um. The floorplan check holds the
reduced edge within one row south of nine tenths of the base height, and
``make check-selftest REVISION=reduced_lp`` shows it failing on a DEF with
the edge one row further north:

.. code-block:: text

   FAIL outline (1): die 2449.440 x 1103.760 um, core 17.760 18.900 2431.680 1081.080, H 1219.93 um, strip at least 122.472 um
     die height 1103.760 um, the edge must lie within one row south of 1102.248 um

Hold buffers in the reduced outline
-----------------------------------

The reduced revisions kept a 0.2 ns hold margin on every path only for
their utilization. Both outlines now repair by class (0.2 ns at the SRAM
inputs and the ports, 0.1 ns elsewhere). Hold buffers inserted by the two
repairs of each layout (flow logs):

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 3.1
     - Release 4.0
   * - base_lp
     - 430
     - 471
   * - reduced_lp
     - 3,396
     - 400
   * - base_130
     - 366
     - 414
   * - reduced_130
     - 3,457
     - 425

A trial layout of reduced_lp on the folded sources before the RTL repairs
came to 54.02%, and one on the repaired RTL without the fill-order queue
to 53.95%, outside 55% within one point. The final layouts give 54.04%
(reduced_lp) and 54.16% (reduced_130), inside it by 0.04 and 0.16 point.

Sign-off
--------

Each revision was laid out from a clean build folder on the merged sources
and judged by ``make signoff-revision-REVISION`` with ``--record`` (three
side by side, then the fourth), after ``make handoff`` and ``make views``.
Every revision gave SIGNOFF PASS, and its revision checks passed (clock,
current density, trunk rule, fill margin, timing views, trial top, power
count). The record check is not applicable in a ``--record`` run.

.. code-block:: text

   SIGNOFF PASS tsync-base_lp: 30 passed
   SIGNOFF PASS tsync-reduced_lp: 31 passed
   SIGNOFF PASS tsync-base_130: 30 passed
   SIGNOFF PASS tsync-reduced_130: 31 passed
   POWER COUNT CHECK PASS (base_lp): counted 28.36 mW, bound 0.22 mW, goal 29.4 mW, margin +0.82 mW
   POWER COUNT CHECK PASS (reduced_lp): counted 28.56 mW, bound 0.22 mW, goal 29.2 mW, margin +0.42 mW
   POWER COUNT CHECK PASS (base_130): counted 30.91 mW, bound 0.25 mW, goal 34.57 mW, margin +3.41 mW
   POWER COUNT CHECK PASS (reduced_130): counted 31.45 mW, bound 0.25 mW, goal 34.33 mW, margin +2.63 mW

.. list-table::
   :header-rows: 1

   * - Figure
     - base_lp
     - reduced_lp
     - base_130
     - reduced_130
   * - Setup, after fill margin (ns)
     - +0.454, +0.335
     - +0.770, +0.711
     - +0.303, +0.260
     - +0.305, +0.261
   * - Hold, after fill margin (ns)
     - +0.100, +0.112
     - +0.092, +0.107
     - +0.050, +0.108
     - +0.105, +0.114
   * - core_clk insertion, skew (ns)
     - 1.558, 0.158
     - 1.580, 0.317
     - 1.641, 0.400
     - 1.656, 0.368
   * - chan_clk insertion, skew (ns)
     - 1.200, 0.078
     - 1.346, 0.213
     - 1.208, 0.084
     - 1.287, 0.223
   * - core_clk tree cells, clock gates
     - 756, 92
     - 968, 92
     - 770, 89
     - 743, 89
   * - Standard cells, area (um2)
     - 38,019, 599,565
     - 38,424, 601,797
     - 38,204, 600,073
     - 38,414, 604,874
   * - Utilization
     - 48.28%
     - 54.04%
     - 48.30%
     - 54.16%
   * - Power counted + bound, goal (mW)
     - 28.36 + 0.22, 29.4
     - 28.56 + 0.22, 29.2
     - 30.91 + 0.25, 34.57
     - 31.45 + 0.25, 34.33
   * - Power, sign-off (mW)
     - 25.79
     - 25.99
     - 28.15
     - 28.70
   * - IR drop VDD, VSS
     - 0.085%, 0.058%
     - 0.074%, 0.057%
     - 0.072%, 0.068%
     - 0.099%, 0.074%
   * - Peak memory of the sign-off
     - 14.73 GB at 21.9 min of 56.5 min
     - 15.04 GB at 33.9 min of 54.0 min
     - 12.74 GB at 32.0 min of 58.6 min
     - 11.55 GB at 23.7 min of 43.9 min

The reduced_lp core_clk tree has 968 cells against 756 in base_lp; its
slew aim of 0.1 ns stays from release 3.1, and the cause of its extra
cells was not looked into again. Power is within every goal, reduced_lp's
by 0.42 mW where release 3.1 had 0.10 mW.

Other checks
------------

- ``make lp-checks`` and ``make grade-checks`` passed: the gated netlists
  proved equal to the RTL (1,824 of 1,824 compare points each), scan shift
  through all eight chains of every layout, utilization, latency (11
  cycles), four-state reset on the RTL and on the gated netlists, pin
  comparison, the scan step's self-test, and the grade's outline, pins and
  feed against the 120 MHz revisions.
- The self-test of the gated netlist's proof moved the first inferred gate
  onto the next gate's enable. On the repaired netlist that copy was
  proved equal, and so was one with a gate tied open, because the
  clock-gate step keeps each register's hold multiplexer. The self-test now
  ties the descriptor queue's write-pointer gate closed, and the checker
  ends NOT-EQUIVALENT (exit 1).
- ``make ci`` on a clean clone with an empty HOME passed 5 of 5 steps: in
  9.3 minutes at commit 0d47194, with layouts running beside it, and in
  6.6 minutes at commit 0690f17.
- The sign-off's coverage and mutant checks on the repaired sources: lines
  99.8%, branches 99.3%, mutants 26 of 30 and 19 of 20 in control logic.

Not done
--------

- No ``make signoff SIGNOFF_ARGS=--release`` run from a clean checkout was
  made for these layouts, and no plain sign-off run that compares the
  record.
- Metastability at the ownership reset's synchronizer is not simulated.
  The bench places core_rst_n's fall so that the synchronizer takes it at
  the first edge.
