tsync interface
===============

The block takes bursts of samples from the channelizer on chan_clk, pairs
each burst with its descriptor from the burst detector, sends the burst to
the turbo decoder once per pass, takes the decoder's LLRs back, and reports
one estimate per burst to the hub controller. Every port except the samples
and the resets is synchronous to core_clk. A transfer on a valid/ready port
takes place at a rising clock edge where both valid and ready are high.
Every output is driven from a register. smp_ready and desc_ready are a
register ANDed with their domain's synchronized reset, so that they fall and
rise exactly with the reset as given under Resets.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 120 MHz
   * - chan_clk
     - in
     - 1
     -
     - channelizer clock, 96 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - chan_rst_n
     - in
     - 1
     - async
     - writer reset, active low
   * - smp_data
     - in
     - 32
     - chan_clk
     - sample stream word
   * - smp_valid
     - in
     - 1
     - chan_clk
     - smp_data holds a word
   * - smp_ready
     - out
     - 1
     - chan_clk
     - the writer takes the word
   * - desc_data
     - in
     - 48
     - core_clk
     - burst descriptor
   * - desc_valid
     - in
     - 1
     - core_clk
     - desc_data holds a descriptor
   * - desc_ready
     - out
     - 1
     - core_clk
     - the descriptor queue takes it
   * - sym_data
     - out
     - 32
     - core_clk
     - symbol word to the decoder
   * - sym_last
     - out
     - 1
     - core_clk
     - last symbol of a pass
   * - sym_valid
     - out
     - 1
     - core_clk
     - sym_data and sym_last are valid
   * - sym_ready
     - in
     - 1
     - core_clk
     - the decoder takes the symbol
   * - llr_data
     - in
     - 32
     - core_clk
     - LLR beat from the decoder
   * - llr_last
     - in
     - 1
     - core_clk
     - last beat of a pass
   * - llr_valid
     - in
     - 1
     - core_clk
     - llr_data and llr_last are valid
   * - llr_credit
     - out
     - 1
     - core_clk
     - one credit for one LLR beat, a pulse of one cycle
   * - est_data
     - out
     - 32
     - core_clk
     - estimate word
   * - est_valid
     - out
     - 1
     - core_clk
     - est_data is valid
   * - est_ready
     - in
     - 1
     - core_clk
     - the hub controller takes the word
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable
   * - test_mode
     - in
     - 1
     - static
     - test mode: the reset bridges pass the reset ports straight through
   * - scan_in
     - in
     - 8
     - per chain
     - scan chain inputs; chain 0 on chan_clk, chains 1 to 7 on core_clk
   * - scan_out
     - out
     - 8
     - per chain
     - scan chain outputs

scan_en and test_mode are 0 in functional operation and 1 in scan shift,
and are held static in each mode. The RTL ties scan_out low; the chains are
stitched after placement. scan_in and scan_out have a budget of 4.2 ns
outside the block against their chain's clock in both modes, like the
samples and LLRs.

Sample stream
-------------

The sample stream carries packets. Every packet starts with the sync word
``0x1ACFFC1D`` followed by a header word. A header word carries its own CRC-8
in bits 7:0, computed over bits 31:8.

The CRC-8 has the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of
0x00, no reflection and no final XOR, and takes the most significant bit
first. The CRC of the bytes 0x31 to 0x39 ("123456789") is 0xF4.

Burst header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 31:30
     - type, 2'b00 for a burst
     -
   * - 29:22
     - tag
     - 0 to 255
   * - 21:18
     - carrier
     - 0 to 15
   * - 17:9
     - length in words, one word per symbol
     - 32 to 448
   * - 8
     - reserved
     - 0
   * - 7:0
     - CRC-8 of bits 31:8
     -

A burst header is followed by ``length`` payload words. Payload word k
holds the two samples of symbol k, sample 2k in bits 15:0 and sample 2k+1 in
bits 31:16. Each sample has I in its low byte and Q in its high byte, both in
two's complement.

Configuration header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 31:30
     - type, 2'b01 for a configuration packet
     -
   * - 29:26
     - carrier whose settings follow
     - 0 to 15
   * - 25:8
     - reserved
     - 0
   * - 7:0
     - CRC-8 of bits 31:8
     -

A configuration header is followed by three words: the global word, the
carrier word and the check word.

.. list-table:: Global word
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Reset value
   * - 3:0
     - pass count
     - 1 to 8
     - 6
   * - 7:4
     - timing gain, as a right shift
     - 0 to 15
     - 4
   * - 11:8
     - phase gain, as a right shift
     - 0 to 7
     - 1
   * - 31:12
     - reserved
     - 0
     -

