tsync verification
==================

The block is verified at the top level by one self-checking testbench,
``tsync_tb`` in tb/tsync_tb.sv. It was written from the interface
specification and the reference model note, without reading the RTL below the
top's port list. The bench drives the case files that the reference model
writes to tests/cases/, and checks every symbol of every pass and every
estimate word against them. The design stands once, as ``dut``, with its
parameters at their defaults and scan_in held at 0. scan_en and test_mode are
0 except at the start of test=limits.

The bench, the model and the case files are those of the delivered design,
with the final-pass flag of symbol bit 31 and the soft buffers left
unwritten in a burst's final pass. Every revision's sign-off runs this
bench, the grade's at its own core_clk period.

Each run is one plusargs entry. The sign-off command builds the bench in
Verilator and adds ``+period_ns`` with the core_clk period, which the bench
uses for core_clk. The case folders are read from tests/cases unless
``+cases=DIR`` names another root, and the bench prints the folder it read.
chan_clk always runs at 10.416 ns, started 3.137 ns after core_clk so that
the two clocks drift through every phase.

Bench
-----

The bench is made of drivers, a decoder stand-in and monitors.

- The sample stream driver sends the words of stream.hex in order on chan_clk,
  with smp_valid gaps where the run asks for them.
- The descriptor driver sends desc.hex in order. By default a descriptor goes
  once the stream has reached its burst, and in test=stalls it goes as soon as
  the queue takes it, so the queue fills.
- The decoder stand-in (tb/tsync_tb_decoder.sv) takes every symbol, computes
  one LLR beat from it as the reference model note defines, and returns each
  pass in order. The first beat of a pass leaves D core_clk cycles after that
  pass's sym_last was taken, later beats one per cycle while it holds a
  credit. Its credit count, its passes and its beats are cleared at the
  falling edge of core_rst_n.
- For a record whose case files give the transmitted bits (llr.hex), the
  stand-in returns them in every pass at full confidence (LLR +100 or -100)
  in place of its own beats. The bench looks up the beat of the symbol on
  offer at the falling edge of core_clk.
- Where the case files list a decoder fault for a pass, the stand-in ends
  that pass early with llr_last on beat m and sends no more of it, or sends m
  extra beats after the pass's last one and moves llr_last to the final
  extra beat.
- In test=errors an early end is sent while the rest of its pass waits. The
  stand-in stops taking symbols after symbol m, returns beats 1 to m, waits
  400 cycles after the llr_last, and then takes the rest of the pass, one
  symbol every 16 cycles, without returning beats for them.
- In test=stalls sym_ready is held low for 2,500 cycles at symbol 200 of the
  final pass of every fourth burst, so that a symbol with bit 31 set waits
  while the other slot moves on.
- In test=stalls the stand-in sees each credit pulse 12 cycles late, as a
  decoder behind a long credit path would. Until est_ready is first held
  low it also holds back until it counts all eight credits, then sends back
  to back. Its count therefore runs out in mid-pass, and beats arrive in
  groups of eight.
- The estimate port takes words with est_ready high, except where a run holds
  it low.
- In test=limits a descriptor is held back while one burst alone is in the
  block, until the only pass still out is 18 to 20 LLR beats from its end and
  another pass of its burst follows. The new burst's load then ends as that
  pass's LLRs are written, so both slots ask for a pass in the same cycle. A
  descriptor that finds no such moment goes when the block is idle or after
  2,000 cycles. The beat count rests on the load and LLR latencies of the
  RTL, which a count on the scheduler's candidates measured once. Should
  they change, the run still checks every symbol and estimate but may no
  longer reach the case.

Every bench input changes 1 ns after the clock edge. Registers behind a clock
gate therefore see the old value at the edge, as they would in silicon.

