Reference model
===============

The reference model is a bit-true Python description of tsync at the level of
transfers. It turns a sample stream and a descriptor list into the symbol
words of every pass and the estimate words of every burst, with no notion of
clock cycles. The testbench compares the RTL against these words, and the
testbench's decoder stand-in closes the loop exactly as the model does.

Release 1.1 adds bit 31 (final pass) to the symbol words. The model in
model/ is release 1.0's, and eco/final_pass.patch adds the flag to a copy of
it, from which make writes the case files of the ECO revisions. This note
describes the model with the flag.

The model runs on Python 3.11 with NumPy and nothing else. It is split by
unit:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - model/framing.py
     - CRC-8, packet builders, configuration table, the writer's parser
   * - model/sched.py
     - descriptors, drop rule, pairing, estimate words
   * - model/datapath.py
     - reader, interpolator, derotator, soft mapper and estimator, as in the
       datapath arithmetic note
   * - model/burst.py
     - the closed loop of passes for one paired burst
   * - model/standin.py
     - decoder stand-in
   * - model/stimulus.py
     - burst synthesis and coarse estimates
   * - model/gen_cases.py
     - scenarios and the case files
   * - model/check_model.py
     - self-checks of the model

Writer
------

The parser follows the interface specification, section Sample stream, word
by word. It hunts for the sync word, takes the next word as a header, and
discards and counts a header with a wrong CRC, a type of 2'b10 or 2'b11, a
reserved bit set or a length outside 32 to 448. After a discarded header it
hunts again from the next word. A sync word in a payload or configuration
word truncates the packet, which is counted, and starts the next packet.

Each accepted burst header takes a copy of the global word, of its carrier's
settings and of the discarded count, and clears the count. A configuration
packet is applied after its check word when the check word and every field
are good. A chan reset returns the parser to hunting, the table to its reset
values and the count to zero, and abandons the packet in progress.

Scheduler
---------

Pairing is modelled as a merge of two queues, the full buffers in fill order
and the descriptors in arrival order. At each step the heads are compared:

- equal tags pair,
- otherwise the older side is dropped, where tag a is older than tag b when
  (b - a) mod 256 lies in 1 to 127,
- a difference of exactly 128 drops the descriptor.

The result depends only on the order within each queue and never on arrival
times, because a head that has nothing to compare with waits. This is what
lets one case file serve a bench with random stalls.

A paired burst reports status 3 when the scenario gives the stand-in a fault
in any of its passes, the final one included. Otherwise it reports status 4
when the descriptor's length or carrier differs from the header's, and
status 0 when both agree.

.. list-table:: Estimate fields the model fills for drops
   :header-rows: 1

   * - Status
     - Tag and carrier
     - Discarded count
     - Passes
     - Timing (word 1)
     - Phase (word 2)
     - Correlation
   * - 1
     - header
     - stored with the burst
     - 0
     - 0
     - 0
     - 0
   * - 2
     - descriptor
     - 0
     - 0
     - coarse timing, sign-extended to 16 bits
     - coarse phase times 16
     - 0

Passes
------

A paired burst starts with the descriptor's coarse timing (sign-extended) and
coarse phase (times 16) as the slot's timing and phase, and the slot's cosine
and sine are computed from that phase. Pass p then runs as follows:

1. The burst is interpolated at the slot's timing and the carrier's rate, and
   derotated by the slot's phase. The resulting symbol words are the pass's
   sym_data. Bit 31 (final pass) is set on every symbol of the last pass,
   where p equals the burst's pass count, and clear on every earlier pass.
2. The estimator correlates each symbol with the soft symbol of pass p - 1 at
   the same index, or with the known pilot at a pilot position. In the first
   pass only the pilots count.
3. The update gives the new timing, phase, cosine, sine and correlation
   magnitude, using the gains of the burst's configuration copy.