.. list-table:: Carrier word
   :header-rows: 1

   * - Bits
     - Field
     - Range
     - Reset value
   * - 0
     - modulation, 0 for QPSK and 1 for 16QAM
     -
     - 0
   * - 2:1
     - pilot symbol: bit 1 gives the sign of I, bit 2 the sign of Q (1 is
       negative)
     -
     - 0
   * - 8:3
     - pilot spacing P: symbol k is a pilot when k mod P is 0
     - 2 to 63
     - 16
   * - 16:9
     - rate setting, signed, in units of 2^-14 sample per symbol
     - -128 to 127
     - 0
   * - 31:17
     - reserved
     - 0
     -

The check word holds in bits 7:0 the CRC-8 of the global word followed by the
carrier word (64 bits, most significant bit first), and zero in bits 31:8.

The writer hunts for the sync word and takes the next word as a header. A
header with a wrong CRC, a type of 2'b10 or 2'b11, a reserved bit set, or a
length outside 32 to 448 is discarded, counted, and the writer hunts again
from the next word. A configuration packet whose check word is wrong, or
whose fields are out of range (a pass count of 0 or above 8, a phase gain
above 7, a pilot spacing below 2, a reserved bit set), is discarded whole and
counted; the settings in force stay. A good configuration packet takes effect
for every burst whose header is accepted after its check word.

A sync word that arrives inside a packet, as a payload or configuration
word, ends that packet as truncated. The truncated packet is discarded and
counted, its buffer is free again, and the sync word starts the next packet.
A burst payload word equal to the sync word is therefore taken for a
truncation; that happens once in 2^32 words of random data.

The discarded count is an 8-bit saturating count of discarded packets since
the previous accepted burst header. It is stored with the next burst and
reported in its estimate. chan_rst_n clears it.

smp_ready is low while chan_rst_n or its synchronized release is active, and
while a burst header has been accepted and no sample buffer is free. The
writer then holds the first payload word until a buffer is free. In every
other state smp_ready is high, also while the writer hunts.

Per-carrier settings and the global word are held in the writer and reset by
chan_rst_n to the reset values above. Each burst takes a copy of the global
word and of its carrier's settings when its header is accepted.

Descriptors
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 7:0
     - tag
     - 0 to 255
   * - 11:8
     - carrier
     - 0 to 15
   * - 20:12
     - length in symbols
     - 32 to 448
   * - 34:21
     - coarse timing, signed, in units of 2^-10 sample
     - -8192 to 8191
   * - 46:35
     - coarse phase, in units of 2 pi / 4096
     - 0 to 4095
   * - 47
     - reserved
     - 0

Descriptors enter an eight-entry queue. desc_ready is high when the queue
has a free entry and core_rst_n has been released. A descriptor can arrive
before or after its burst; the order between a burst and its descriptor is
free.

Pairing
-------

The scheduler compares the tag of the oldest full buffer with the tag of the
oldest queued descriptor.

- Equal tags pair. The burst is estimated with the descriptor's coarse timing
  and phase as the start of its first pass. The length and modulation come
  from the burst's header and its configuration copy. A descriptor whose
  length or carrier differs from the header's still pairs, and the estimate
  reports status 4.
- Different tags: the older side is dropped. Tag a is older than tag b when
  (b - a) mod 256 lies in 1 to 127. With a difference of exactly 128 the
  descriptor is dropped. A dropped burst's buffer is released once its
  estimate is accepted. Pairing is then tried again.

A dropped burst or descriptor still gives an estimate, with status 1 or 2, so
the hub controller sees every tag once. A burst waits for its descriptor, and
a descriptor for its burst, as long as the other side is empty.

Symbols
-------

A pass sends every symbol of the burst in order, pilots included, one word
per symbol, and sym_last is high with the last one.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - I, signed, the derotated matched-filter sample
   * - 23:12
     - Q, signed
   * - 24
     - pilot: this symbol is a pilot
   * - 25
     - modulation, 0 for QPSK and 1 for 16QAM
   * - 26
     - burst slot, 0 for A and 1 for B
   * - 29:27
     - pass number less one
   * - 30
     - first symbol of the pass
   * - 31
     - final pass (from release 1.1; reserved, 0, in release 1.0)

sym_valid never waits for sym_ready: a symbol is offered as soon as it leaves
the pipeline, and once sym_valid is high it stays high, with sym_data and
sym_last unchanged, until the symbol is taken. The decoder may hold sym_ready
low until it sees sym_valid. The scaling of I and Q is given in the plan's
arithmetic section. Passes of slots A and B follow each other in any order
the scheduler chooses; symbols of two passes never mix.