A domain is judged only after its reset has been low for three of its clock
edges. Gate-level runs start from a random state, and no output is judged
before the reset has acted.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 45 30

   * - Check
     - Interface section
   * - Every symbol equals the model's word, with bit 26 (slot) masked.
       sym_last is high on the last symbol of a pass alone. Bit 31 (final
       pass) is compared like every other bit.
     - Symbols
   * - When llr_last comes while the pass is still open at the symbol port,
       the pass counts as ended there. Bit 31 of its symbols taken after that
       edge is not judged, in the compare against the model and in the hold
       check below, because the slot may move on under them. Every other bit
       is judged.
     - Symbols, LLRs
   * - A pass starts with bit 30 set, carries one slot and one pass number
       throughout, and the passes of a slot count up from 1 without a gap.
     - Symbols
   * - First passes leave in pairing order, one burst per slot at a time.
     - Pairing
   * - sym_valid never falls without a transfer, and sym_data and sym_last
       hold while sym_valid is high and sym_ready low (DR-1).
     - Symbols
   * - No LLR beat is sent without a credit, the decoder never holds more
       than eight credits, and it holds exactly eight when the run ends.
       The credits are counted from the ports, apart from the stand-in.
     - LLRs
   * - The stand-in applied every decoder fault that the case files list.
       The estimate of each such burst must carry status 3.
     - LLRs, Estimates
   * - Every estimate matches, by tag and occurrence, the model's form for its
       record. Every expected estimate arrives, and no other.
     - Estimates, Pairing
   * - An estimate is cut short only by a core reset, and the next estimate
       is found by its first-word bit. The word count is never restarted at
       the reset.
     - Estimates
   * - A burst is estimated only after all of its passes have left.
     - Pairing
   * - The final timing of a clean burst started at its true timing lies
       within TIMING_TRUTH_BOUND (64, that is 0.0625 sample) of the
       descriptor's timing. The bound is the limit that the datapath
       arithmetic note gives in section Timing accuracy.
     - Estimates
   * - Every record that a placed or long core reset would remove, other
       than at a held mark, has been estimated before that reset falls.
       Such a record is a burst kept through the previous core reset, or its
       descriptor.
     - Resets
   * - desc_ready, llr_credit, sym_valid and est_valid are low from the third
       core_clk edge after core_rst_n falls until the second edge after it
       rises. smp_ready behaves the same way for chan_rst_n on chan_clk.
     - Resets
   * - Handshake outputs are never unknown after reset.
     - Ports
   * - With test_mode and scan_en at 1 and both clocks stopped, desc_ready
       falls and rises with core_rst_n and smp_ready with chan_rst_n at once,
       and llr_credit, sym_valid and est_valid stay low.
     - Ports, Resets
   * - A watchdog ends the run when no transfer has been seen for 40,000
       core_clk cycles, and the run stops at 4 ms of simulated time.
     -

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 20

   * - Run
     - Cases
     - What it drives
     - Covers
   * - test=workload
     - workload
     - 448-symbol bursts with six passes, QPSK and 16QAM carriers set by
       configuration packets, D = 64. Prints ``FIGURE burst_cycles N``, the
       mean core_clk cycles between estimates after the first four. The run
       also gives the activity for power.
     - DR-3, throughput goal of 3,072
   * - test=slow_decoder
     - workload
     - The same traffic at D = 128. Throughput is printed, and every symbol
       and estimate must still match.
     - DR-3
   * - test=reset_chan
     - reset_chan
     - chan_rst_n alone at its minimum length, at every reset mark: while a
       burst is being filled, in mid-pass, 0 to 3 chan_clk edges after the
       last word of a burst (fill handshake) and 0 to 4 core_clk edges after
       an estimate's last word (release handshake). The next sync word is offered in the
       first cycle in which smp_ready is high again.
     - DR-4, DR-5, DR-14
   * - test=reset_core
     - reset_core
     - core_rst_n alone at its minimum length in mid-pass, in each phase of
       the fill handshake and after an estimate's last word. The mid-pass
       reset falls inside a final pass. The next descriptor and est_ready are
       offered in the first cycle after the reset ends.
     - DR-4, DR-5
   * - test=reset_both
     - reset_both
     - Both resets together at their minimum lengths, first from the start
       state with no earlier reset, then at later marks in different phases
       of both clocks. The traffic after each reset must match exactly.
     - DR-5, DR-14
   * - test=stalls
     - workload
     - sym_ready raised only after sym_valid for the first third of the
       estimates, then random stalls of 35%. est_ready is random, and after
       the first third of the estimates it is held low until no symbol has
       left for 3,000 cycles, which must happen within 35,000. Descriptors
       are sent ahead until the queue is full, with 10% gaps on smp_valid.
       Until the hold, the stand-in hoards its late credits and runs out of
       them in mid-pass. Four stalls of 2,500 cycles hold a final-pass
       symbol at the port. The run fails if it saw no wait on sym_ready,
       est_ready, desc_ready or an LLR credit, or fewer than two long stalls
       with the symbol waiting throughout.
     - DR-1, DR-2, LLRs
   * - test=stalls, simulator seed 3
     - workload
     - The same run with another draw of the random stalls. This draw pushes
       a symbol into a full symbol queue when the reader issues twice
       against the last free place, which seed 1 never does; it failed on
       one symbol of a pass until the queue counted the symbol being issued.
     - DR-1, DR-2
   * - test=errors
     - errors
     - Corrupted header, truncated burst, configuration packets with a bad
       check word and with pass counts 0 and 9, sync words in place of a
       configuration packet's global word, carrier word and check word, a
       lost descriptor, a lost burst, an extra descriptor and the tag wrap
       from 255 to 0. A burst on carrier 15 follows packets for other
       carriers. Five passes have decoder faults: an early llr_last in a
       first pass, five extra beats in a final pass, an early llr_last on a
       burst whose descriptor length differs (status 3 over 4), and early
       llr_last beats in a final pass and in the pass before a final one.
       The early ends come while the rest of the pass waits. smp_valid has
       15% gaps. The run fails unless every early end came while symbols of
       its pass still waited, or when it saw no dropped burst, no dropped
       descriptor or no estimate with status 3.
     - DR-6, DR-7, LLRs
   * - test=limits
     - limits
     - Starts in test mode with both clocks stopped and pulses both resets
       together, then each alone, checking the ports after each edge. It
       enters functional mode inside both resets, which then last their
       minimum length with the clocks running. Pass counts 1 and 8,
       32-symbol bursts, 448-symbol bursts at the largest positive and
       negative coarse timing and at extreme rate settings. One 448-symbol
       pass gets 70 extra beats, so the mapper's beat index stops at its top,
       and another ends on its first beat. Four bursts of full-scale samples
       of alternating sign drive y' after the derotator to its largest
       values. Descriptors are timed against the LLRs of the other slot.
       The pass count changes from 1 to 8 and from 8 to 3 between bursts,
       and passes of both slots interleave with different pass counts. The
       run fails when it made fewer than eight test-mode checks, timed fewer
       than six descriptors, saw no pass count change or no such
       interleaving, or judged no flagged symbol at a pass count of 1 or 8.
       The run ends with two clean 16QAM bursts of 448 symbols (raised
       cosine of roll-off 0.35, no noise, no sample at the 8-bit limits) at
       true timings of 0.75 and 0.875 sample, eight passes at the reset gains
       (timing 4, phase 1), each descriptor giving exactly the true timing
       and phase, and the stand-in returning the transmitted bits. Their
       final timing is held to the truth bound.
     - DR-8, LLRs, Ports, Symbols, timing accuracy
   * - test=est_resync
     - reset_core
     - core_rst_n after the first or second word of an estimate was taken,
       with est_ready held low until the reset.
     - DR-13
   * - test=llr_reset
     - reset_core
     - core_rst_n while the stand-in is returning a pass's LLRs, 20 to 131
       beats into the pass. The estimates after the reset must be exactly the
       model's.
     - DR-4, DR-15
   * - test=reset_fill
     - reset_fill
     - First a core reset held low for 600 core_clk cycles, during which
       four 40-word bursts are sent whole, one into each buffer. Then four
       held segments of 40-word bursts, each ended by a core reset of 600
       cycles that falls 20 words into a payload while the core holds the
       other three buffers. That burst and three whole ones after
       it are kept. Their descriptors follow the reset in fill order, and
       each must give its status-0 estimate. The kept bursts start in buffer
       0, 1, 2 and 3 in turn, so the last three segments fill them out of
       index order. Then eleven core resets at
       their minimum length with the stream running, each placing the last
       word of a 64-word burst at one chan_clk edge, from the first edge
       after the fall to the third after the rise. These bursts have a pass
       count of 1, and their descriptors are sent after the reset. Each must
       pair and give its status-0 estimate, and the run fails when a last
       word was taken at another edge than its place. Then two placed core
       resets whose kept burst had its descriptor taken before the fall. The
       first burst must give its status-1 estimate when the next descriptor
       arrives, and the second pairs with a copy of its descriptor sent
       after the reset. Then five long core resets, each keeping four
       40-word bursts, that fall again 1, 2, 5, 8 and 11 chan_clk edges
       after they rise, for 92.7 ns. The descriptors of the kept bursts and
       a fifth burst follow the last rise. The bursts handed to the core
       before the second fall give no estimate, their descriptors give
       status 2, and the others pair. Then eight chan
       resets, eight core resets and eight of both, each 0 to 7 chan_clk
       edges after the last word of a burst. Then three segments of
       four bursts with est_ready held low, so that all four buffers are
       held, each ended by a core reset, both resets and a chan reset. The
       bursts after the chan reset find a buffer only when the held
       estimates have been taken.
     - DR-4, DR-5, DR-14

