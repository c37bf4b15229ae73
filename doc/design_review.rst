tsync design review
===================

The plan was reviewed by reading, against the requirements, for faults in
normal operation, at limits, on errors and on mode changes, and against the
area, timing, clock and power budgets. Each row gives the failing case, its
severity, the change made and the test or run that covers it. Bench runs are
named by their plusargs; the runs themselves are described in the
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The whole pipeline stalled on sym_ready. A decoder that raises
       sym_ready only after it sees sym_valid deadlocks, because sym_valid
       waited for sym_ready.
     - high
     - Free-running pipeline into a 16-entry queue with bypass; reads issued
       against free entries.
     - test=stalls (sym_ready low until sym_valid); bench assertion that
       sym_valid never falls without a transfer
   * - DR-2
     - During a stall the SRAM capture register loads the next word and loses
       the previous one, so the rest of the pass is one symbol late.
     - high
     - Reads never stall once issued.
     - test=stalls, random sym_ready stalls in mid-pass, checked symbol by
       symbol against the model
   * - DR-3
     - Throughput rests on the decoder turnaround D. A burst takes
       3 x (913 + D) cycles, so D above about 111 misses 3,072.
     - medium
     - The interface bounds D at 64 cycles after sym_last, then one beat a
       cycle.
     - test=workload prints FIGURE burst_cycles (goal 3,072);
       test=slow_decoder at D = 128 loses nothing
   * - DR-4
     - chan_rst_n alone reset both halves of the buffer handshake and dropped
       bursts in mid-pass. The decoder kept a pass with no sym_last, granted
       LLRs were thrown away and credits leaked until deadlock.
     - high
     - Buffer ownership belongs to core_rst_n, the chan half through a
       synchronized copy. chan_rst_n alone abandons only the burst being
       filled and the bursts kept through a core reset.
     - test=reset_chan, test=reset_core, test=reset_both, each with an access
       in the first cycle after the reset ends
   * - DR-5
     - A toggle handshake whose halves are reset apart sees a false fill or a
       false release.
     - high
     - As DR-4; the minimum length of core_rst_n covers its copy into the
       chan domain.
     - test=reset_both from a random start state at the minimum lengths, in
       several phases of the handshake
   * - DR-6
     - Bursts and descriptors paired strictly in order never recover from one
       lost burst or descriptor.
     - high
     - Drop the older side by tag order modulo 256 (window 128), give an
       error estimate, pair again.
     - test=errors (lost descriptor, lost burst, extra descriptor, tag wrap
       255 to 0)
   * - DR-7
     - Header hunting on a sync byte alone takes payload for a header, and a
       false configuration packet overwrites the settings.
     - medium
     - 32-bit sync word, header CRC-8, configuration CRC-8; bad packets are
       discarded and counted.
     - test=errors (corrupted header, truncated burst, bad configuration CRC,
       pass counts 0 and 9)
   * - DR-8
     - The Farrow window reads words outside the burst (word -1 and word
       448), which hold another burst's data or X.
     - medium
     - The window substitutes zero outside the burst; the timing is clamped
       to plus or minus 8 samples.
     - test=limits (448 symbols at the largest positive and negative
       offsets); four-state reset simulation
   * - DR-9
     - Scan stitched by location in each revision gives two scan-inserted
       netlists, while the requirements keep one.
     - medium
     - Stitch once on the base revision; the reduced revision starts from
       that netlist.
     - reduced revision sign-off with a frozen netlist against the base's
       scan-inserted netlist
   * - DR-10
     - With scan_out tied low in the RTL, equivalence of the stitched netlist
       fails on scan_out and on every scan flop's next state.
     - medium
     - Prove with scan_en and test_mode at 0 and the scan outputs left out;
       the scan shift simulation covers the chains.
     - equivalence check in CI on the placed netlist
   * - DR-11
     - The SRAM VDD! pins are short Metal4 bands, and the stock strap pitch
       misses them in one of the rows.
     - medium
     - Each macro gets Metal5 straps over its own supply shapes, found by
       query.
     - unconnected-supply check in CI; grid and LVS at sign-off
   * - DR-12
     - The first outline gave 54.5% in the reduced revision, with the reduced
       height rounded apart from the strip.
     - medium
     - Outline derived by formula with a stated core margin. The strip is
       rounded up to whole rows (33 rows, 124.74 um, against one tenth of the
       base die's height, 122.472 um), and the north macros move with the
       edge.
     - floorplan check in CI, which holds the reduced edge within one row
       south of nine tenths of the base height; utilization check on the
       reduced revision
   * - DR-13
     - An estimate has no start marker. A core reset after the hub controller
       took its first word leaves the controller one word out of step for
       every later estimate.
     - high
     - Bit 31 of est_data is 1 in the first word of an estimate alone; the
       receiver restarts its word count there.
     - test=est_resync, whose monitor does not restart at the reset
   * - DR-14
     - An asynchronously asserted chan_rst_n, or chan copy of core_rst_n,
       changes the writer's outputs inside the setup window of registers that
       the other reset leaves running, so a fill toggle can flip with a
       partly cleared sidecar.
     - high
     - Both edges of every reset are synchronized into their domain; the
       minimum lengths include the bridge.
     - test=reset_chan and test=reset_both; recovery and removal checks at
       sign-off
   * - DR-15
     - LLRs still in the decoder after a core reset are taken for the first
       new pass, and every later pass uses the previous pass's LLRs.
     - high
     - The interface requires the decoder to drop every pass and beat that it
       holds with core_rst_n; the minimum reset length covers it.
     - test=llr_reset, with a decoder stand-in that follows that rule
   * - DR-16
     - The reader raises sym_issue a cycle after it decides, and the symbol
       queue counted only symbols already issued, so it could grant its last
       free place twice. Under a long sym_ready stall an eighteenth symbol
       then overwrote the oldest unread entry, and one symbol of a pass was
       wrong. Seen in gate-level simulation from a random seed.
     - high
     - The queue counts the symbol on sym_issue against its free entries.
     - test=stalls at simulator seed 3, which fails on the old queue
   * - R-1
     - Neither layout had a decap cell, so the supply had only the cells'
       own capacitance against the current of the clock drivers, the SRAMs
       and the logic. The flow's settings said decap broke the kit's rule
       M1.b, with no run to show it.
     - medium
     - Decap goes in before detailed routing, around clock drivers of drive
       8 and more, along each SRAM's pin edge and in the densest logic,
       1,000 pF in all.
     - sign-off drc on both revisions (no M1.b marker); decap per region in
       the closure run record
   * - R-2
     - The abstract obstructs every metal layer over the outline, so the
       chip's fill cannot enter the block, and the block's GDS had no fill.
       The kit's density rules had never run on it.
     - high
     - The GDS is filled on every layer that the density rules cover, and
       the sign-off runs them.
     - sign-off drc with density on both revisions; ``make
       check-fill-margin`` for the coupling that the extraction does not see
   * - R-3
     - A late change of the burst detector's correlator would need a new
       placement, because the layout held no spare logic.
     - medium
     - 320 spare cells in 32 clusters, created before the scan stitch in the
       base revision and carried by the netlist into the reduced one.
     - sign-off equiv, rtl, structure and frozen on both revisions; cluster
       list in the integration notes
   * - R-4
     - The static drop was judged with ideal sources on all 32 straps of
       each rail, which no chip gives, and current density was not judged.
     - medium
     - The sign-off feeds each rail at the crossings of a chip TopMetal2 grid
       (10 um straps, 151.2 um per net) with the block's straps, and an own
       check holds every supply segment to the LEF's DC current limits.
     - sign-off ir with power.sources; ``make check-current``
   * - R-5
     - The clock trunk's non-default rule (double width and spacing) is not
       judged by the sign-off, which holds such nets to the LEF's spacing.
     - low
     - An own check on the routed DEF.
     - ``make check-trunk``
   * - R-6
     - The README gave about 15 minutes for ``make ci`` where the run took 4
       to 5, and the integration notes and the README gave different clock
       figures for the same run.
     - low
     - Every figure names the run that made it, and both documents take the
       closure run's figures.
     - README results table, integration notes
   * - R-7
     - CI only checked that NumPy was present, and printed a fixed summary
       line.
     - low
     - CI installs NumPy where it is missing and counts the steps that
       passed.
     - ``bash .ci/run`` on a clean checkout with an empty HOME
   * - R-8
     - The hand-off SDC sourced the sign-off helper by its install path to
       find the mean clock arrival, which an integrator does not have.
     - high
     - The hand-off writes one SDC per corner with every port delay as a
       number, for both modes.
     - ``make handoff-check``, which reads each SDC where the helper is
       missing, and shows the project SDC failing there
   * - R-9
     - The Liberty views and the abstract had been read back but never used
       in a top.
     - medium
     - The views are timed as a black box against flat timing at every
       corner, and the abstract is placed and routed in a trial top.
     - ``make check-views``; ``make trial-top``
   * - R-10
     - The integration notes were written in the first person.
     - low
     - Rewritten impersonally, with the closure work added.
     - integration notes
   * - R-11
     - The kit's full DRC deck, run on the block's GDS outside the sign-off,
       marks metal1_pin_Offgrid inside the four 512x16 SRAM layouts, which a
       chip integrator will see.
     - low
     - Stated in the integration notes with the rule, count and cells; they
       lie in the kit's SRAM layouts, which the block does not change.
     - the kit's off-grid rules on base_eco1's GDS (run record eco1)
   * - R-12
     - The README named a tag v1.0 that the repository does not carry.
     - low
     - Every release and figure is named by its commit.
     - README, release notes
   * - R-13
     - The LLR beat queue pops whenever it holds a beat, so it never holds
       more than one, and a beat sent without a credit is taken, not
       dropped. The interface said that the block drops such a beat when its
       queue is full.
     - low
     - The interface text is corrected. The seven unused entries are listed
       in the plan as a candidate for area recovery; no RTL change now.
     - interface specification, LLRs; plan, Late change 1

Late change 1
-------------

The plan's section on the first late change was reviewed by reading,
against the requirements and the released RTL, netlist and layout, for the
same kinds of fault. The first version of the change, an LLR overrun flag
in estimate word 0, fell at LC-1 and was replaced by the final-pass flag.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC-1
     - The LLR beat queue never holds more than one beat, so an overrun
       flag would always read 0.
     - high
     - The overrun flag was withdrawn; the change is the final-pass flag.
     - none, the change was withdrawn
   * - LC-2
     - The fill lives only in the final GDS. Filling the metal layers alone
       again leaves Activ under 35% and TopMetal2 empty, and the frozen
       check reads the DEF, not the fill.
     - medium
     - The release's fill step runs unchanged on every layer. A layer by
       layer comparison of the release and ECO GDS lists the changed
       masks, and only Metal1 to Metal5 and their vias may differ.
     - DRC with density in both ECO sign-offs; ``make eco1-gds-compare``
       (run records eco1 and Release 1.1 sign-off)
   * - LC-5
     - A NOR2_1 beside the scheduler driving about 1.2 mm to the symbol port
       register reaches about 2.6 ns of rise transition at the slow corner.
     - medium
     - Every net between the scheduler's cluster and the symbol queue is
       driven by a spare BUF_2; each NOR2 drives only the wire to its
       BUF_2 in the same cluster.
     - electrical check of both ECO sign-offs
   * - LC-6
     - The bench compares every symbol with case files of the release
       model, so a flagged symbol fails every run.
     - high
     - make regenerates the case files from the patched model into the ECO
       copy, whose design description names it; the bench keeps its twelve
       runs.
     - bench and gate simulation of both ECO sign-offs
   * - LC-7
     - A specification change only in the patched copy leaves the
       delivered interface at "31 reserved".
     - medium
     - The interface specification is edited in place: reserved in release
       1.0, the final-pass flag from release 1.1, with the early-end case.
     - interface specification, Symbols; release notes 1.1
   * - LC-8
     - Spares found by query in each revision can be different instances,
       so the two ECO netlists differ beyond sizing and buffering.
     - medium
     - The spares are chosen once, on the base revision, and the reduced
       revision wires the instances of its list.
     - ``make eco1-frozen-logic``: reduced_eco1 against base's change on
       the scan-inserted netlist (run records eco1 and Release 1.1 sign-off)
   * - LC-9
     - A spare flop stitched into a chain lengthens it, so the scan check
       fails against the release's chain list.
     - low
     - The change needs no register; sym_data[31]'s register is reused in
       its chain.
     - ``make check-scan`` on both ECO layouts with the release's chains

A decoder that ends a pass early, with llr_last before it has taken the
pass's last symbol, can see bit 31 change on symbols still waiting. The
plan accepts it as a stated case under status 3. The specification lists
it, and test=errors holds a directed case for it.

Power recovery (after release 1.1)
----------------------------------

The plan's section on power recovery was reviewed by reading, against the
requirements, the released RTL, flow, sign-off configuration and run
records, and the kit's Liberty. The review of release 1.1 itself added
R-14 to R-16. Each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A gate adds 0.26 to 0.36 ns to its branch, and branches built in
       separate tree calls are not balanced against each other, so skew
       would reach about 0.7 ns.
     - high
     - One tree call from the clock ports builds through the trunk and
       every gate. The clock check on the clock-tree database stops the
       run above 0.5 ns. The low-power revisions' tree is bounded at
       0.2 ns.
     - check-clock on the clock-tree and final databases of both
       revisions (run record power_recovery)
   * - PR-2
     - Downsizing until setup is 0 leaves paths that fail the fill-margin
       check, and gating checks start short.
     - high
     - No cell is downsized for power: a trial of power recovery above
       0.3 ns of setup slack changed no cell, and was dropped.
     - check-fill-margin on both revisions; the worst clock-gating check in
       run record power_recovery
   * - PR-3
     - Fewer hold buffers would drop the 0.2 ns hold margin that hold into
       the SRAM inputs needs.
     - medium
     - The 0.2 ns margin stays. Hold buffers are counted before and after.
     - sign-off hold at the fast corner in both modes; hold buffer counts in
       run record power_recovery
   * - PR-4
     - Inferred gates get no test pin connection, so the chains break in
       shift.
     - high
     - The scan step joins the test enable of every clock gate, found by
       master, to scan_en and stops on one that stays tied. A shift
       simulation of the stitched netlist runs before detailed placement.
     - ``make scan-gates-selftest`` (the step stops on the synthesis's tied
       gates); check-scan before placement and on both final layouts
   * - PR-5
     - Gates move each domain's insertion, which the chip balances against.
     - medium
     - Each domain's earliest, mean and latest insertion is compared with
       release 1.1's in the integration notes, and the trial top runs with
       the new views.
     - check-clock figures against release 1.1's; check-views and trial-top
   * - PR-6
     - A 20% target was not supported by the held registers' clock power.
     - medium
     - The target is 15% on the sign-off's figure (29.4 mW base_lp,
       29.2 mW reduced_lp), as goals of the sign-off. On the power count
       the saving is 11.5% and 11.1% (run record release_3_0).
     - power goals of both sign-offs; the power record by class and unit
   * - R-14
     - The ECO revisions' equivalence reference was tied to the patched RTL
       only by the rtl check's random compare.
     - medium
     - The spliced reference is proved equal to the patched RTL.
     - ``make eco1-reference-equiv`` (1,824 of 1,824 compare points), and
       its self-test on a copy with an XNOR for an XOR
   * - R-15
     - Four sign-offs side by side ran out of memory on a 47 GB machine.
     - high
     - Each run's peak memory is measured, and ``make signoff`` runs no more
       side by side than the memory holds.
     - build/signoff/memory_REVISION.txt of every sign-off run; the release
       2.0 run from a clean checkout (run record release_2_0: two side by
       side, largest peak 11.59 GB, exit 0)
   * - R-16
     - The release records gave no GDS checksums.
     - low
     - ``make signoff`` writes the sha256 of each final GDS, and the release
       records and notes carry them.
     - run records release_1_1 and release_2_0 (all six revisions);
       release notes
   * - R-17
     - The power record and the notes said that the SRAMs stay enabled
       while idle, though the RTL drives each MEN from its port's access.
     - medium
     - The SRAM power is access power, and the documents say so. The
       accesses were counted at every clock edge, which showed that the
       sign-off books about half of it, because it weights a clock pin's
       energy by the product of MEN, WEN and REN duties that are one net
       here. ``make check-power-count`` stands in for the power goal with
       that count.
     - ``make check-power-count`` on every revision; run record
       speed_grade (SRAM power, and the savings that an RTL change could
       still make)
   * - R-18
     - The release 2.0 run stood where the locked files were not beside the
       checkout, so four sign-offs counted one check less.
     - medium
     - A release run starts from a clean checkout beside the locked files,
       and its record lists each revision's lock check.
     - run record release_3_0
   * - R-19
     - The power goal's workload never fills the symbol queue, so power
       with decoder backpressure is unknown.
     - low
     - The power of the slow_decoder and stalls runs is estimated for
       release 2.0 and the grade, as a figure without a goal.
     - ``make power-estimate POWER_TEST=stalls`` and ``slow_decoder`` on
       base_lp and base_130 (run record speed_grade, integration notes);
       for release 3.1 on the count, ``power-backpressure`` on all four
       revisions (run record power_closure)
   * - R-20
     - The power count's misses and its standing in for the sign-off's
       power item were in no pending row.
     - medium
     - Each miss stands in signoff/pending under the project's key with
       its figure, and the sign-off's power item in a row whose reason
       starts with 'tool:' and names its two errors, until closed.
     - signoff/pending; the treatment of those rows by ``signoff run
       --release``, in run record power_closure
   * - R-21
     - ``make check-power-groups`` tested the sign-off's own power
       computation, which the project does not test.
     - low
     - The target is removed. The finding stays as a sentence with its
       figures in the power record and the 'tool:' row.
     - power/power_count.mk; run record power_closure
   * - R-22
     - The README, the plan and the release notes of release 2.0 gave the
       clock gates' saving as 15%, which is the sign-off's figure.
     - low
     - Each place gives 11.5% (base) and 11.1% (reduced) against release
       1.1 on the power count, naming the count and its run.
     - README, plan, release notes