4. The stand-in turns the pass's symbol words into LLR beats, and the soft
   mapper turns the beats into the soft symbols of pass p. When the pass ends
   early after m beats, only the first m soft symbols are written, and the
   estimator of pass p + 1 reads zero from symbol m on (pilots excepted).
   Extra beats after the pass's length are dropped and leave the soft symbols
   as they are.

After the last pass the slot's timing, phase and correlation magnitude form
the estimate. The last pass's LLRs are computed but do not change the
estimate. The arithmetic of every step is that of model/datapath.py, at
FARROW_ORDER = 2 for the case files, the default of the RTL.

Decoder stand-in
----------------

The stand-in returns one beat for each symbol, in the order received, with
llr_last on the beat of the symbol that came with sym_last. I and Q are the
signed 12-bit fields of sym_data (bits 11:0 and 23:12). The shift is
arithmetic, so it rounds toward minus infinity, and sat() clamps to -127 to
127. The level terms must be computed at 13 bits or more.

.. list-table::
   :header-rows: 1

   * - llr_data bits
     - QPSK (sym_data bit 25 = 0)
     - 16QAM (sym_data bit 25 = 1)
   * - 7:0
     - sat(I >>> 2)
     - sat(I >>> 2)
   * - 15:8
     - sat(Q >>> 2)
     - sat((\|I\| - 340) >>> 2)
   * - 23:16
     - 0
     - sat(Q >>> 2)
   * - 31:24
     - 0
     - sat((\|Q\| - 340) >>> 2)

The turnaround and the credit use of the stand-in are free, because LLR timing
never changes an estimate. At core_rst_n the stand-in drops every pass and
beat it holds.

A scenario can give a pass of a burst one decoder fault, listed in
faults.hex:

- early end: llr_last comes with beat m (counted from 1) of a pass of more
  than m symbols, and the beats after it are not sent,
- extra beats: llr_last is not set on the pass's last beat, and m more beats
  follow, the last of them with llr_last.

Either fault sets status 3 in the burst's estimate.

Stimulus
--------

Bursts are synthesized with a seeded NumPy generator. The symbols are random
QPSK points (80 per axis) or 16QAM points (levels 36 and 108 per axis), and
every symbol k with k mod P = 0 is the carrier's pilot (the QPSK point, or the
16QAM corner, with the signs of the pilot symbol). Symbol k is placed at
sample 2k + tau + k r / 2^14, where r is the carrier's rate setting, with a
raised-cosine pulse of roll-off 0.5 truncated at 12 samples. The burst is
rotated by the carrier phase theta, white Gaussian noise with a sigma of 1.5 is
added on each axis, and the samples are rounded and saturated to 8 bits.

Unless a scenario fixes them, tau is uniform in -2 to 2 samples and theta in
0 to 2 pi. The descriptor's coarse timing is tau in units of 2^-10 sample plus
an error of up to 200 units, clamped to -8192 to 8191, and its coarse phase is
theta in units of 2 pi / 4096 plus an error of up to 40 units. A payload that
happens to contain the sync word is drawn again.

Case files
----------

``python3 model/gen_cases.py`` rewrites the case folders below and
tests/cases/README.rst. It replaces every folder of tests/cases/ that holds a
header.hex and leaves other test inputs alone. The output depends only on the
seeds in the scenarios, so a second run gives identical files. Every file is read with $readmemh: one upper-case hex value per line,
no comments, a fixed width per file. A file with nothing to hold has one line
of zeros and a count of 0 in the header.