Every run compares bit 31 (final pass) of every symbol with the model and
prints the counts of set and clear flags it judged, by pass count. The
directed cases of the flag are held by the runs below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Case
     - Run
     - Printed evidence
   * - Pass count of 1, every symbol flagged
     - test=limits
     - ``final-pass flag at a pass count of 1``
   * - Pass count of 8
     - test=limits
     - ``final-pass flag at a pass count of 8``
   * - Both slots interleaved with different pass counts
     - test=limits, test=reset_chan, test=errors
     - ``passes beside another pass count``
   * - Pass count changed by a configuration packet between bursts
     - test=limits, test=reset_chan, test=errors and the reset runs
     - ``pass count changes between bursts``
   * - sym_ready held low for 2,500 cycles while a flagged symbol waits
     - test=stalls, both seeds
     - ``long sym_ready stalls``
   * - Dropped burst and dropped descriptor before later bursts
     - test=errors
     - ``estimates by status``, codes 1 and 2
   * - core_rst_n in mid-pass of a final pass
     - test=reset_core
     - ``mid-pass (N in a final pass)``
   * - Early llr_last while symbols of the pass wait
     - test=errors
     - ``returned after M of N symbols`` for each such pass

Resets
------

The reset runs follow the reset marks of the case files. At a mark the
drivers stop at the mark's stream word and descriptor, the run's trigger is
awaited, and the reset is applied at its minimum length. That is 41.7 ns for
chan_rst_n and 83.3 ns for core_rst_n, and for both together they fall at the
same time. A core reset alone leaves the writer's parser and the burst being
filled, so the stream driver resumes as core_rst_n falls and sends words
during the reset, up to the next mark.