With sym_ready high and no other pass waiting, sym_valid rises with the
first symbol of a pass 11 core_clk cycles after the pass's first read of
the sample buffer, its two priming reads included (12 at FARROW_ORDER 3,
13 at 4). The limit is 13 cycles.

Bit 31 is 1 on every symbol of the burst's last pass, whose pass number
equals the burst's pass count, and 0 on the symbols of every earlier pass.
With a pass count of 1 every symbol carries it. The decoder uses it to
deliver its decoded bits once, after the last pass. Like the other bits it
is stable from the cycle sym_valid rises until the symbol is taken, and it
has no meaning while sym_valid is low. Release 1.0 drives bit 31 at 0.

A decoder that ends a pass early, with llr_last before it has taken the
pass's last symbol (see LLRs), lets the block issue the burst's next pass
while symbols of the old one still wait at the port. Bit 31 of those
waiting symbols is then undefined and may change while they wait. The
burst's estimate reports status 3 for such a pass.

LLRs
----

The decoder returns one beat for each symbol it was sent, passes in the order
they were sent, and llr_last is high on each pass's last beat.

.. list-table::
   :header-rows: 1

   * - Bits
     - QPSK
     - 16QAM
   * - 7:0
     - LLR of the I sign bit
     - LLR of the I sign bit
   * - 15:8
     - LLR of the Q sign bit
     - LLR of the I level bit
   * - 23:16
     - ignored
     - LLR of the Q sign bit
   * - 31:24
     - ignored
     - LLR of the Q level bit

An LLR is signed. A positive LLR favours bit 0, which is a positive sign for a
sign bit and the outer level (3) for a level bit. The 16QAM levels on each
axis are -3, -1, +1 and +3.

Credits: the block has an eight-beat LLR queue. When core_rst_n is released
it pulses llr_credit once in each of eight cycles, and afterwards once for
each beat that leaves the queue. The credit for a beat is pulsed three
cycles after the beat is taken. The decoder may send a beat only while it
holds a credit, and its credit count is zero when core_rst_n is released. A
beat that arrives without a credit is an error of the decoder. The queue
passes each beat on in the cycle after it arrives, so it never holds more
than one beat, and such a beat is taken like any other, not dropped. A
decoder must still keep to its credits, which later releases may rely on.

Turnaround: the first beat of a pass comes at most 64 core_clk cycles after
that pass's sym_last was taken, and later beats of the pass come one per cycle
while the decoder holds credits. A slower decoder lowers the throughput and
loses nothing.

A beat that comes with llr_last before the pass's last symbol ends that pass
early: its missing soft symbols read as zero. Beats past the pass's length
without llr_last are dropped up to the next llr_last. Either case sets
status 3 in the burst's estimate.

The decoder's credit count, its input state, and every pass and LLR beat that
it holds are reset with core_rst_n. An integration must reset the decoder from
the same core_rst_n, with at least the minimum length below, because LLR beats
carry no slot or pass number and are matched to passes by order alone.

Estimates
---------

Each estimate is three words, sent in order. Bit 31 is 1 in the first word
alone, so the hub controller can find the start of an estimate by itself,
also after core_rst_n has cut an estimate short. est_valid stays high and
est_data unchanged until the word is taken.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31
     - 1, first word
   * - 0
     - 30:28
     - status
   * - 0
     - 27:20
     - tag
   * - 0
     - 19:16
     - carrier
   * - 0
     - 15:8
     - discarded packet count stored with the burst
   * - 0
     - 7:4
     - passes run
   * - 0
     - 3:0
     - reserved, 0
   * - 1
     - 31
     - 0
   * - 1
     - 30:16
     - reserved, 0
   * - 1
     - 15:0
     - final timing, signed, in units of 2^-10 sample
   * - 2
     - 31
     - 0
   * - 2
     - 30:16
     - correlation magnitude of the last pass, saturated
   * - 2
     - 15:0
     - final phase, in units of 2 pi / 65536

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
     - Timing, phase and passes
   * - 0
     - estimated
     - final values; the tag and carrier are the header's
   * - 1
     - burst dropped, no descriptor with its tag
     - zero; the tag and carrier are the header's
   * - 2
     - descriptor dropped, no burst with its tag
     - the descriptor's coarse values; the tag and carrier are the
       descriptor's
   * - 3
     - estimated, but an LLR pass ended early or late
     - final values; the tag and carrier are the header's
   * - 4
     - estimated, but the descriptor's length or carrier differs from the
       header's
     - final values; the tag and carrier are the header's