.. list-table:: Folders
   :header-rows: 1

   * - Folder
     - Bench runs
     - Contents
   * - workload
     - workload, slow_decoder, stalls
     - 16 bursts of 448 symbols, six passes, QPSK and 16QAM on two carriers
       whose settings are swapped by configuration packets after the eighth
       burst
   * - reset_chan
     - reset_chan
     - nine chan resets: inside a payload, after a header, after a sync word,
       inside a configuration packet and between packets
   * - reset_core
     - reset_core, est_resync, llr_reset
     - six core resets: between packets and inside a payload, with a
       configuration change between two of them
   * - reset_both
     - reset_both
     - five resets of both domains, the first before any traffic, two of them
       cutting a burst
   * - errors
     - errors
     - every kind of bad header and bad configuration packet, a truncated
       burst, a lost descriptor, a lost burst, two extra descriptors (one 128
       tags away), mismatched descriptors, the tag wrap, a saturated
       discarded count, sync words in place of a configuration packet's
       global word and check word, a burst on carrier 15 set at the start of
       the stream, and five decoder faults (an early end in a first pass,
       extra beats in a final pass, an early end on a mismatched descriptor,
       an early end in a final pass followed by bursts of three passes, and
       an early end in the second pass of the last of them)
   * - limits
     - limits
     - pass counts 1 and 8, 32-symbol bursts, 448-symbol bursts at coarse
       timing 8191 and -8192, rate settings 127 and -128, pilot spacings 2
       and 63, gains 0 and 15, 70 extra beats after a 448-symbol pass and an
       early end on the first beat of a pass, four bursts of full-scale
       samples of alternating sign at an eighth of a turn into each
       quadrant, which give the largest y' after the derotator, ten
       48-symbol bursts of three passes, and two clean 16QAM bursts of 448
       symbols (roll-off 0.35) at 0.75 and 0.875 sample, started at their
       true timing, whose decoder returns the transmitted bits
   * - reset_fill
     - reset_fill
     - a long core reset with four whole bursts inside it, four long core
       resets that fall while the core holds three buffers, so that the
       kept bursts fill the buffers out of index order, eleven core resets
       that place a burst's last word at each chan_clk edge from the first
       after the fall to the third after the rise, two placed core resets
       that keep a burst whose descriptor was sent before them (once sent
       again after the reset), five long core resets that fall again 1, 2,
       5, 8 and 11 chan_clk edges after they rise, 24 resets right after the
       end of a burst, cycling through chan, core and both, then three
       segments of four bursts that hold all four buffers, each ended by a
       core reset, both resets and a chan reset

Every folder holds these nine files:

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - One line per
   * - header.hex
     - 32
     - count or fact (16 lines)
   * - stream.hex
     - 48
     - sample stream word, in send order
   * - desc.hex
     - 64
     - descriptor, in send order
   * - bursts.hex
     - 64
     - burst record, then extra-descriptor record
   * - est.hex
     - 32
     - estimate word (nine per record)
   * - sym.hex
     - 32
     - expected symbol word
   * - resets.hex
     - 64
     - reset mark
   * - faults.hex
     - 48
     - decoder fault
   * - llr.hex
     - 32
     - LLR beat of the transmitted bits, for the bursts that carry them

.. list-table:: header.hex
   :header-rows: 1

   * - Line
     - Content
   * - 0
     - format version, 3
   * - 1
     - stream words
   * - 2
     - burst records (ordinals 0 upward)
   * - 3
     - extra-descriptor records, which follow the burst records
   * - 4
     - descriptors
   * - 5
     - symbol words
   * - 6
     - reset marks
   * - 7
     - estimates expected when no reset removes any
   * - 8
     - FARROW_ORDER of the symbol words
   * - 9
     - seed
   * - 10
     - decoder faults
   * - 11
     - lines of llr.hex
   * - 12 to 15
     - 0

Bursts are numbered (their ordinal) in the order of their packets in the
stream. A burst that is lost on purpose keeps the ordinal it would have had.

.. list-table:: stream.hex and desc.hex
   :header-rows: 1

   * - Bits
     - stream.hex
     - desc.hex
   * - 31:0
     - smp_data
     - desc_data[31:0]
   * - 47:32
     - ordinal of the burst packet the word belongs to, FFFF for none
     - desc_data[47:32]
   * - 63:48
     -
     - ordinal of the burst it refers to, FFFF for an extra descriptor

Sync, header and payload words of a burst packet carry its ordinal, also when
the packet is corrupted or cut on purpose. Configuration packets and junk
words carry FFFF. The relative order of the descriptors must be kept, while
their timing against the stream is free.