Speed grade (after release 2.0)
-------------------------------

The plan's section on the 130 MHz speed grade was reviewed by reading,
against the requirements, release 2.0's records, the RTL and the kit's
Liberty. Each row names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - An estimate without the fill leaves the base outline about 0.38 ns
       short on the Horner-to-derotator path, and the reduced outline's SRAM
       read fails once the fill is counted; global route would hide both
       until sign-off.
     - high
     - Every measure, and the decision on an added stage, is judged by
       extracted setup slack with the fill margin taken off, at least 0 in
       both outlines.
     - check-fill-margin on base_130 and reduced_130; the before-and-after
       table per measure in run record speed_grade
   * - SG-2
     - A parameter whose default keeps today's structure is never seen by
       the sign-off's bench, coverage, register comparison or the latency
       check, and the released design file carries 8.333 ns.
     - high
     - The grade has its own design file at 7.692 ns, with a define for
       any stage, and constraints that differ only in the period; every
       project check reads them.
     - ``signoff run signoff/tsync_130.toml --only rtl,equiv,bench``;
       check-latency on the grade and on release 2.0; the release GDS
       checksums
   * - SG-3
     - The failing product is a single 16x16 multiplication, so a register
       before or after it gains nothing, and a carry-save cut of eight
       products costs about 512 scan flops, more than the reduced
       outline's headroom.
     - medium
     - A cut must fall inside the products or split the Horner step, and
       its flops are budgeted against the reduced outline's utilization
       together with upsizing and hold buffers.
     - check-utilization on reduced_130; the stage's flop count in run
       record speed_grade
   * - SG-4
     - An est_* budget taken as 2.84 ns less the insertion delay would pull
       the estimate registers away from their clock gate, though the
       constraints count from the mean register arrival.
     - low
     - Each interface's budget inside the block counts from the mean
       arrival (est_* 2.84 ns, sym_* 4.14 ns, desc_* 3.64 ns, llr_*
       3.24 ns), with no placement rule for it.
     - the sign-off's port slacks on base_130 and reduced_130; the worst
       path of each interface in run record speed_grade

