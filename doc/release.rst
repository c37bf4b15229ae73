tsync releases
==============

Release 4.0
-----------

Release 4.0 repairs two faults of the RTL and two of the layout, and one
more RTL fault that the design review of the repairs found, in all four
revisions of release 3.1 (run record repairs). Every port keeps its
function and timing budget except as listed.

- A burst whose last payload word is taken during a core reset is kept and
  estimated when the reset ends (interface specification, section
  Resets). Before, it was lost, and its buffer was filled again. Kept
  bursts are handed to the core in the order in which they were filled.
- At FARROW_ORDER 2 the interpolator is evaluated about the nearest
  sample, with mu in [-1/2, 1/2). Before, the timing loop settled up to a
  quarter sample late on a clean burst. The datapath arithmetic note
  gives each order's limit on the settling point (0.0625 sample at order
  2). Estimates of the same bursts therefore differ from release 3.1's.
- The reduced outline keeps clear of the north strip: its die is
  2,449.44 x 1,099.98 um (33 rows removed, 124.74 um), 3.78 um less than
  before, and its north macros and pins move south with the edge. West,
  south and east pins are unchanged.
- Both outlines repair hold by class, so the reduced revisions no longer
  carry about 3,000 hold buffers for their utilization.
- The final-pass flag and the soft-buffer writes are part of the sources.
  The revisions of releases 1.0 and 1.1 are no longer built at this
  release's commit.

Every earlier release (1.0, 1.1, 2.0, 3.0 and 3.1) carries both RTL
faults: a burst that ends during a core reset is lost, and clean bursts
settle late at FARROW_ORDER 2. The reduced revisions of all earlier
releases reach 1.512 um into the north strip.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict (--release, clean checkout)
     - Counted + bound (mW)
     - Setup, after fill margin, hold (ns)
   * - base_lp
     - SIGNOFF PASS, 31 checks passed
     - 28.36 + 0.22, goal 29.4
     - +0.454, +0.335, +0.100
   * - reduced_lp
     - SIGNOFF PASS, 32 checks passed
     - 28.56 + 0.22, goal 29.2
     - +0.770, +0.711, +0.092
   * - base_130
     - SIGNOFF PASS, 31 checks passed
     - 30.91 + 0.25, goal 34.57
     - +0.303, +0.260, +0.050
   * - reduced_130
     - SIGNOFF PASS, 32 checks passed
     - 31.45 + 0.25, goal 34.33
     - +0.305, +0.261, +0.105

Release 4.0 is commit 3e27041. It was judged from a clean checkout by
``make signoff SIGNOFF_ARGS=--release`` (run record release_4_0), which
rebuilt synthesis and the four layouts and gave SIGNOFF PASS with nothing
open on all four, with the figures above to the last printed digit. Every
revision check, ``make lp-checks`` and ``make grade-checks`` passed, and
the target ended with exit 0 after 107.2 minutes. Symbol latency stays 11
cycles and the workload 2,940 cycles per burst. Utilization of the
reduced outline is 54.04% (reduced_lp) and 54.16% (reduced_130). The
sha256 checksums of the final GDS, from that release build:

.. list-table::
   :header-rows: 1

   * - Revision
     - sha256 of final.gds
   * - base_lp
     - f459564c5b771dd74a8f096825dc12caa2d106a3884f1c1fe2d2e980ef70ebf8
   * - reduced_lp
     - 4def8ce7d702fe1c31565a6135107f098452744df77ef30fd49d3e417d288454
   * - base_130
     - 786e9decb6e10b67e03aadb2b524944414dce78527842c1006d7d72123aa6938
   * - reduced_130
     - 586641fe3e10a97a3708f3925c1f9fe154292a6a84c6db879b8b944ad9673c65

Releases 1.0, 1.1 and 3.1 build from commit c345d10, and releases 2.0 and
3.0 from commit bb9345a.

Release 3.1
-----------

Release 3.1 brings the low-power revisions and the speed grade within
their power goals on the project's power count (``make
check-power-count``), with release 1.1's function at the ports and the
same outlines, pins, supply pins, supply feed and grid as release 3.0.
Three measures, decided together and laid out on the final netlists (run
record power_closure):