Three kinds of core mark are placed on the running stream. Placed and long
marks first wait until every record that their reset would remove has been
estimated.

- A placed mark holds the stream at the start of its burst's packet. The
  stream then runs without a gap, and core_rst_n falls 0.4 to 9.4 ns after
  the edge that takes word i - 1, so that the burst's last word is taken n
  chan_clk edges after the fall, where n is the number of its words from
  word i on.
- A long mark holds core_rst_n low for 600 core_clk cycles while the stream
  runs, and the bursts sent in that time must be filled whole inside it.
- A held mark is placed and long. It holds the stream at the start of its
  segment until every earlier record has its estimate, and then holds
  est_ready low. Each time the writer holds a first payload word with every
  buffer full, one estimate is let out, r times (bits 7:5 of the kind).
  core_rst_n then falls as at a placed mark, and the records that it removes
  are not awaited.
- A long mark may fall a second time. The stream then stops after four
  bursts, and core_rst_n rises 2 ns after a chan_clk edge, falls again 3 ns
  after the n-th edge from there, is held low for nine edges (92.7 ns) and
  rises 2 ns after the last of them. Every change is thus at least 2 ns from
  a chan_clk edge. The stream and the descriptors resume after the last
  rise.

A placed mark may find its burst's descriptor before the mark. The bench
then sends that descriptor as soon as the stream is held at the burst's
packet, before any word of the burst, and prints whether the block took it
before core_rst_n fell.

In a held segment the bench follows the buffer of each burst from the ports.
The interface leaves open which free buffer the writer takes, and the bench
assumes the lowest. Only the first four bursts of a segment and the three
whole bursts kept through its reset rest on that rule, because every other
burst waits with all buffers full and takes the one just released. The bench
prints the buffers of each kept sequence. The run fails unless four kept
bursts follow every held reset, the four sequences start in different
buffers and three of them are out of index order.

The triggers are:

- mid-pass, at symbol 20, 70 or 120 of a pass,
- 0 to 7 chan_clk edges after the last word of a burst was taken, where the
  mark follows the end of a burst, at an offset of 0.4 to 9.5 ns after the
  edge. This spans the fill handshake from before the fill toggle flips
  until the core has taken the buffer,
- with est_ready held low since the previous reset, once no symbol has left
  for 1,000 cycles and an estimate waits (the last three marks of
  test=reset_fill),
- 0 to 4 core_clk edges after the last word of an estimate was taken,
- a few chan_clk edges after the mark, with the stream stopped inside a
  packet,
- after the first or second word of an estimate (test=est_resync),
- 20 to 131 beats into a returned pass (test=llr_reset).

