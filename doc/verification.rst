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
       two thirds of the estimates it is held low until no symbol has left
       for 3,000 cycles, which must happen within 35,000. Descriptors are
       sent ahead until the queue is full, with 10% gaps on smp_valid. The
       run fails if it saw no wait on sym_ready, est_ready or desc_ready.
     - DR-1, DR-2
   * - test=errors
     - errors
     - Corrupted header, truncated burst, configuration packets with a bad
       check word and with pass counts 0 and 9, a lost descriptor, a lost
       burst, an extra descriptor and the tag wrap from 255 to 0.
     - DR-6, DR-7
   * - test=limits
     - limits
     - Pass counts 1 and 8, 32-symbol bursts, 448-symbol bursts at the
       largest positive and negative coarse timing and at extreme rate
       settings.
     - DR-8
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

Resets
------

The reset runs follow the reset marks of the case files. At a mark the
drivers stop at the mark's stream word and descriptor, the run's trigger is
awaited, and the reset is applied at its minimum length. That is 41.7 ns for
chan_rst_n and 83.3 ns for core_rst_n, and for both together they fall at the
same time. The triggers are:

- mid-pass, at symbol 20, 70 or 120 of a pass,
- 0 to 3 chan_clk edges after the last word of a burst was taken, where the
  mark follows the end of a burst,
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
test=est_resync and a reset inside an LLR pass for test=llr_reset).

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

Not checked by the bench
------------------------

- The symbol latency of 13 core_clk cycles counts from the sample buffer read,
  which is not visible at the ports. It is left to a unit bench of the read
  path.
- An LLR beat in the first cycle after a core reset cannot be sent, because
  the decoder holds no pass and no credit then. The first beat after a reset
  is sent as soon as the first pass after it has been returned.
- Credit exhaustion is not reached. The stand-in sends a beat in every cycle
  in which it holds a credit, and the block returns credits fast enough that
  it never waited for one in any run. A decoder cannot force exhaustion
  within the credit rule, so the full LLR queue is left to a unit bench.
- Status 3 (an LLR pass that ends early or late) is never produced, because
  the stand-in always returns exactly one beat per symbol and the case files
  expect no status 3. It needs case data computed with a faulty decoder.
- Correlation saturation in the estimate and a sync word inside a
  configuration packet are not in the case data.

Results
-------

All runs were made on the RTL with FARROW_ORDER at its default of 3, in
Verilator 5.046 at core_clk 8.333 ns. They were repeated from random start
states (``--x-initial unique``, seeds 1 to 3, and all ones), and once more in
the simulator of the team's own flow. Every run passed in each of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Estimates checked
     - Removed by reset
     - Symbols checked
   * - test=workload
     - pass, burst_cycles 2,896
     - 16
     - 0
     - 43,008
   * - test=slow_decoder
     - pass, 3,037 cycles per burst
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
     - 2,878
   * - test=reset_both
     - pass
     - 7
     - 6
     - 2,608
   * - test=stalls
     - pass
     - 16
     - 0
     - 43,008
   * - test=errors
     - pass
     - 18
     - 0
     - 1,568
   * - test=limits
     - pass
     - 7
     - 0
     - 15,072
   * - test=est_resync
     - pass, 6 estimates cut
     - 4
     - 14
     - 5,662
   * - test=llr_reset
     - pass
     - 4
     - 14
     - 3,199

The ten runs take about 2.2 s together in Verilator. The figure of 2,896
cycles per burst meets the goal of 3,072 with 176 cycles to spare.

We checked that each check fails on a bad input. The ports of the real top
were wrapped with injected faults (one flipped symbol bit, one lost and one
extra credit pulse, one changed estimate bit, sym_valid dropped while waiting,
desc_ready high in reset, smp_ready forced low), and each fault failed its run
with the expected first error. A missing case file and an unknown test name
also fail.

Misses
------

No run fails on the current RTL, so tb/pending holds no row.
