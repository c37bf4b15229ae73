tsync verification
==================

The block is verified at the top level by one self-checking testbench,
``tsync_tb`` in tb/tsync_tb.sv. It was written from the interface
specification and the reference model note, without reading the RTL below the
top's port list. The bench drives the case files that the reference model
writes to tests/cases/, and checks every symbol of every pass and every
estimate word against them. The design stands once, as ``dut``, with its
parameters at their defaults and scan_en, test_mode and scan_in held at 0.

Each run is one plusargs entry. The sign-off command builds the bench in
Verilator and adds ``+period_ns`` with the core_clk period, which the bench
uses for core_clk. chan_clk always runs at 10.416 ns, started 3.137 ns after
core_clk so that the two clocks drift through every phase.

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
- Where the case files list a decoder fault for a pass, the stand-in ends
  that pass early with llr_last on beat m and sends no more of it, or sends m
  extra beats after the pass's last one and moves llr_last to the final
  extra beat.
- In test=stalls the stand-in sees each credit pulse 12 cycles late, as a
  decoder behind a long credit path would. Until est_ready is first held
  low it also holds back until it counts all eight credits, then sends back
  to back. Its count therefore runs out in mid-pass, and beats arrive in
  groups of eight.
- The estimate port takes words with est_ready high, except where a run holds
  it low.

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
       sym_last is high on the last symbol of a pass alone.
     - Symbols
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
   * - desc_ready, llr_credit, sym_valid and est_valid are low from the third
       core_clk edge after core_rst_n falls until the second edge after it
       rises. smp_ready behaves the same way for chan_rst_n on chan_clk.
     - Resets
   * - Handshake outputs are never unknown after reset.
     - Ports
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
       the fill handshake and after an estimate's last word. The next
       descriptor and est_ready are offered in the first cycle after the
       reset ends.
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
       them in mid-pass. The run fails if it saw no wait on sym_ready,
       est_ready, desc_ready or an LLR credit.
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
       carriers. Three passes have decoder faults: an early llr_last in a
       first pass, five extra beats in a final pass, and an early llr_last
       on a burst whose descriptor length differs (status 3 over 4).
       smp_valid has 15% gaps.
     - DR-6, DR-7, LLRs
   * - test=limits
     - limits
     - Pass counts 1 and 8, 32-symbol bursts, 448-symbol bursts at the
       largest positive and negative coarse timing and at extreme rate
       settings. One 448-symbol pass gets 70 extra beats, so the mapper's
       beat index stops at its top, and another ends on its first beat.
     - DR-8, LLRs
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
     - Eight chan resets, eight core resets and eight of both, each 0 to 7
       chan_clk edges after the last word of a burst. Then three segments of
       four bursts with est_ready held low, so that all four buffers are
       held, each ended by a core reset, both resets and a chan reset. The
       bursts after the chan reset find a buffer only when the held
       estimates have been taken.
     - DR-4, DR-5, DR-14

Resets
------

The reset runs follow the reset marks of the case files. At a mark the
drivers stop at the mark's stream word and descriptor, the run's trigger is
awaited, and the reset is applied at its minimum length. That is 41.7 ns for
chan_rst_n and 83.3 ns for core_rst_n, and for both together they fall at the
same time. The triggers are:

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
test=est_resync, a reset inside an LLR pass for test=llr_reset, and 24 fill
handshakes and three resets with every buffer held for test=reset_fill).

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

Weaknesses
----------

These cases are not reached or not checked by the bench:

- The symbol latency of 13 core_clk cycles counts from the sample buffer read,
  which is not visible at the ports. The project's latency check
  (``make check-latency``) measures it on the data path alone: 11 cycles at
  FARROW_ORDER 2, counted from the pass's first read slot with its two
  priming reads.
- An LLR beat in the first cycle after a core reset cannot be sent, because
  the decoder holds no pass and no credit then. The first beat after a reset
  is sent as soon as the first pass after it has been returned.
- The block's own LLR queue is never full. The mapper takes a beat in every
  cycle in which the queue holds one, so the queue holds at most one beat,
  even for a decoder that ignores its credits. test=stalls exhausts the
  decoder's credit count instead, which is what a decoder can see.
- The correlation magnitude never saturates. At FARROW_ORDER = 3 a derotated
  value is at most about 905 (8-bit samples, a cubic overshoot of 1.25 and a
  gain of 4), and a soft symbol is at most 96 on each axis. Over 448
  symbols the magnitude therefore stays below about 11,100, against the
  saturation point of 32,767. A model burst of clipped full-scale samples
  gave 8,788. For the same reason the 12-bit saturation of the derotator is
  not reached.