The reset edges fall at varied offsets from the clock edge, so the marks also
sweep the phase against the other clock. A trigger that is not reached within
8,000 core_clk cycles applies the reset anyway and is counted as a time-out.
Each reset run fails when it reached none of the events it exists for (a fill
handshake, a cut burst and a mid-pass reset for test=reset_chan, a fill
handshake and a mid-pass reset for test=reset_core, a cut estimate for
test=est_resync, a reset inside an LLR pass for test=llr_reset, and for
test=reset_fill 24 fill handshakes, three resets with every buffer held,
eleven placed last words, every burst of a long reset filled inside it, the
kept sequences above, a kept burst whose descriptor was taken before the fall
dropped with status 1 and another paired with the copy sent after it, and
second falls with each count of 0 to 4 kept bursts handed to the core, every
record of them with the model's estimate).

After a core reset, descriptors before the mark that the block had not taken
are skipped. Records that the mark removes lose their estimate unless it was
taken completely before the reset, and the first-pass order drops them. When
chan_rst_n falls within two chan_clk edges of the last word of a burst, the
burst may be lost with the reset, and its descriptor's status-2 form is then
accepted in place of its estimate. No other alternative is accepted.

Running
-------

The bench needs the RTL, the kit's SRAM models and a model of the clock gate.
For local runs tb/cells/sg13g2_slgcp_1.v is a behavioural model of the gate,
and the sign-off command brings the kit's own. For example::

    verilator --binary --timing -Wno-fatal -DFUNCTIONAL -j 2 \
      --top-module tsync_tb -Mdir build/tb/obj -f rtl/files.f \
      $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
      $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
      $SRAM/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
      $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
      tb/cells/sg13g2_slgcp_1.v tb/tsync_tb_decoder.sv tb/tsync_tb.sv
    build/tb/obj/Vtsync_tb +test=workload +period_ns=8.333

where SRAM is $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog. Every run
ends with a summary line and then BENCH PASS or BENCH FAIL. Error lines start
with ERROR, and the first one is the evidence of a failing run.

Unit tests
----------

``tests/unit/run.sh`` builds the unit benches in Verilator and runs them. It
prints one line for each case and exits with 1 when a case fails or prints no
result. UNIT_OUT sets its build folder (build/unit by default), UNIT_JOBS the
build threads and UNIT_RTL another RTL folder.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Bench
     - Cases
     - Checks
   * - tb_chain, symbol path and estimator
     - Eight random cases at each of FARROW_ORDER 2, 3 and 4. Then, at orders
       2 and 4, one case for each quadrant of 448 full-scale samples of
       alternating sign at the mu of the largest y' and an eighth of a turn
       into the quadrant.
     - Every symbol word and the slot registers after each update against the
       model, and the count of rotated y' values at -2048 or 2047 against
       the model's count. The second pass is flagged as final, and slot 1
       carries the opposite flag.
   * - tb_sched, pass scheduler
     - Six bursts in four buffers. Three times a burst is loaded into the idle
       slot while the other slot holds back the LLRs of a pass that is not
       its last. Those end one cycle before the load does, so both slots ask
       for a pass in the same cycle. The older burst sits in either slot.
     - Slot, buffer, number, length and settings of every pass, request
       fields held until pass_ack, and after each tie the other slot's pass
       issued next, within 200 cycles. Every burst is estimated once with its
       pass count and every buffer is released. final_pass of each slot in
       every cycle from pass_ack until its LLRs are back. The run fails when
       fewer than three ties occurred.
   * - tb_writer, burst writer
     - Four bursts kept through a core reset. core_rst_n then rises and
       falls again 5 ns after the 1st to the 12th chan_clk edge that
       follows, and rises once more.
     - The edges at which the kept bursts are handed over after each rise
       (the third, then every third) and no two at once, the count handed
       over before the second reset acts, and that the rest are handed over
       after the third rise, as the interface specification gives in
       section Resets.

The scheduler bench drives slot_ready as the estimator does (datapath
arithmetic note, section Pass handshake). It fills buffers and sends
descriptors as the writer and the descriptor port would, and takes a pass
only once the previous one has been read.

``tests/unit/selftest.sh`` puts one fault into a copy of the RTL for each
directed test and fails unless the test then fails with the expected message.
The faults are a scheduler that issues no pass when both slots ask
(scheduler bench and test=limits), reset bridges that ignore test_mode
(test=limits), final-pass flags swapped between the slots (scheduler
bench and test=limits), and a writer that hands every kept burst over at
once (writer bench).

Weaknesses
----------

Each case that the runs did not reach before is listed below. A case is
reachable when a stimulus that the interface allows at the ports, or that
the block gives a unit at its ports, leads to it, and it then has a directed
test. Otherwise the rule that excludes it is named.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Case
     - Decision
     - Test or rule
   * - Symbol latency of 13 core_clk cycles from the sample buffer read,
       which is not visible at the ports
     - reachable
     - ``make check-latency`` measures it on the data path alone, 11 cycles
       at FARROW_ORDER 2 from the pass's first read slot with its two
       priming reads. Its self-test adds three stages and must fail.
   * - A burst kept through a core reset whose descriptor was accepted
       before the reset
     - reachable
     - test=reset_fill, core resets 17 and 18. The descriptor is taken
       before the placed reset falls and the burst's last word 4 or 6
       chan_clk edges after it. Without a copy the burst gives its status-1
       estimate when the next descriptor arrives, and with a copy sent
       after the reset it is estimated normally.
   * - A second core reset while kept bursts are being handed over
     - reachable
     - tb_writer runs it at the writer's ports, and test=reset_fill (core
       resets 19 to 23) at the top, with the second fall after edges 1, 2,
       5, 8 and 11. Each of the last four falls just before a hand-over, so
       that burst is handed over at the first edge after the fall. 0 to 4
       bursts are handed to the core and give no estimate, and the rest
       pair after the last rise.
   * - An LLR beat in the first cycle after a core reset
     - ruled out
     - Interface specification, section LLRs. The decoder holds no credit
       when core_rst_n is released and sends a beat only while it holds one.
       The first beat after a reset is sent as soon as the first pass after
       it has been returned.
   * - The block's own LLR queue full
     - ruled out
     - Interface specification, section LLRs. A beat is sent only against a
       credit, and there are eight credits for eight places. The mapper also
       takes a beat in every cycle in which the queue holds one, so at most
       one beat waits even for a decoder that ignores its credits.
       test=stalls exhausts the decoder's credit count instead, which is
       what a decoder can see.
   * - Correlation magnitude saturated at 32,767
     - ruled out
     - Interface specification, section Sample stream (8-bit I and Q, at
       most 448 symbols), and the datapath arithmetic note, sections
       Derotator and Soft mapper (gain 4, soft symbols at most 96 on each
       axis). A rotated symbol is at most 904 in magnitude, or 1,006 at
       FARROW_ORDER 4, so the magnitude stays below 11,100, or 12,300.
   * - y after the derotator saturated at 12 bits
     - ruled out
     - The same rules keep the rotated I and Q within 904, or 1,006 at
       FARROW_ORDER 4, against the limit of 2,047.
   * - y' after the derotator saturated at 12 bits
     - ruled out
     - Datapath arithmetic note, section Verification. With mu within a
       half sample of the centre tap, 8-bit samples give y' of at most
       1,443 at FARROW_ORDER 2 and 1,683 at orders 3 and 4 after the
       derotator, against the limit of 2,047. The full-scale case of
       tb_chain at each order checks that no value reaches the limits, and
       tags 67 to 70 of test=limits give the largest values.
   * - test_mode at 1, with the reset bypass
     - reachable
     - test=limits starts in test mode and makes eight port checks with
       both clocks stopped. It then enters functional mode inside both
       resets, and the rest of its traffic must match the model. The
       interface specification, section Ports, gives test_mode no function
       outside scan shift, so no traffic runs in test mode.
   * - Both slots asking for a pass in the same cycle
     - reachable
     - A burst loaded into the idle slot finishes its load as the other
       slot's LLRs end. Covered by tb_sched (three ties, the older burst in
       either slot) and by the descriptor timing of test=limits. A count on
       the scheduler's candidates, made once outside the bench, found three
       ties in test=limits, and the coverage check now reaches the choice
       between two waiting slots. The interface specification, section
       Symbols, leaves the order of the two slots' passes free. The
       scheduler sends the older burst's pass first, and the tests accept
       either order but require the other pass next, with its own fields.
   * - The writer's parser outside its six state codes, and the estimator's
       slot registers clocked for other than a load, a pass end or their
       update
     - ruled out
     - Interface specification, section Ports. Another state code needs a
       scan shift and another clock edge needs scan_en at 1, and the
       interface gives the block no function in scan shift. In functional
       operation the parser's state register is reset and every transition
       leads to one of the six codes, and the slot registers' clock gate
       opens for nothing else.
   * - Bit 31 of the symbols that still wait when an early llr_last ends
       their pass
     - reachable, not judged
     - The flag is undefined there, because the slot can take its next pass
       or its next burst while the symbols wait. test=errors reaches the
       case four times and prints how many flags it left unjudged and how
       many of them differ from the model. Every other bit of those symbols
       is still compared and held.

