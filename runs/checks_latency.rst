Symbol latency check, first runs
================================

``make check-latency`` runs ``checks/latency_tb.sv`` under the simulator. The
bench connects u_reader, u_interp, u_derot, u_symq, u_softmap and u_em as
the top does, with behavioural sample and soft-symbol buffers and sym_ready
held high. It loads slot A five times and runs eight passes in all:

.. list-table::
   :header-rows: 1

   * - Burst
     - Length
     - Timing (2^-10 sample)
     - Rate
     - Modulation
     - Passes
   * - 1
     - 448
     - 0
     - 0
     - QPSK
     - 2
   * - 2
     - 32
     - +8,191
     - 0
     - 16QAM
     - 2
   * - 3
     - 448
     - -8,192
     - 0
     - QPSK
     - 2
   * - 4
     - 100
     - +3,000
     - +127
     - 16QAM
     - 1
   * - 5
     - 33
     - -3,000
     - -128
     - QPSK
     - 1

The latency is counted in core_clk rising edges, from the edge at which the
sample buffer takes the pass's first read to the first edge at which
sym_valid is high. An assertion fails the run above 13 cycles, and the
symbol seen must carry the first-symbol flag. A pass whose symbol does not
come within 21 cycles of its read, a slot that never becomes ready, fewer
than eight measured passes or the watchdog also fail the run.

Cause and fix during development
--------------------------------

The first version started counting at the first cycle in which a read
enable was high. Passes at timing -8,192 then read 7 cycles, because the
reader drops the enable for words before the burst and the first enable
belonged to a later symbol. The count now starts at the reader's first read
slot of the pass (``u_reader.issue_read``), which carries the enable
whenever the word lies inside the burst. Every pass then reads the same
figure.

Results
-------

.. list-table::
   :header-rows: 1

   * - FARROW_ORDER
     - Worst latency (cycles)
     - Limit
     - Verdict
   * - 2
     - 11
     - 13
     - pass
   * - 3 (the design)
     - 12
     - 13
     - pass
   * - 4
     - 13
     - 13
     - pass, no margin

The plan's table counts ten cycles from the read of the symbol's last
window word. The two cycles more are the reads that prime the three-word
window at the start of each pass. At the design's order one cycle is left,
and a quartic filter would meet the limit exactly.

Failing input
-------------

With ``EXTRA_STAGES=2``, which puts two registers between the queue and the
monitored port, every pass reads 14 cycles::

   ERROR: checks/latency_tb.sv:206: symbol latency 14 cycles exceeds 13
   FIGURE symbol_latency_cycles 14
   BENCH FAIL 8 errors

``make checks-selftest`` repeats this run.

Not checked
-----------

- The scheduler's share before the read, which the limit does not count.
- Passes under contention, where the queue may hold symbols back.