Power closure (after release 3.0)
---------------------------------

The plan's section on release 3.1 was read against the requirements, the
released records, the RTL, the flow settings and the sign-off
configurations. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PC-1
     - A define or patch in the low-power revisions' design file would
       change release 1.1's design file and synthesis, which also feed the
       ECO revisions' equivalence and bench checks and the ECO's cone
       comparison. The checks of base_eco1 and reduced_eco1 would then fail
       against RTL that their metal-only netlists do not have, while their
       GDS still rebuild byte for byte. A copy that the power count does
       not read would book none of the saving.
     - high
     - The change gets its own patch, applied after the final-pass patch,
       with its own design file and synthesis, used by the low-power
       revisions, the grade and the power count. Release 1.1's design file
       and synthesis stay as they are.
     - release 1.1's design file and synthesis equal to those of commit
       bb9345a; equiv and rtl of base_eco1 and reduced_eco1; the power
       count naming the new design for all four revisions
   * - PC-2
     - The RTL change saves about 0.48 mW at 120 MHz, which leaves base_lp
       0.19 mW and reduced_lp 0.08 mW under their goals, inside the count's
       own error (about 0.09 mW from slews, plus output pins not counted).
       reduced_lp's tree is already small, so the tree measure has little
       to give there.
     - high
     - The count's error is bounded first (the mixed output pins counted,
       each pin at its own slew), and a goal is met when counted power plus
       the bound is at or below it. Hold repair by class is a measure with
       a measured yield.
     - ``make check-power-count`` with its bound on all four revisions;
       hold buffers' count and power by class before and after, in run
       record power_closure
   * - PC-3
     - Ordering the trees first and the RTL change last would tune trees
       on a netlist that a new synthesis then replaces; trees moved by 120
       to 180 buffers (about 1.5 mW) between layouts of nearly the same
       netlist, three times the RTL saving.
     - medium
     - The measures are decided together and the trees tuned on the final
       netlists. The goal is judged only by the count after sign-off.
     - the table of tree buffers, leaf fill, skew and counted power per
       layout in run record power_closure
   * - PC-4
     - A tree-stage screen corrected like the count would be biased by
       about 2.2 mW, since the flow's estimate reads a flop clock pin by its
       matching conditional group alone and has no default-group excess to
       take off. It would pass base_lp by 2 mW while the count misses by
       0.29 mW.
     - medium
     - Each revision's screen is calibrated on its release 2.0 or 3.0
       layout, and a measure is judged by its change from that base.
     - calibration offsets per revision in run record power_closure
   * - PC-5
     - The grade's extra tree buffers were put down to the reduced outline,
       but reduced_lp's tree was 36 buffers smaller than base_lp's on the
       same outlines. The excess comes with the grade's inputs (period,
       skew option, gate set, capture placement, early read clocks).
     - low
     - The cause is sought by comparing the tree builder's inputs and logs
       of reduced_lp and reduced_130, and fixed there.
     - cause, fix and buffer counts in run record power_closure
   * - PC-6
     - "About 4,600 sinks" counted both domains. core_clk has 3,837 sinks,
       so a fanout of 8 needs about 480 leaf buffers against about 630
       built (6.1 sinks a leaf); leaf fill was no target.
     - low
     - Sinks are counted per domain, and leaf fill is a target of the tree
       measure.
     - sinks per leaf buffer per domain before and after, in run record
       power_closure

