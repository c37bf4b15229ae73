Power recovery: release 2.0 revisions base_lp and reduced_lp
============================================================

The plan's section Power recovery was carried out in the working build and
signed off there with ``make -j 2 signoff-revision-base_lp
signoff-revision-reduced_lp LP_SIGNOFF_ARGS=--record SIGNOFF_JOBS=5`` at
commit eb7503c. Both revisions gave SIGNOFF PASS (base_lp 30 checks,
reduced_lp 31 with the frozen logic check against base_lp's scan-inserted
netlist), met their power goals, and passed every revision check (clock,
current density, clock trunk, fill margin, timing views, trial top).
``runs/signoff.csv`` holds their rows. A run of both without ``--record``
followed in the same build (``signoff run signoff/tsync_lp.toml -D
variant=... --out build/signoff/plain-...``): SIGNOFF PASS on base_lp (31
checks) and reduced_lp (32), the record check comparing 16 of 16 figures
with the recorded rows. Then ``--release`` on both in the same build
(``--out build/signoff/release-...``): SIGNOFF PASS on base_lp (31 checks)
and reduced_lp (32), nothing open. The release run from a clean checkout
followed at commit 79a7906 (run record release_2_0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - base_lp
     - reduced_lp
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 30 checks
     - PASS, 31 checks
   * - power_mw, sustained workload
     - 29.4 (base_lp), 29.2 (reduced_lp)
     - 28.47 (release 1.1: 34.57)
     - 28.38 (release 1.1: 34.33)
   * - Setup slack, slow corner
     - 0 ns
     - +0.496 ns
     - +0.811 ns
   * - Hold slack, fast corner
     - 0 ns
     - +0.063 ns
     - +0.098 ns
   * - Setup after the fill margin (check-fill-margin)
     - 0 ns
     - +0.287 ns
     - +0.677 ns
   * - Clock gating check, worst setup (slow) and hold (fast)
     - 0 ns
     - +1.192 ns, +0.211 ns
     - +1.184 ns, +0.171 ns
   * - Synthesized cells, cell area
     -
     - 30,809, 631,952 um2
     - 30,809, 629,613 um2
   * - Hold buffers in the final layout
     -
     - 3,626 (base: 3,577)
     - 3,476 (reduced: 3,339)

Clock gates
-----------

Synthesis was asked first. With ``set_clock_gating`` on the patched RTL it
gated 33 of the 389 bits that it took for candidates (6 gates) under the
keep policy that the register-level checks need, and it never took the
symbol queue's storage or the LLR beat queue's rows for candidates, with
any smallest group or policy tried (``tools/logs/gating_trials.txt``).

The gates are therefore put in by ``flow/clock_gates.py`` on the synthesized
netlist. For each register on a clock port it evaluates the input cone
(five levels, 16 inputs) as truth tables, and takes a net of the cone as
enable if the register holds whenever that net is at one level. Each
register takes the enable that holds it most often among those shared by
the smallest group or more, and each group gets an sg13g2_slgcp_1 with its
test enable tied low. The hold multiplexers stay. The equivalence check
proves the result against the patched RTL with clock gates taken as
enables (``make lp-equiv``, 1,824 of 1,824 compare points, 15 s).

.. list-table::
   :header-rows: 1

   * - Smallest group
     - Gates, registers
     - Estimate on base_lp's tree (mW)
     - Proof
     - Kept
   * - 4, first version
     - 65, 1,235
     - 26.27
     - passed
     - no, step fixed
   * - 2, first version
     - 96, 1,294
     - 10.64, the workload ran 9.2 times longer
     - no relation found (exit 2), a gate suspected
     - no
   * - 8, first version
     - 47, 1,144
     - 26.58
     - not run
     - no
   * - 4, fixed
     - 67, 1,288
     - 26.19
     - passed
     - no
   * - 3, fixed
     - 76, 1,309
     - 26.03
     - passed
     - yes

The first version evaluated cells with a negated input inside a product
(MUX2, NAND2B) with the wrong precedence. At groups of four its proof still
passed, but at groups of two it put gates on wrong enables, which the proof
and the workload's length showed. With the fix, groups of three pay best,
so a gate's latch, clock pin and hold buffers cost less than three held
registers save. The same workload estimate of release 1.0's base at the
same stage gave 29.99 mW.

Registers behind a gate, from the workload's activity in the sign-off:

- release 1.1: 1,901 of 4,497 registers behind the RTL's 46 gates,
- base_lp: 3,207 of 4,481 behind 122 gates (46 of the RTL, 76 added).

The largest added groups and the share of cycles that they are gated off
on the workload (base_lp):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - First register
     - Cycles gated off
   * - clock_gate_7
     - 80
     - ``u_reader.win_word[16]``
     - 15.6%
   * - clock_gate_1
     - 70
     - ``u_em.acc_energy[11]``
     - 16.0%
   * - clock_gate_75
     - 39
     - ``u_writer.waddr_q[0]``
     - 82.5%
   * - clock_gate_17
     - 35
     - ``u_sched.u_estq.out_buf_q[0]``
     - 99.9%
   * - clock_gate_9
     - 35
     - ``u_sched.older_q``
     - 100.0%
   * - clock_gate_18, clock_gate_26 and six more
     - 33 each
     - ``u_softmap.beat[0][0]`` and the other rows
     - 89.5%
   * - clock_gate_47 and fifteen more
     - 32 or 33 each
     - ``u_symq.store[0][0]`` and the other rows
     - 100.0%

The symbol queue's storage is never written on this workload, since every
symbol takes the bypass, so its 16 gates stay shut.

Scan
----

The scan step (``flow/scan_gates.tcl``) swaps the flops as before, finds
every clock gate by master and joins its test enable to scan_en: 122 gates
found, 76 joined, none left off scan_en. ``make scan-gates-selftest`` runs
the floorplan again with the joining turned off, and the step stops with
FLW-0943 on the synthesis's tied gates. The chains of the stitched netlist
shift through every gate before detailed placement (``scan_shift.ok``,
eight chains of 668, 541 and 540 flops) and again on both final netlists
in ``make lp-checks``.

Clock trees
-----------

The first build listed the gated nets with the trunk's tap and chan_clk in
one tree call. Listed nets are built apart, so at the clock-tree stage
core_clk skew was 1.393 ns and chan_clk 1.037 ns (SRAM pins from 1.03 ns,
registers behind gates up to 2.42 ns). One tree call from the clock ports,
through the trunk and every gate, gave 0.086 ns. The release flow's own
style, the gated nets first in a call of their own, was not tried, since
the tree builder does not balance separate calls either. The
clock check on the clock-tree database then stops the run above 0.5 ns.
On reduced_lp the tree builder still left 0.44 ns of skew within its 0.4 ns
bound and routing allowance, with the SRAM clock pins early and larger leaf
buffers, and its clock class took 0.45 mW more than base_lp's. The bound of
the low-power revisions is 0.2 ns, which balanced it.

.. list-table::
   :header-rows: 1

   * - Revision, clock
     - Earliest, mean, latest (ns)
     - Release 1.1 (ns)
     - Skew (ns)
   * - base_lp, core_clk
     - 1.312, 1.560, 1.651
     - 1.172, 1.443, 1.519
     - 0.340 (0.347)
   * - base_lp, chan_clk
     - 1.006, 1.194, 1.222
     - 0.668, 0.986, 1.035
     - 0.215 (0.367)
   * - reduced_lp, core_clk
     - 1.286, 1.506, 1.579
     - 1.032, 1.425, 1.490
     - 0.294 (0.458)
   * - reduced_lp, chan_clk
     - 1.018, 1.213, 1.245
     - 0.709, 1.052, 1.108
     - 0.227 (0.399)

Skew at the clock-tree stage was 0.261 and 0.182 ns (base_lp) and 0.250 and
0.203 ns (reduced_lp). Each gate stands beside its registers: the median
distance from a gate to the centre of its registers is 8.5 um (base_lp) and
8.8 um (reduced_lp), the largest 123 um (``power/gate_distance.py``). In
release 1.1 the RTL's gates stood a median of 110 um away.

Power
-----

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - base
     - base_lp
     - reduced_eco1
     - reduced_lp
   * - total
     - 34.57
     - 28.47
     - 34.33
     - 28.38
   * - sequential
     - 15.59
     - 10.56
     - 15.73
     - 10.67
   * - clock
     - 6.57
     - 5.56
     - 6.24
     - 5.28
   * - combinational
     - 8.19
     - 8.13
     - 8.14
     - 8.21
   * - macro
     - 4.22
     - 4.23
     - 4.22
     - 4.22
   * - leakage
     - 0.03
     - 0.03
     - 0.03
     - 0.03

By unit, from the sign-off's per-instance tables (``power/power_table.py``);
cells that synthesis named without a unit are counted apart:

.. list-table::
   :header-rows: 1

   * - Unit (mW)
     - base
     - base_lp
     - reduced_eco1
     - reduced_lp
   * - cells without a unit name
     - 8.35
     - 8.28
     - 8.30
     - 8.36
   * - clock tree buffers
     - 6.49
     - 5.30
     - 6.15
     - 5.02
   * - u_symq
     - 3.06
     - 0.41
     - 3.08
     - 0.43
   * - u_derot
     - 2.55
     - 2.56
     - 2.59
     - 2.58
   * - u_interp
     - 2.42
     - 2.40
     - 2.43
     - 2.40
   * - u_softmap
     - 2.05
     - 0.71
     - 2.05
     - 0.71
   * - u_em
     - 2.01
     - 1.95
     - 2.01
     - 1.95
   * - u_reader
     - 1.95
     - 1.77
     - 2.01
     - 1.84
   * - SRAMs (eight)
     - 4.22
     - 4.23
     - 4.22
     - 4.22
   * - u_sched
     - 0.82
     - 0.41
     - 0.82
     - 0.41
   * - u_writer
     - 0.63
     - 0.24
     - 0.64
     - 0.24
   * - added clock gates
     -
     - 0.19
     -
     - 0.18

What each measure gave:

.. list-table::
   :header-rows: 1

   * - Measure
     - Estimate (mW)
     - Sign-off (mW)
     - Kept
   * - Clock gates in groups of four, one tree call, first version
     - 29.99 to 26.27 (base, base_lp)
     - 34.57 to 28.74 (base_lp), 34.33 to 29.42 (reduced_lp, goal missed)
     - replaced by the next rows
   * - Power recovery of cells above 0.3 ns of setup slack
     - not run, the repair changed no cell
     - not run
     - no
   * - Tree bound 0.2 ns and groups of three, fixed step
     - 26.03 (base_lp)
     - 28.47 (base_lp), 28.38 (reduced_lp)
     - yes

The estimate runs the bench's workload on the clock-tree netlist and reads
it into the router's power report (``make power-estimate``). Its sequential
class reads about a third low against the sign-off (``tools/README.rst``),
so gating savings show there about half as large.

Left for a later RTL change, with their sign-off figures of base_lp:

- The eight SRAMs take 4.23 mW, all of it access power. A correction to
  this record's first text, which said that they stay enabled while idle:
  each sample buffer's read port takes MEN and REN from u_reader's
  sbuf_ren, its write port MEN and WEN from the writer's enable, and each
  soft buffer's MEN from u_softmap's softbuf_men, and the kit's Liberty
  gives a clock pin no energy with MEN low. On the workload the read ports
  are enabled in 21.0% of core_clk cycles, the write ports in 4.4% of
  chan_clk cycles and the soft buffers in 34 to 41% (the sign-off's
  activity of base_lp). Per instance (sign-off, typical corner) the sample
  buffers take 0.234 to 0.236 mW and the soft buffers 0.751 to 0.893 mW.
  What an RTL change could still save is listed in run record speed_grade.
- The LLR beat queue uses one of its eight entries (review row R-13); its
  rows and pointers take 0.36 mW after gating.
- The keep policy holds 72 registers that a synthesis without it drops as
  constant or equal to another (4,449 against 4,377 registers in a trial),
  mostly Farrow state in the interpolator; they take 0.39 mW.

Memory of a sign-off
--------------------

``checks/memory_peak.py`` sums the resident memory of each sign-off run and
every process under it. With two runs side by side at five threads, the
peaks were 13.91 GB (reduced_lp) and 15.87 GB (base_lp), 21 to 22 minutes in,
during the DRC. ``make signoff`` therefore bounds the runs side by side at
16 GB each with 3 GB for the system, two on a 47 GB machine, where release
1.1's procedure ran four at once.

Checks
------

- ``make lp-checks``: the gated netlist's proof and its self-test (a gate
  moved onto another gate's enable ends with exit 2), the scan step's
  self-test, shift simulation on both final netlists, outline, pins and
  supply feed against base_eco1 and reduced_eco1 (``check-same-abstract``),
  reduced_lp utilization, four-state reset on the gated netlist, and the
  pin comparison between the two revisions.
- ``make eco1-reference-equiv``: the ECO revisions' spliced reference proved
  equal to the patched RTL (1,824 of 1,824 compare points, 51 s), with its
  self-test.
- The release 1.1 GDS checksums are in run record release_1_1 and the
  release notes.

Layout
------

.. image:: power_recovery_base_lp.png

.. image:: power_recovery_reduced_lp.png

Outline, macro places, pins and grid are release 1.1's. The pictures show
base_lp and reduced_lp from their final DEF.

What failed on the way
----------------------

- Synthesis's own clock gating (above).
- A tree call with every gated net listed: 1.39 ns of skew at the
  clock-tree stage, since listed nets are built apart.
- The first version of the gate step (wrong precedence), found at groups of
  two, where the proof could not relate the registers and the workload ran
  9.2 times longer in the four-state simulation.
- reduced_lp at 29.42 mW against its 29.2 mW goal in the first recorded run
  (SIGNOFF FAIL on goals), before the tree bound and the fixed step.
- The floorplan check of the first recorded run read base's chain list for
  base_lp and failed on chain lengths; it now reads base_lp's.
- ``-may_skew 0`` for the tree did not change reduced_lp's tree and was
  dropped.
- Hold at the fast corner is +0.063 ns on base_lp, below release 1.1's
  +0.104 ns, with the repair's 0.2 ns margin unchanged.

Release run
-----------

At the time of this record, ``make signoff`` from a clean checkout had not
been run for release 2.0. It was run afterwards at commit 79a7906 (run
record release_2_0): SIGNOFF PASS on all six revisions, the figures of
base_lp and reduced_lp equal to this record's, and the four GDS of releases
1.0 and 1.1 byte for byte release 1.1's.