- The soft buffers are not written in a burst's final pass, which no pass
  reads, and a soft buffer's REN is raised only with its MEN. This is a
  second patch on the patched copy (``eco/soft_writes.patch``) with its
  own design files and syntheses at both periods; release 1.1's design
  file and synthesis are unchanged, and the ECO revisions keep them.
  Every port behaves as in release 1.1.
- The grade's clock tree is built balanced, and the sample buffers' read
  clocks are then moved up their branches (``read_clocks_early``), in
  place of the tree option that built 117 to 288 extra cells.
- Hold is repaired by class in the base outline: 0.1 ns, with 0.2 ns at
  the SRAM inputs and the ports. The reduced outline keeps 0.2 ns
  everywhere, to stay at 55% utilization, and reduced_lp's tree takes a
  slew aim of 0.1 ns.

The count now also corrects the output pins that carry both conditional
and default power groups, reads every pin at its own slew and load from
the sign-off's typical parasitics, and judges counted power plus its
error bound against the goal.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Counted + bound (mW)
     - Setup, after fill margin, hold (ns)
   * - base_lp
     - SIGNOFF PASS, 31 checks
     - 28.56 + 0.23, goal 29.4
     - +0.437, +0.212, +0.105
   * - reduced_lp
     - SIGNOFF PASS, 32 checks
     - 28.87 + 0.23, goal 29.2
     - +0.617, +0.584, +0.100
   * - base_130
     - SIGNOFF PASS, 31 checks
     - 30.93 + 0.26, goal 34.57
     - +0.280, +0.101, +0.080
   * - reduced_130
     - SIGNOFF PASS, 32 checks
     - 30.98 + 0.26, goal 34.33
     - +0.327, +0.205, +0.090

The sign-off's own power figures are 26.00, 26.31, 28.10 and 28.14 mW;
its power item stands in signoff/pending under a row that starts with
'tool:', and the count stands in for it (integration notes). The
figures were recorded with ``--record`` in the working build (run record
power_closure) and repeated without it there (31, 32, 31 and 32 checks,
record compared).

Release 3.1 is commit c345d10. It was judged from a clean checkout of that
commit beside the locked files, with an empty build folder, by ``make
signoff SIGNOFF_ARGS=--release`` (run record Release 3.1 sign-off), which
rebuilt all eight revisions: every one gave SIGNOFF PASS with nothing
open and with the lock check among its passed checks (base_lp 31 checks,
reduced_lp 32, base_130 31, reduced_130 32), the four changed revisions
gave the figures above to the last printed digit and passed the power
count, and every project check and the ECO's, the low-power revisions'
and the grade's own checks passed. The target ended with exit 0 after
182.4 minutes, two sign-offs side by side (peak 12.91 GB each at most).
This was the four revisions' ``--release`` run. The GDS of all eight equal the
working build's byte for byte, and the first four equal release 1.1's, so
releases 1.0 and 1.1 still build at this commit. Releases 2.0 and 3.0
build from commit bb9345a. The sha256 checksums of the final GDS of the
changed revisions, from that release build:

.. list-table::
   :header-rows: 1

   * - Revision
     - sha256 of final.gds
   * - base_lp
     - 3cd58588028a819242b706ef9dbbc6ee698f47b837d9ffbe1360f2172452a97e
   * - reduced_lp
     - 18efc871e7a8bf28ffb15bb51dff24d0df2edc7727af9dde981b1cf752b72d37
   * - base_130
     - b3d0947b272387360d287f4e3b57ea3422c4e9c55c61c3ab9e7b0c984525a470
   * - reduced_130
     - b1aa5d6c939a225bd8ad70519318d1a2a31c5f7a666ed1e39ca1fe4b5a3b5ffe

base, reduced, base_eco1 and reduced_eco1 are those listed under release
2.0. Recounted with this release's count, the release 2.0 and 3.0 layouts
take 29.48 (base_lp), 29.39 (reduced_lp), 32.55 (base_130) and 34.35 mW
(reduced_130), so release 2.0 misses both goals and release 3.0 misses
reduced_130's.

Deliverables added in release 3.1:

- ``eco/soft_writes.patch`` and the low-power copy's targets (``make
  lowpower-source lowpower-synth``),
- ``flow/read_clocks.tcl`` (``read_clocks_early``), the hold classes in
  ``flow/cts_repair.tcl``, ``flow/tree_report.tcl`` and ``.mk``,