Repairs (after release 3.1)
---------------------------

The plan's section on release 4.0, with the Resets, Floorplan and
interpolator text that it changes, was read against the requirements, the
interface specification and the datapath arithmetic note, and its cases
were worked by hand and by a small script written from the note's formulas.
Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The plan did not say when the fill toggle flips. If it flipped with
       the last word, a burst ending at the first chan_clk edge after
       core_rst_n falls would clear its flag at the next edge and lose its
       toggle to the reset that acts after it.
     - high
     - The toggle flips one edge after the flag is set, and the flag clears
       one edge after the flip, so a flip that the reset wipes leaves the
       flag set (plan, Resets).
     - test=reset_fill, a burst whose last word lands at each chan_clk edge
       from the first after the fall to the third after the rise
   * - RV-2
     - With the fall inside the bridge's setup window at the first edge,
       the reset acts one edge later, and a burst that ends at that edge
       behaves as one that ended before the fall.
     - low
     - The interface gives the boundary at the second edge and says the
       first may go either way.
     - reasoning on the bridge; the simulated bench takes the fall at the
       first edge
   * - RV-3
     - After a long core reset every kept toggle flipped at once, and the
       scheduler takes flips of one cycle by buffer index. With buffers 0
       and 1 held by the core and tag 20 filling buffer 2 at the fall,
       tags 20 to 23 reached the core as 21, 22, 20, 23, so descriptor 20
       and burst 20 were dropped.
     - high
     - The writer keeps the fill order in a four-entry queue on chan_rst_n
       and lets only its head flip, so kept toggles flip oldest first,
       three chan_clk cycles apart.
     - test=reset_fill, four long resets with the kept bursts started in
       buffers 0 to 3 (failed before the fix at tag 231 with status 2)
   * - RV-4
     - A descriptor accepted just before a core reset is emptied from the
       queue, so the burst kept through the reset pairs with a later
       descriptor and is dropped with status 1.
     - medium
     - The interface says a kept burst pairs only with a descriptor
       accepted after the reset.
     - none; the bench sends every kept burst's descriptor after its
       reset, and the verification plan lists the case
   * - RV-5
     - The sidecars load the parser's registers while the ownership reset
       is asserted, also for the buffer being filled, which could give a
       kept burst the wrong discarded count.
     - none
     - No fault: the last word loads the sidecar again from the header's
       registers, which the parser holds for the whole packet.
     - reading of the writer; test=reset_fill compares every estimate word
       of the kept bursts with the model
   * - RV-6
     - "The read sequence is unchanged" is false: the words read follow the
       nearest sample, one word later for a position in the upper half of
       a sample of odd index.
     - low
     - The plan says which words are read.
     - every bench run compares each symbol with the model; the unit chain
       bench at orders 2, 3 and 4
   * - RV-7
     - The Floorplan section still gave the 32-row strip, the 1,103.76 um
       die and a macro move of 0.1H.
     - medium
     - The Floorplan section gives the 33-row outline and its figures.
     - floorplan check and utilization check on the reduced revisions
   * - RV-8
     - At the freeze area the 33-row core gives 54.83%, and about 3,000 hold
       buffers fewer take off at least 21,800 um2, which leaves the reduced
       outline at about 54.0% or under, outside 55% within one point.
     - medium
     - The plan states the utilization from the final layouts, and a miss
       stands in signoff/pending with its cause.
     - make check-utilization on reduced_lp and reduced_130
   * - RV-9
     - "0.1 ns and 0.2 ns at the SRAM inputs and the ports" gave no margin
       to the scan, register and clock-gate classes.
     - low
     - A table gives the margin of each class.
     - sign-off hold at the fast corner and the fill-margin hold check
   * - RV-10
     - An estimate waiting in the estimate queue is cut by a core reset, so
       "dropped unless already estimated" was false for it.
     - low
     - The interface says "unless the last word of its estimate was taken".
     - test=est_resync, test=reset_core

Checked and found sound: the reduced die (2,449.44 x 1,099.98 um,
2,694,335 um2 against the minimum of 2,690,000 um2, its edge 2.27 um south
of nine tenths of the base height), no west or east pin in the strip, four
kept bursts and a fifth held off, a chan reset during or after a core
reset with a burst kept, the release of a kept buffer, the signed mu and
the cubic's origin, the widths of n, P and T at the timing clamp and at the
last symbol, the Lagrange matrices of the three orders, and the largest
values after the derotator (904 and 1,442 at order 2, 1,006 and 1,683 at
order 4).