Five mutants of the draw survive, because none of them changes an output
under the inputs that the interface allows:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Mutant
     - Change
     - Why no output changes
   * - 8
     - u_em: update_pending of slot B cleared when the update engine
       starts the cosine of a newly loaded slot B
     - The bit would be lost only if a pass of slot B ended in that same
       cycle. A slot is loaded only after the scheduler has emitted its
       previous estimate, which waits for the update of that burst's final
       pass. No pass of the slot is in the pipeline when it is loaded.
   * - 9
     - u_derot: bit 4 of the rounding sum of rot_dq stuck at 1
     - The rounding constant is 2^16 and has no bit below bit 16, so bit 4
       never produces a carry. Only bits 33 to 17 of the sum are kept, so
       the result is the same for every input.
   * - 15
     - u_sched: second stage of buffer 3's fill synchronizer not reset
     - With test_mode at 0 the core reset comes through its bridge and is
       low for at least one core_clk edge. At that edge the second stage
       takes the reset value of the first, so it is clear before the
       reset ends. Only a core_rst_n pulse shorter than a core_clk period
       with the bridge bypassed (test_mode at 1) would show a false full
       buffer. test=reset_fill resets the core while every fill toggle is at
       1, and passes with the mutant in place. test=limits pulses core_rst_n
       in test mode only before any burst, and the functional reset that
       follows clears the second stage through the bridge.
   * - 26
     - u_writer: wen_q not reset
     - The parser state is reset together with wen_q, so wen_q is cleared at
       the first chan_clk edge of the reset. Before that edge the buffer
       being abandoned takes one more write of its last accepted word at
       that word's address. Its next burst writes every word from 0 before
       the buffer is handed over, and words at or past a burst's length are
       never read.
   * - 93
     - u_sched: pass_num loaded in every cycle, not only when a pass is
       issued
     - pass_num is read only with pass_ack. A request waits only while the
       reader runs a pass of the other slot, and that slot is then busy and
       not a candidate, so pass_num is loaded with the waiting slot's count
       until the request is taken.