- ``power/pin_slews.tcl``, ``power/hold_classes.tcl``, ``.mk`` and
  ``power/hold_table.py``, and the count's bound in
  ``power/power_count.py``,
- ``views/`` of the four changed revisions.

Known limits of release 3.1, beside those of release 3.0:

- reduced_lp's margin on the count is +0.10 mW (28.87 + 0.23 against
  29.2). base_lp has +0.60, base_130 +3.38 and reduced_130 +3.09 mW.
- The count's bound (0.23 and 0.26 mW) is nearly all for the sign-off's
  pin duties taken as independent; it is our own derivation (run record
  power_closure).
- The grade's core_clk skew is 0.41 ns (base_130) and 0.43 ns
  (reduced_130) against the limit of 0.6 ns, since the read clocks sit a
  tree level apart. base_130's hold after the fill margin is +0.101 ns.
- The port budgets of the hand-off constraints moved against releases
  2.0 and 3.0 with the clock arrivals, by up to 0.017 (base_lp), 0.061
  (reduced_lp), 0.222 (base_130) and 0.090 ns (reduced_130) at the slow
  corner (``views/``): the chip must take the new views.
- Power with decoder backpressure is our own estimate on the count
  (``power/backpressure.mk``, added after this commit): 17.24 to
  18.78 mW with sym_ready dropped at random, 0.76 uJ a burst on the
  workload and 1.12 uJ with stalls (integration notes).

Release 3.0
-----------

Release 3.0 is a speed grade of release 2.0: core_clk at 130 MHz (7.692 ns)
at the slow corner with 5% OCV and the same uncertainties, as the
revisions ``base_130`` and ``reduced_130``. Function, clock gates, outline,
pins, supply pins, supply feed and grid are release 2.0's, so the chip
takes the faster block with the same abstract. A burst takes at most
3,072 cycles, about 42,300 bursts/s per estimator.

Two measures reached the clock. The patched RTL is synthesized against
``constraints/tsync_130.sdc``, which differs from ``constraints/tsync.sdc``
in the period alone, followed by release 2.0's clock-gate step (73 gates on
1,210 registers, proved equal to the patched RTL). In the layout, the
registers that capture each sample buffer's read data are placed at the
buffer's read pins, and the read clocks arrive about 0.25 ns early. The
added register stage of the plan was not needed, so the symbol latency
stays 11 cycles.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Power (mW)
     - Setup, after fill margin, hold (ns)
   * - base_130
     - SIGNOFF PASS, 30 checks (recorded)
     - 31.58, goal 34.57
     - +0.297, +0.161, +0.097
   * - reduced_130
     - SIGNOFF PASS, 31 checks (recorded)
     - 33.39, goal 34.33
     - +0.336, +0.174, +0.116

The figures are those of run record speed_grade, made in the working build
at commit 7b205ce. Clock latency moved against release 2.0 (integration
notes, Speed grade at 130 MHz): the chip must take the new views and
balance its root again.

The plain runs of both passed in the same build (31 and 32 checks, record
compared). Release 3.0 is commit bb9345a. It was judged from a clean
checkout of that commit beside the locked files, with an empty build
folder, by ``make signoff SIGNOFF_ARGS=--release`` (run record Release 3.0
sign-off), which rebuilt all eight revisions: every one gave SIGNOFF PASS
with nothing open and with the lock check among its passed checks
(base_130 31 checks, reduced_130 32), base_130 and reduced_130 gave the
figures above to the last printed digit, and the other six gave release
2.0's figures and GDS byte for byte, so releases 1.0, 1.1 and 2.0 still
build at this commit. Every project check and the ECO's, the low-power
revisions' and the grade's own checks passed, and the target ended with
exit 0 after 220.6 minutes, two sign-offs side by side (peak 11.95 GB
each at most). The sha256 checksums of the final GDS, from that release
build:

.. list-table::
   :header-rows: 1

   * - Revision
     - sha256 of final.gds
   * - base_130
     - 305baccc1de0910eaf475c27d5b5a61fa6220b90288e404cb417924b3abbb7e2
   * - reduced_130
     - 8b3e7e6d6e27e528cc8efc322d157077d6201b2e9b787e7a60e56a8af9029f72