- test_mode is held at 0, so the reset bypass is never used.
- Both slots never ask for a pass in the same cycle. A slot asks for its
  next pass only after its LLRs are back, and the decoder returns passes in
  order, so in every run the requests came one at a time.
- The writer's parser never leaves its six state codes, and the estimator's
  slot registers never see a clock edge that is not a load, a pass end or
  their own update, because their clock gate opens for nothing else.

Six mutants survived the draw before this bench was extended. Mutant 100
(carrier 15's settings gate opened by an inverted reset) is now caught by
test=errors, whose burst on carrier 15 follows packets for other carriers.
The other five survive, because none of them changes an output under the
inputs that the interface allows:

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
       1, and passes with the mutant in place.
   * - 28
     - u_writer: wen_q not reset
     - The parser state is reset together with wen_q, so wen_q is cleared at
       the first chan_clk edge of the reset. Before that edge the buffer
       being abandoned takes one more write of its last accepted word at
       that word's address. Its next burst writes every word from 0 before
       the buffer is handed over, and words at or past a burst's length are
       never read.
   * - 92
     - u_sched: pass_num loaded in every cycle, not only when a pass is
       issued
     - pass_num is read only with pass_ack. A request waits only while the
       reader runs a pass of the other slot, and that slot is then busy and
       not a candidate, so pass_num is loaded with the waiting slot's count
       until the request is taken.

Results
-------

All runs were made on the RTL with FARROW_ORDER at its default of 3, in
Verilator 5.046 at core_clk 8.333 ns. They were repeated from random start
states (``--x-initial unique``, seeds 2 and 3, and all ones), and once more in
the simulator of the team's own flow. Every run passed in each of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Estimates checked
     - Removed by reset
     - Symbols checked
   * - test=workload
     - pass, burst_cycles 2,943
     - 16
     - 0
     - 43,008
   * - test=slow_decoder
     - pass, 3,135 cycles per burst
     - 16
     - 0
     - 43,008
   * - test=reset_chan
     - pass
     - 18
     - 0
     - 6,576
   * - test=reset_core
     - pass
     - 5
     - 13
     - 2,953
   * - test=reset_both
     - pass
     - 7
     - 6
     - 2,619
   * - test=stalls
     - pass, 42,912 cycles waiting for a credit
     - 16
     - 0
     - 43,008
   * - test=stalls, simulator seed 3
     - pass
     - 16
     - 0
     - 43,008
   * - test=errors
     - pass, 3 estimates with status 3
     - 22
     - 0
     - 2,144
   * - test=limits
     - pass, 2 estimates with status 3
     - 7
     - 0
     - 15,072
   * - test=est_resync
     - pass, 6 estimates cut
     - 4
     - 14
     - 6,320
   * - test=llr_reset
     - pass
     - 4
     - 14
     - 3,199
   * - test=reset_fill
     - pass, 24 fill handshakes, 3 resets with every buffer held
     - 22
     - 38
     - 3,442

The eleven runs take about 3.1 s together in Verilator. The figure of 2,943
cycles per burst meets the goal of 3,072 with 129 cycles to spare.

With all eleven runs the mutants check caught 26 of the 30 mutants of the
whole design and 19 of the 20 in control logic, against 26 and 18 before.
The runs covered 1,006 of the RTL's 1,008 lines (99.8%) and 395 of its 400
branches (98.75%), against 98.8% and 97.0% before. The lines and branches
left are those of the list above.

We checked that each check fails on a bad input. The ports of the real top
were wrapped with injected faults (one flipped symbol bit, one lost and one
extra credit pulse, one changed estimate bit, sym_valid dropped while waiting,
desc_ready high in reset, smp_ready forced low), and each fault failed its run
with the expected first error. A missing case file and an unknown test name
also fail. test=reset_fill failed on 40 of the 45 mutants that the other runs
catch, among them a fill toggle seen as flipped after reset.

Misses
------

No run fails on the current RTL, so tb/pending holds no row.

Other checks
------------

The sign-off command reruns every run on the synthesized and the routed
netlist from three random start states and from all ones, and measures
coverage and mutants. The project's own checks cover what it does not: the
scan shift through every chain of the routed netlist, a four-state reset
simulation of the RTL and of the synthesized netlist, the symbol latency,
and the clock, utilization and pin targets of the layout. Their records are
the checks_*.rst files in runs/.