Results
-------

All runs were made on the RTL with FARROW_ORDER at its default of 2, in
Verilator 5.046 at core_clk 8.333 ns, through the sign-off command. The runs
from random start states, in the simulator of the team's own flow and on the
netlists have not been repeated since the final-pass flag was added.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Estimates checked
     - Removed by reset
     - Symbols checked
     - Flags set and clear
   * - test=workload
     - pass, burst_cycles 2,940
     - 16
     - 0
     - 43,008
     - 7,168 and 35,840
   * - test=slow_decoder
     - pass, 3,132 cycles per burst
     - 16
     - 0
     - 43,008
     - 7,168 and 35,840
   * - test=reset_chan
     - pass
     - 18
     - 0
     - 6,576
     - 1,344 and 5,232
   * - test=reset_core
     - pass, 1 mid-pass reset in a final pass
     - 5
     - 13
     - 3,502
     - 917 and 2,585
   * - test=reset_both
     - pass
     - 7
     - 6
     - 2,623
     - 816 and 1,807
   * - test=stalls
     - pass, 42,880 cycles waiting for a credit, 4 long stalls with a
       flagged symbol waiting
     - 16
     - 0
     - 43,008
     - 7,168 and 35,840
   * - test=stalls, simulator seed 3
     - pass, 4 long stalls with a flagged symbol waiting
     - 16
     - 0
     - 43,008
     - 7,168 and 35,840
   * - test=errors
     - pass, 5 estimates with status 3, 4 early ends with 161 flags not
       judged (29 of them differ from the model)
     - 26
     - 0
     - 2,912
     - 1,287 and 1,464
   * - test=limits
     - pass, the two clean bursts end 17 and 12 units of 2^-10 sample off
       the truth (bound 64); 8 test-mode checks, 11 descriptors timed, 2
       estimates with status 3
     - 23
     - 0
     - 24,448
     - 3,936 and 20,512
   * - test=est_resync
     - pass, 6 estimates cut
     - 4
     - 14
     - 6,323
     - 2,451 and 3,872
   * - test=llr_reset
     - pass
     - 4
     - 14
     - 3,200
     - 544 and 2,656
   * - test=reset_fill
     - pass, 11 of 11 last words placed, 4 bursts filled in the long
       reset, kept bursts out of index order after 3 of 4 held resets, 24
       fill handshakes, 3 resets with every buffer held, 2 kept bursts with
       a descriptor taken before the reset, 5 second falls handing 0 to 4
       bursts to the core
     - 91
     - 50
     - 6,271
     - 4,340 and 1,931

The twelve runs take 14 s in the sign-off's bench check, the build
included. The figure of 2,940 cycles per burst meets the goal of 3,072
with 132 cycles to spare.

The test=reset_fill row was measured later, with the bench built as in
Running, and the sign-off's bench check in CI at commit 8426d00 gave the same
counts. The run now simulates 253 us, up from 206 us before the kept-burst
cases, and takes 0.3 s of wall time, up from 0.23 s.

The coverage and mutant figures below were measured before the clean bursts
and the core resets on a running stream were added, and have not been
repeated. With all twelve runs the mutants check caught 26 of the 30 mutants of the
whole design and 19 of the 20 in control logic. The runs covered 1,008 of
the RTL's 1,010 lines (99.8%) and 399 of its 402 branches (99.3%). The lines
and branches left are the saturation of the correlation magnitude, the
estimator's slot registers clocked for none of their three events, and the
parser's default state, which the list above rules out.

Every run fails against the RTL of release 1.0, whose bit 31 is always 0,
with the new case files. The first error of test=limits is::

    record 0 (tag 60) pass 1 symbol 0: sym_data 4115f129, model c115f129, final-pass bit differs

For release 1.0 we checked that each check fails on a bad input. The ports
of the real top were wrapped with injected faults (one flipped symbol bit,
one lost and one extra credit pulse, one changed estimate bit, sym_valid
dropped while waiting, desc_ready high in reset, smp_ready forced low), and
each fault failed its run with the expected first error. A missing case file
and an unknown test name also fail. test=reset_fill failed on 40 of the 45
mutants that the other runs catch, among them a fill toggle seen as flipped
after reset.