.. list-table:: bursts.hex
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - tag
   * - 11:8
     - carrier
   * - 20:12
     - length (the header's, or the descriptor's when there is no header)
   * - 24:21
     - pass count of the configuration copy, 0 without a header
   * - 25
     - modulation of the configuration copy
   * - 27:26
     - outcome: 0 estimated, 1 dropped as burst, 2 descriptor dropped, 3 no
       estimate
   * - 28
     - the decoder returns the transmitted bits from llr.hex in every pass,
       in place of the stand-in's beats
   * - 29
     - the final timing is judged against the true timing
   * - 31:30
     - 0
   * - 55:32
     - line in sym.hex of pass 1, symbol 0 (0 unless the outcome is 0)
   * - 63:56
     - removable: index, counted from 1, of the reset mark that removes the
       estimate when it has not been taken completely before that reset,
       0 for none

Record r has three estimate forms in est.hex, form f at lines 9r + 3f to
9r + 3f + 2, in the order the words are sent.

.. list-table:: est.hex forms
   :header-rows: 1

   * - Form
     - Estimate
   * - 0
     - the expected estimate for the record's outcome
   * - 1
     - the status-1 estimate, all zero when the burst was never accepted whole
   * - 2
     - the status-2 estimate of its descriptor, all zero without a descriptor

A form whose first word has bit 31 clear does not exist. Form 2 is the
estimate to accept when a reset that the bench placed differently cut the
burst while it was being filled.

sym.hex holds the symbol words of every record with outcome 0, in ordinal
order, then pass by pass and symbol by symbol. Symbol k of pass p of record r
is at line offset(r) + p length(r) + k. Bit 26 (the slot) is 0 in the file and
must be masked, and sym_last must be high on k = length - 1 alone. Bit 31 is
the model's final-pass flag, also in a pass that a decoder fault ends early.
Because first passes leave in pairing order, the n-th first pass belongs to
the n-th record with outcome 0 that no reset removed.

Estimates may leave in another order than the records, because drops are
reported at pairing time and the slots can finish out of order. The bench
therefore matches each estimate by its tag and by how often that tag has been
seen.

Decoder faults
--------------

.. list-table:: faults.hex
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - m, the beat count of the fault
   * - 23:16
     - kind: 1 early end after beat m, 2 m extra beats
   * - 31:24
     - pass index, counted from 0
   * - 47:32
     - record

Faults are listed only for records with outcome 0, at most one for each pass.
The bench finds the record and pass of a pass from its first symbol, as for
the symbol check, and hands the fault to the stand-in before the pass's last
symbol arrives.

Reset marks
-----------

.. list-table:: resets.hex
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - stream index i
   * - 39:24
     - descriptor index j, FFFF for a chan reset alone
   * - 41:40
     - kind: 1 chan_rst_n alone, 2 core_rst_n alone, 3 both
   * - 42
     - placed: core_rst_n falls as word i - 1 is taken, with the stream
       running
   * - 43
     - long: core_rst_n is held low for 600 core_clk cycles while the stream
       runs on
   * - 44
     - held: the core holds buffers when the reset falls
   * - 47:45
     - estimates let out one by one before a held mark
   * - 55:48
     - second fall: n, the chan_clk edge after the rise of a long core
       reset after which core_rst_n falls again, 0 for none
   * - 63:56
     - 0

At a mark the bench sends the stream words before i, and for kinds 2 and 3
also the descriptors before j, as the block takes them, and then holds them
back. It waits for the trigger of its run, for any number of cycles after word
i - 1 was accepted, and applies the reset at its minimum length. Descriptors
before j that were not accepted when core_rst_n fell are skipped. Traffic then
continues from word i and descriptor j, the first of each offered in the first
cycle its ready is high again.

The model assumes the following at each kind:

- A chan reset cuts the packet of word i - 1 if that packet has not ended.
  The rest of the cut packet is not in the stream, so word i is a sync word.
  The descriptor of a cut burst stays in the list and is dropped against the
  next burst.