The other six are those listed under release 2.0. The power count (``make
check-power-count``), added after this commit, was run on that build's
sign-off folders and fails on reduced_130 (see below).

Deliverables added in release 3.0:

- ``constraints/grade_sdc.py`` and the constraints it writes,
  ``constraints/tsync_130.sdc``,
- ``grade/`` (the grade's make include and the path class report),
  ``flow/capture_place.tcl`` and ``flow/read_clocks.tcl``,
- ``signoff/tsync_130.toml`` with ``base_130.toml``, ``reduced_130.toml``
  and their supply points,
- ``power/sram_states.sv``, ``power/power_count.py`` and
  ``power/power_count.mk`` (``make check-power-count``),
- ``views/base_130/``, ``views/reduced_130/``.

Known limits of release 3.0, beside those of release 2.0:

- The sign-off's power figure understates the SRAMs (their enables are
  one net, which it takes as independent) and overstates the flops (it
  adds each pin's default power group at full weight). ``make
  check-power-count`` corrects both: base_130 takes 32.77 mW (goal
  34.57), reduced_130 34.58 mW (goal 34.33, 0.25 mW over), base_lp 29.69
  and reduced_lp 29.60 mW (goals 29.4 and 29.2). The check fails on the
  three that are over, and these misses stand open. Counted the same way,
  release 1.1 takes 33.54 and 33.30 mW.
- reduced_130's core_clk tree has 135 more buffers than base_130's (1,022
  against 887) and takes about 1.5 mW more. The tree builder balanced it
  one level deeper (path depth 9 to 12 against 7 to 11).
- Hold at the fast corner is +0.097 ns in base_130, and setup after the
  fill margin +0.161 ns.
- Power with decoder backpressure is our own estimate, not a sign-off
  figure: 20.76 and 22.44 mW with sym_ready dropped at random (integration
  notes).

Release 2.0
-----------

Release 2.0 delivers both outlines with release 1.1's function at lower
power, as the revisions ``base_lp`` and ``reduced_lp``. The sign-off's power
figure reads 15% less than release 1.1's. The project's power count, run on
the release 3.0 sign-off of the same layouts, reads 11.5% (base) and 11.1%
(reduced) less, and 29.69 and 29.60 mW against the goals of 29.4 and
29.2 mW, so both miss their goals on the count (run record release_3_0). They have the outline,
pins, supply pins, supply feed, macro places and power grid of base_eco1 and
reduced_eco1. Synthesis of the patched RTL is followed by a step that puts
a clock gate (sg13g2_slgcp_1) in front of every group of three or more
registers that hold through a shared enable, 76 gates on 1,309 registers,
proved equal to the patched RTL. The scan step joins every gate's test
enable to scan_en, base_lp stitches eight new chains, and reduced_lp is
held to base_lp's scan-inserted netlist. The clock trees are built in one
call through every gate and are bounded at 0.2 ns of skew.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Power (mW)
     - Setup, hold (ns)
   * - base_lp
     - SIGNOFF PASS, 30 checks (recorded)
     - 28.47, goal 29.4
     - +0.496, +0.063
   * - reduced_lp
     - SIGNOFF PASS, 31 checks (recorded)
     - 28.38, goal 29.2
     - +0.811, +0.098

The figures are those of run record power_recovery, made in the working
build at commit eb7503c. Clock latency moved (integration notes, Low-power
revisions): the chip must take the new views and balance its root against
the new mean insertion.

In the same build both passed a run without ``--record`` and then
``--release`` (SIGNOFF PASS, 31 and 32 checks, nothing open).

Release 2.0 is commit 79a7906. It was judged from a clean checkout of that
commit with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--release`` (run record Release 2.0 sign-off), which rebuilt
all six revisions: base_lp and reduced_lp gave SIGNOFF PASS with nothing
open (31 and 32 checks) and the figures above to the last printed digit;
base, reduced, base_eco1 and reduced_eco1 gave SIGNOFF PASS with nothing
open and release 1.1's GDS byte for byte, so releases 1.0 and 1.1 still
build at this commit. Every project check, the ECO's and the low-power
revisions' own checks passed, and the target ended with exit 0 after 149.5
minutes, running two sign-offs side by side (peak 11.59 GB each at most).
In that run the lock check was not applicable on the first four revisions,
because the checkout stood where the locked files were not beside it; it
passed on each of them alone afterwards, and each passed a full
``--release`` run again in the same build. The sha256 checksums of the
final GDS, from that release build:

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
   * - base_lp
     - 724310739f02940218570504730e452cd73ca7c316309774f9e6f05323445757
   * - reduced_lp
     - 7f8762f643368fdbc49f5fc7271d4f568eb14ab204073560efd2bb4c73bb2234

Deliverables added in release 2.0:

- ``flow/clock_gates.py`` (the clock-gate step on the synthesized netlist)
  and ``flow/scan_gates.tcl`` (test enables of every clock gate to
  scan_en),
- ``power/`` (the low-power revisions' make include, the gating report
  and the power tables), ``checks/same_abstract.py`` and
  ``checks/memory_peak.py``,
- ``signoff/tsync_lp.toml`` with ``base_lp.toml``, ``reduced_lp.toml`` and
  the supply points of each low-power revision,
- ``views/base_lp/``, ``views/reduced_lp/``.

Known limits of release 2.0, beside those of release 1.1:

- The clock gates are put in by a step on the synthesized netlist, not by
  the synthesis itself, whose own gating took 33 of 389 candidate bits. The
  step's netlist is proved equal to the patched RTL.
- base_lp's hold slack at the fast corner is +0.063 ns, below release 1.1's
  +0.104 ns for base.
- The views of release 1.1 do not fit the low-power revisions: clock
  latency moved by +0.08 to +0.21 ns (integration notes).
- The RTL-level savings listed in run record power_recovery (SRAM
  accesses, the LLR beat queue's unused entries, constant registers) are
  left for a later RTL change. The SRAMs are enabled only when accessed;
  an earlier text of these notes said that they stay enabled while idle.

Release 1.1
-----------

Release 1.1 adds the final-pass flag, symbol word bit 31 (interface
specification, Symbols), as a metal-only change of both revisions of
release 1.0. It delivers four revisions: ``base`` and ``reduced`` as in
release 1.0, which make still builds byte for byte from rtl/, flow/ and
constraints/, and ``base_eco1`` and ``reduced_eco1``, made from their
routed databases by ``eco/``. The ECO revisions keep every cell in place
and rewire five spare cells on Metal1 to Metal5. The masks to be made again
are Metal2, Metal3, Metal4, Metal5 and Via1 to Via4.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, hold (ns)
     - Nets rerouted
   * - base_eco1
     - SIGNOFF PASS, 31 checks (recorded)
     - +0.476, +0.104
     - 16 of a bound of 32
   * - reduced_eco1
     - SIGNOFF PASS, 31 checks (recorded), frozen logic against base's
       change on the scan netlist
     - +0.752, +0.082
     - 17 of a bound of 32

The figures are those of the run record eco1, made in the working build
from commit 4bc3b95 and the reference fix that followed it, with the
release revisions of release 1.0 rebuilt byte for byte. Release 1.0's
revisions keep their release 1.0 sign-off (commit 9d46516).

After recording, both ECO revisions passed ``signoff run ... --release``
in the same build (SIGNOFF PASS, 32 checks each, record check included).

Release 1.1 is commit e704961. It was judged from a clean checkout of that
commit with an empty build folder, by ``make signoff
SIGNOFF_ARGS=--release`` (run record Release 1.1 sign-off): base, reduced,
base_eco1 and reduced_eco1 gave SIGNOFF PASS with nothing open (31, 32, 32
and 32 checks), every project check and the ECO's own checks passed, and
the target ended with exit 0 after 71.5 minutes. The four final GDS are
byte for byte those of run record eco1, and every sign-off figure equals
that record's. Their sha256 checksums, from that release build:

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

Deliverables added in release 1.1:

- ``eco/``: the RTL, model, bench and unit bench patch, the change script,
  the GDS comparison and the run's make include,
- ``signoff/tsync_eco1.toml`` with ``base_eco1.toml``, ``reduced_eco1.toml``,
  ``reduced_eco1_netlist.toml`` and the supply points of each ECO revision,
- ``views/base_eco1/``, ``views/reduced_eco1/``.

Known limits of release 1.1, beside those of release 1.0:

- A decoder that ends a pass with llr_last before it has taken the pass's
  last symbol sees bit 31 of the waiting symbols undefined (interface
  specification, Symbols).
- The equivalence reference of the ECO revisions is the release synthesis
  with the changed register's cone from the patched RTL's synthesis, since
  the sign-off could not decide the EM multipliers against the full
  resynthesis. The rtl check against the patched RTL covers the whole
  design, with 473 multiplier compare points on random runs, as in release
  1.0.
- Sixteen registers of the symbol queue's bit 31 stay in the netlist,
  loaded with 0, and drive only the old input cone of the port register.
- No drawn mutant falls in the flag's logic. The flag rests on the bench's
  bit-by-bit compare, a unit self-test that swaps the slots' flags, and a
  run of the release RTL against the new cases, which fails every run.

Release 1.0
-----------

Release 1.0 delivers the block in both outline revisions, ``base`` and
``reduced``, from the frozen RTL at FARROW_ORDER 2. The two revisions carry
the same scan-inserted netlist up to sizing and buffering, with 320 spare
cells for a metal-only change, 1,000 pF of decap, and metal and front-end
fill on every layer of the kit's density rules.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Revision
     - Die (um)
     - Verdict
     - Setup, hold (ns)
     - Static drop VDD, VSS
   * - base
     - 2,449.44 x 1,224.72
     - SIGNOFF PASS, 30 checks
     - +0.476, +0.104
     - 0.070%, 0.057%
   * - reduced
     - 2,449.44 x 1,103.76
     - SIGNOFF PASS, 31 checks (frozen logic included)
     - +0.752, +0.082
     - 0.089%, 0.068%

The figures are those of the closure sign-off at commit f9065e9 (run
record Sign-off of both revisions at closure), which built both revisions
from an empty build folder and recorded ``runs/signoff.csv``. Setup is
core_clk at the slow corner with OCV and uncertainty, hold the worst
corner, the drop at the typical corner fed from the chip grid. The release
itself is judged from a clean checkout of the release commit with an empty
build folder, by ``make signoff SIGNOFF_ARGS=--release``, which also writes
the hand-off views of both revisions. Its record is Release 1.0 sign-off:
both revisions passed, with the same GDS and figures as the closure run.

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - RTL, testbench, reference model, case files
     - ``rtl/``, ``tb/``, ``model/``, ``tests/``
   * - Constraints by mode
     - ``constraints/tsync.sdc`` (func and shift)
   * - Synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, decap, spare-cell and fill scripts
     - ``tools/``, ``flow/``
   * - Sign-off configuration and limits
     - ``signoff/``
   * - Abstract, timing views at three corners, hand-off SDCs, pin list
     - ``views/base/``, ``views/reduced/`` (committed), and
       ``build/REVISION/handoff/`` after ``make handoff``
   * - Routed databases, GDS, netlist, SPEF
     - ``build/REVISION/results/`` and ``build/REVISION/handoff/``, rebuilt
       by ``make signoff`` and ``make handoff``
   * - Pin order files
     - ``views/REVISION/tsync_pins.txt``
   * - Macro moves that the north strip forced
     - implementation plan, section Floorplan
   * - Integration notes
     - ``doc/integration.rst``

Known limits and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The static drop uses ideal sources at the chip grid's crossings. The
  chip's TopMetal2, TopVia2 and package resistance come on top, within the
  1.8% per rail that the integration notes leave to the chip.
- The extraction does not see the metal fill. ``make check-fill-margin``
  bounds its coupling with an extraction in which the fill is grounded and
  raises each net by its own growth: setup stays at +0.319 ns (base) and
  +0.597 ns (reduced). No extraction with floating fill was run.
- The chip's TopMetal2 straps must run in the channels that the block's
  TopMetal2 fill leaves open (integration notes, section Chip supply feed
  and current density).
- The clock trunk's wires are not checked for current density, because the
  technology LEF gives no AC limits.
- Timing, power and the drop through the SRAMs rest on the kit's Liberty
  views of the SRAMs and are estimates as good as those.
- No metal-only change has been made with the spare cells, and no chip
  has placed the abstract beyond the trial top.
- Five mutants survive, each argued equivalent in the verification plan,
  section Weaknesses.