Two faults of the flag were made by hand in a copy of the RTL. With bit 31
taken from slot 0's flag whatever the slot, test=limits, test=errors,
test=workload and test=reset_chan each fail on a final-pass bit. With slot
1's flag compared against the pass count of slot 0's buffer, test=limits and
test=reset_chan fail on a final-pass bit, and test=workload and test=errors
pass. A run started outside the repository without ``+cases`` fails on its
first case file.

The directed tests of the list above were seen to fail with
``tests/unit/selftest.sh``, each on a copy of the RTL with its fault:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Test
     - First error
   * - no pass issued when both slots ask
     - tb_sched
     - 2 of the two passes not issued within 200 cycles after both slots
       asked at 326
   * - no pass issued when both slots ask
     - test=limits
     - watchdog: no transfer for 40000 core_clk cycles
   * - reset bridges ignore test_mode
     - test=limits
     - test mode, both resets released: desc_ready is 0
   * - final-pass flags swapped between the slots
     - tb_sched
     - slot 0 final_pass 0 during pass 2 of 2
   * - final-pass flags swapped between the slots
     - test=limits
     - record 0 (tag 60) pass 1 symbol 0: sym_data 4115f129, model
       c115f129, final-pass bit differs

The kept-burst parts of test=reset_fill were seen to fail on the bad inputs
below, each made by hand in a copy of the RTL, the case files or the model.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - First error
   * - The writer hands every kept burst over at once (the fault of the
       writer bench's self-test). The held segments fail first, and only
       2 of the 5 second falls are reached.
     - record 17 (tag 231): estimate ae720000 0000ff73 000037e0, model
       8e720010 0000ff0d 00203644
   * - The writer clears a kept burst's full flag one chan_clk edge after
       the core has seen its fill toggle. The twelve runs of the bench
       before the second falls were added all pass with it, and tb_writer
       fails ("second hand-over 1 at edge 7, expected 6").
     - record 62 (tag 124) pass 1 symbol 0: sym_data c112b107, model
       c11080f6
   * - The chan_clk copy of core_rst_n falls with the port, without its
       two synchronizer stages. test=reset_core and the fill handshakes of
       test=reset_fill fail too.
     - record 62 (tag 124) pass 1 symbol 0: sym_data c112b107, model
       c11080f6
   * - est.hex gives the kept burst of tag 115, whose descriptor was taken
       before the reset, status 0 in place of status 1.
     - record 53 (tag 115): estimate 97320000 00000000 00000000, model
       87320000 00000000 00000000
   * - resets.hex puts the second fall of core reset 21 after edge 4 in
       place of edge 5, so the burst handed over at edge 6 is kept again.
     - record 68 (tag 130) pass 1 symbol 0: sym_data c107c046, model
       c1134139
   * - The model sends no copy of the descriptor of tag 117 and falls again
       after edge 8 in place of 11. The reach check of the second falls
       fails next, with handed counts 01111.
     - reset_fill estimated 1 of 1 kept bursts whose descriptor was taken
       before the reset, 1 dropped and 0 paired with a copy

Misses
------

Every run passes on the current RTL. test=reset_fill and test=limits
failed on the RTL of release 3.1, on the faults that release 4.0 repairs,
and run record repairs gives their first errors.

The self-test of ``make check-latency`` added two stages behind the symbol
queue, which at FARROW_ORDER 2 give exactly 13 cycles, so the check
accepted them and ``make checks-selftest`` stopped there, in release 1.0
too. It now adds three, which give 14 cycles and fail ("symbol latency 14
cycles exceeds 13").

Weaknesses of the final-pass tests:

- None of the 50 drawn mutants falls in the flag's logic. The flag rests on
  the bit-by-bit compare in every run, the unit self-test that swaps the
  slots' flags, two faults made by hand, and the run of the release RTL
  against the new cases.
- Only one core_rst_n in mid-pass falls inside a final pass (test=reset_core).
- A flag of slot 1 taken from the pass count of slot 0's buffer is caught
  by test=limits and test=reset_chan alone.
- test=errors now sends its early ends while the rest of the pass waits;
  an early end after the whole pass was taken remains only in test=limits.

Other checks
------------

The sign-off command reruns every run on the synthesized and the routed
netlist from three random start states and from all ones, and measures
coverage and mutants. The project's own checks cover what it does not: the
unit tests, the scan shift through every chain of the routed netlist, a
four-state reset simulation of the RTL and of the synthesized netlist, the
symbol latency, and the clock, utilization and pin targets of the layout.
Their records are the checks_*.rst files in runs/.

The four-state reset simulation also requires bits 31 to 24 of every offered
symbol to be known. In the run record eco1 it passed on the patched RTL and
on its synthesis.