- A core reset falls either at the start of a packet right after a burst, so
  that it can be put in every phase of that burst's fill handshake, or inside
  a payload after at least one payload word. A
  burst whose packet ended before i, and whose estimate was not taken
  completely before the reset, gives no estimate. The burst being filled at i
  survives, and its descriptor lies at or after j.
- A placed or long core reset does not hold the stream back. A burst is
  put in the epoch of its last word, so a burst whose last word is taken
  during the reset is kept and pairs after it, in fill order.
- A reset of both domains cuts the burst being filled, whose descriptor lies at
  or after j and gives a status-2 estimate after the reset. The first mark of
  reset_both is at i = 0 and j = 0, before any traffic.
- A descriptor before j may belong to the burst that a placed core reset
  keeps. The bench sends it before the stream reaches that burst, and it is
  lost with the descriptor queue. Its burst is then dropped with status 1
  against the next descriptor, unless the scenario sends the descriptor
  again after j.
- A long core reset with a second fall keeps exactly four bursts, and the
  bench holds the stream after them. After the rise the kept bursts are
  handed to the core in fill order at chan_clk edges 3, 6, 9 and 12, as the
  interface specification gives in section Resets, and core_rst_n falls
  again a few ns after edge n. Those handed over by edge n + 1 are dropped
  without an estimate, and the descriptors sent for them after the last
  rise are dropped with status 2 against the next burst. The others pair as
  kept bursts of the last rise.

At the end of a run every record with outcome 0, 1 or 2 has given its form-0
estimate once, except a removable record whose estimate was cut or not sent
before its reset, which gives nothing afterwards. No other estimate may
appear.

Self-checks
-----------

``python3 model/check_model.py`` checks the model's own invariants and ends
with a line of passed and failed counts. It exits with 1 when a check fails
or raises.

- The CRC of "123456789" is 0xF4, and the CRC of random headers and check
  words agrees with a separate table-driven CRC.
- Hand-built packets give the expected accepted bursts, configuration copies
  and discarded counts: every bad header kind, truncation, bad configuration
  packets, a chan reset in a payload and saturation at 255.
- The drop rule matches a table of tag pairs that includes the wrap and a
  difference of exactly 128, and short queue sequences pair as expected.
- Descriptor and estimate words pack as the interface specification gives.
- Stand-in beats match hand-computed values.
- A decoder fault sets status 3. Extra beats change nothing else, and an
  early end changes the update after the next pass.
- A kept burst whose descriptor was sent before its reset is dropped with
  status 1, and pairs when the descriptor is sent again. For a second fall
  after each edge from 1 to 12, the kept bursts handed to the core before it
  match a table written by hand.
- Bit 31 is set on every symbol of the last pass and on no other, at pass
  counts 1, 3 and 8.
- For each Farrow order the interpolator and its derivative match exact
  Lagrange interpolation of random taps within order / 2 LSB, the bound of
  the Horner rounding.
- For each Farrow order the timing detector's zero on clean bursts, at
  fractional delays of 0 to 15/16 sample, lies within the limit of the
  datapath arithmetic note, section Timing accuracy.
- For each Farrow order, 200 random clean bursts run in a closed loop of
  eight passes from a descriptor that gives the true timing end within the
  same limit. The same bursts are also run from a descriptor up to 300
  units of 2^-10 sample off, for eight and sixteen passes, and their
  largest errors are printed.
- The case folders and README equal a fresh generation.

Every check was seen to fail on a copy of the model with one fault put in.
The faults were a CRC polynomial of 0x09, a tag window of 128, a changed cubic
Farrow coefficient, a stand-in threshold of 341, a changed digit in a symbol
file, a length limit of 449, a count that is not cleared at a burst header, a
count that saturates at 256, a tag field one bit off, a chan reset that keeps
the configuration table, a configuration packet that is never applied, a
status field one bit off, an early end that keeps every beat, a fault that
leaves the status alone, a timing update of the wrong sign, a first hand-over
at the fourth edge after the rise and a second fall that takes effect one
edge early.