Status 3 takes precedence over status 4.

A finished burst's estimate enters a queue of two estimates in front of the
port. When the queue is full, a slot that finishes keeps its estimate and
takes no new burst until there is room; est_ready held low therefore stops
the block after two estimates and loses nothing. Dropped bursts and
descriptors wait for room in the same way. A burst's sample buffer is released
when the last word of its estimate is taken.

Resets
------

Both resets are active low and may be asserted at any time. Each is taken into
its domain through a synchronizer, so it acts and ends a few cycles after the
port changes.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Leaves alone
     - Minimum low time
   * - chan_rst_n
     - the writer's parser, its configuration table, the discarded count, the
       burst being filled and every burst kept through a core reset, whose
       buffers are free again
     - buffers handed to the core, the slots, symbols, LLRs, credits,
       descriptors and estimates
     - 4 chan_clk cycles (41.7 ns)
   * - core_rst_n
     - the core domain and, through a synchronized copy, the buffer ownership
       in the chan domain: every burst handed to the core whose estimate has
       not been taken in full is dropped without an estimate, and its buffer
       is free again
     - the writer's parser, the burst being filled and every burst that ends
       during the reset, which is kept and estimated
     - 8 chan_clk cycles (83.3 ns)

smp_ready is low from two chan_clk cycles after chan_rst_n falls until two
cycles after it rises. desc_ready, llr_credit, sym_valid and est_valid are low
from two core_clk cycles after core_rst_n falls until two cycles after it
rises. A transfer accepted in the two cycles before a reset acts may be lost
with the rest of that domain's state. The first transfer after a reset ends can
come in the first cycle in which the ready is high again.

The writer is not in reset during a core reset alone, so smp_ready stays high
and bursts keep arriving. A burst whose last payload word is taken at the
second rising edge of chan_clk after core_rst_n falls, or later, is kept. One
whose last word is taken at the first edge is kept as well, unless core_rst_n
falls too close to that edge for the synchronizer to take it there. That burst
is then treated as one that ended before the fall. A burst whose last payload
word was taken before the fall, and that is not still kept, counts as handed
to the core, and is dropped unless the last word of its estimate was taken.

The buffers of kept bursts stay held until the reset ends. The kept bursts are
then handed to the core in the order in which they were filled, and each pairs
with its descriptor and is estimated like any other burst. The first is handed
over at the third chan_clk edge after core_rst_n rises (the fourth if the
synchronizer takes the rise one edge late), and each further one three
chan_clk cycles later. If core_rst_n falls again before all are handed over,
a burst handed over at the first chan_clk edge after the fall, or earlier,
counts as handed to the core, and the rest are kept again. When the
synchronizer takes the fall one edge late, this holds for the second edge too.

Because the core reset empties the descriptor queue, a kept burst pairs only
with a descriptor accepted after the reset ends. A descriptor accepted before
the reset is lost, and its kept burst is then dropped with status 1 when a
later descriptor arrives, unless the descriptor is sent again.

Up to four bursts can be kept. After that, the header of the next burst holds
smp_ready low until a buffer is released. A chan_rst_n that comes while a
burst is kept abandons that burst, so its descriptor is later dropped with
status 2.

A reset that falls in the middle of an estimate cuts it short; the next
estimate starts again with a first word. A reset in the middle of a pass
leaves the decoder with a partial pass, which the decoder drops because it is
reset with the same core_rst_n.

The minimum length of core_rst_n covers its copy into the chan domain, two
chan_clk cycles of synchronizer and two of reset, so neither half of a buffer
handshake leaves reset while the other still holds old state.

Order of events that meet
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - descriptor before or after its burst
     - order free, the pairing waits for the other side
   * - tags differ
     - the older side is dropped with an error estimate, then pairing again
   * - release of a buffer in the cycle the writer needs one
     - the writer sees the release two or three chan_clk cycles after the
       last estimate word is taken, and fills no buffer before that
   * - LLR beats of pass p against the same slot's pass p + 1
     - pass p + 1 starts only after the last beat of pass p is written and the
       slot's update is done
   * - LLR beats of one slot while the other slot's pass runs
     - free; they use different soft-symbol buffers
   * - a reset in the middle of a transfer
     - as in Resets
   * - est_ready low while a slot finishes
     - the estimate waits in the queue of two, then in its slot
   * - a burst header with no buffer free
     - smp_ready stays low until a release arrives
