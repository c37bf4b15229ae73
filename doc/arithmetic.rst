Datapath arithmetic
===================

The symbol path reads one sample word per cycle, interpolates the matched
filter output y and its derivative y' at the symbol's timing position,
rotates both back by the slot's phase estimate and offers y to the decoder.
The estimator correlates the rotated y and y' with soft symbols and updates
the slot's timing and phase between passes. Every step below is bit-exact:
the Python model (``model/datapath.py``) computes the same integers, and the
unit testbench in ``tests/unit`` compares the two.

All values are two's complement unless stated as unsigned. ``>>`` is an
arithmetic shift (floor), and "round" means add half an LSB, then shift.

Symbol position
---------------

We keep the position of symbol k in units of 2^-14 sample:

    P(k) = 16 * tau + k * (32768 + rate)

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Unit
     - Range
   * - tau (slot timing)
     - 16, signed
     - 2^-10 sample
     - -8192 to 8191 (clamped)
   * - rate
     - 8, signed
     - 2^-14 sample per symbol
     - -128 to 127
   * - P
     - 25, signed
     - 2^-14 sample
     -
   * - n = (P + 2^13) >> 14
     - 11, signed
     - sample
     - nearest sample
   * - mu = P[13:6]
     - 8, signed
     - 2^-8 sample
     - -128 to 127, truncated

The interpolation point is n + mu/256, within half a sample of n. The reader
holds P + 2^13 in its position register, so n is the register's integer part
and mu is its bits 13:6 with bit 13 inverted.

Reader sequencing
-----------------

Buffer word w holds samples 2w (bits 15:0) and 2w + 1 (bits 31:16), each
with I in the low byte. The window holds the last three words read, so the
word on top must be T(k) = (n >> 1) + 1 for symbol k. That window covers
the taps n - 2 to n + 2, so every order uses the same read sequence.

At pass start the reader sets L, the last word read, to T(0) - 3. In each
cycle in which it runs and the symbol queue has room, it compares T(k) with L:

- T(k) - L of 2 or more: read word L + 1 and issue no symbol (a priming read
  or a slip).
- T(k) - L of 1: read word L + 1 and issue symbol k.
- T(k) - L of 0: issue symbol k with no read.

Each pass therefore starts with two priming reads. A word with an index
below 0 or at or above the burst length is not read, and the window takes
zero in its place. The reader stops after symbol length - 1 and can take the
next command in the following cycle.

Symbol k is a pilot when k mod P is 0, P being the pilot spacing.

Interpolator
------------

Taps are taken at offsets from an origin. At orders 2 and 4 the origin is n,
the centre tap, and the Horner scheme takes mu as it is, so the polynomial is
evaluated within half a sample of its centre. The cubic has no centre tap. Its
four taps are centred on the interval from the origin to the next sample, so
the origin is the sample below the point (n, or n - 1 when mu is negative) and
the Horner scheme takes P[13:6] unsigned, 0 to 255.

.. list-table::
   :header-rows: 1

   * - Order N
     - Offsets
     - Scale
   * - 2
     - -1, 0, 1
     - 6
   * - 3
     - -1, 0, 1, 2
     - 6
   * - 4
     - -2, -1, 0, 1, 2
     - 24

The branch filters compute N! times the Lagrange polynomial coefficients
(6 times at order 2, so every order has the same gain at the decoder port),
c_i = sum_j M[i][j] x_j, with the tap columns in the order of the offsets
above. The matrices are exact integers:

.. list-table:: Order 2
   :header-rows: 1

   * - Row
     - x(-1)
     - x(0)
     - x(1)
   * - c0
     - 0
     - 6
     - 0
   * - c1
     - -3
     - 0
     - 3
   * - c2
     - 3
     - -6
     - 3

.. list-table:: Order 3
   :header-rows: 1

   * - Row
     - x(-1)
     - x(0)
     - x(1)
     - x(2)
   * - c0
     - 0
     - 6
     - 0
     - 0
   * - c1
     - -2
     - -3
     - 6
     - -1
   * - c2
     - 3
     - -6
     - 3
     - 0
   * - c3
     - -1
     - 3
     - -3
     - 1

.. list-table:: Order 4
   :header-rows: 1

   * - Row
     - x(-2)
     - x(-1)
     - x(0)
     - x(1)
     - x(2)
   * - c0
     - 0
     - 0
     - 24
     - 0
     - 0
   * - c1
     - 2
     - -16
     - 0
     - 16
     - -2
   * - c2
     - -1
     - 16
     - -30
     - 16
     - -1
   * - c3
     - -2
     - 4
     - 0
     - -4
     - 2
   * - c4
     - 1
     - -4
     - 6
     - -4
     - 1

The derivative coefficients are d_i = (i + 1) c_(i+1). Both polynomials are
evaluated by Horner's scheme with two fractional bits in the accumulator and
the Horner mu above:

    h = 4 c_N,  then for i = N-1 down to 0:  h = ((h * mu + 128) >> 8) + 4 c_i

    g = 4 d_(N-1),  then for i = N-2 down to 0:  g = ((g * mu + 128) >> 8) + 4 d_i

The widths hold the worst case of full-scale taps, so nothing saturates in
the interpolator:

.. list-table::
   :header-rows: 1

   * - Order N
     - Coefficient width
     - Horner width (h and g)
   * - 2
     - 13
     - 16
   * - 3
     - 13
     - 16
   * - 4
     - 15
     - 19

Derotator
---------

The slot's cosine C and sine S (16 bits, amplitude about 2^16/3) rotate y by
minus the phase:

    I = sat12(round((h_I C + h_Q S) >> s)),  Q = sat12(round((h_Q C - h_I S) >> s))

and the same for g. Products keep their full width, the sums are rounded half
up and saturated to -2048 to 2047. The shift s and the resulting gain, from
an 8-bit sample at mu = 0 and phase 0 to I, are:

.. list-table::
   :header-rows: 1

   * - Order N
     - Shift s
     - Gain
   * - 2
     - 17
     - 4.000
   * - 3
     - 17
     - 4.000
   * - 4
     - 19
     - 4.000

With C = 21846 at phase 0 the gain at orders 2 and 3 is 6 * 4 * 21846 / 2^17 = 4.0001.
y' is in the same units per sample of delay.

Symbol word
-----------

I and Q go to sym_data bits 11:0 and 23:12 as the interface specification
sets out. The symbol queue holds 16 symbols behind its output register. A
symbol is issued only while the symbols in flight plus those held are fewer
than 17, so the pipeline never has to stop.

Soft mapper
-----------

Each LLR is clipped to -16 to 16, a linear stand-in for tanh(LLR/2) that
assumes three fractional bits in the LLR. With l the clipped values in beat
order:

.. list-table::
   :header-rows: 1

   * - Modulation
     - Soft I
     - Soft Q
   * - QPSK
     - 6 l0
     - 6 l1
   * - 16QAM
     - (l0 (32 + l1) + 4) >> 3
     - (l2 (32 + l3) + 4) >> 3

Full confidence gives 96 for QPSK and 32 or 96 for 16QAM. The soft symbol is
stored as {Q[7:0], I[7:0]} in soft-symbol buffer 2 * slot + (pass number & 1)
at the symbol index. The mapper records how many beats of the last pass it
wrote into each buffer, so a pass that ends early reads zero past that point.

Estimator
---------

For symbol k the estimator uses s = (s_I, s_Q):

- at a pilot, the known pilot symbol, -96 or +96 on each axis by the pilot
  symbol bits (bit 0 for I, bit 1 for Q, 1 is negative),
- in pass 0, zero,
- otherwise the soft symbol that the previous pass of the slot wrote, or zero
  past the end of an early pass.

Per pass it accumulates, from the rotated 12-bit values:

.. list-table::
   :header-rows: 1

   * - Sum
     - Per symbol
     - Width
   * - R
     - s_I I + s_Q Q
     - 29, signed
   * - J
     - s_I Q - s_Q I
     - 29, signed
   * - D
     - s_I I' + s_Q Q'
     - 29, signed
   * - E
     - s_I^2 + s_Q^2
     - 24, unsigned

Update
------

The update starts after the pass's last symbol and takes at most 62 cycles,
or twice that when the other slot's job is ahead of it. It runs while the
other slot's pass goes on.

- Normalize: shift R and J right together until both lie in -2^17 to
  2^17 - 1, counting v shifts.
- Vectoring CORDIC on (R, J): if R is negative, negate both and start z at
  32768, else at 0. For i = 0 to 14, if the y value is not negative,
  x += y >> i, y -= x >> i, z += A_i, else the opposite signs, where x and
  y both step from their values before the step. z is the
  angle theta (16 bits, 2 pi/65536) and x the magnitude times the CORDIC gain.
- Correlation magnitude: min(32767, (x << v) >> 13).
- Phase: phase + (theta >> gp), modulo 2^16, gp being the phase gain.
- Timing: shift E and D right together until E is below 2048, then D right by
  gt more (the timing gain). The new timing is tau + D, clamped to -8192 to
  8191.
- Cosine and sine of the new phase by a rotating CORDIC: x = 53063 and z =
  phase, or x = -53063 and z = phase - 32768 when the phase lies in the second
  or third quadrant (phase bits 15:14 of 01 or 10). For i = 0 to 14, if z is
  not negative, x -= y >> i, y += x >> i, z -= A_i, else the opposite signs,
  where x and y both step from their values before the step.
  C = (x + 2) >> 2 and S = (y + 2) >> 2.

The arctangent steps A_0 to A_14 are 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3, 1 and 1, and the CORDIC runs on 20-bit x and y.

A slot load sets the timing and phase and runs the rotating CORDIC alone, in
about 17 cycles.

Timing accuracy
---------------

On a noise-free burst with exact soft symbols the loop settles where D
crosses zero. That point is off the true timing by the interpolator's own
bias and by the clipping of the 8-bit samples, which depends on the symbols
and the carrier phase. The model's self-checks (``model/check_model.py``)
give two sets of figures. The zero of D is found on 448-symbol bursts
(16QAM at phase 0 and QPSK at an eighth of a turn) with a raised-cosine
pulse of roll-off 0.35, at fractional delays of 0 to 15/16 sample in steps
of 1/16. The closed loop runs 200 random clean bursts per order, of either
modulation, roll-off 0.35 or 0.5, any fractional delay and any phase, at the
reset gains (timing 4, phase 1). Its first pass sees the pilots alone and
every later pass the exact soft symbols, and its coarse phase is within
400 units of 2 pi / 4096 (35 degrees) of the truth. Each burst is run once from
a descriptor that gives the true timing and once from one whose timing is
up to 300 units of 2^-10 sample off.

.. list-table::
   :header-rows: 1

   * - Order N
     - Zero of D, largest offset
     - Closed loop from the true timing, 8 passes
     - From up to 300 units off, 8 passes
     - From up to 300 units off, 16 passes
     - Limit
   * - 2
     - 0.047 sample
     - 0.048 sample
     - 0.067 sample
     - 0.045 sample
     - 0.0625 sample
   * - 3
     - 0.137 sample
     - 0.133 sample
     - 0.133 sample
     - 0.134 sample
     - 0.15 sample
   * - 4
     - 0.032 sample
     - 0.033 sample
     - 0.032 sample
     - 0.029 sample
     - 0.04 sample

The design runs at order 2. Its final timing on a clean 448-symbol burst
whose descriptor gives the true timing must lie within 0.0625 sample (64 in
units of 2^-10) of the true timing. The limit bounds the settling point,
not how fast the loop gets there. From a descriptor off the truth, a burst
with few passes can end further off, and the off-truth columns give the
largest errors of the model's run, not limits.

The parabola's derivative is the same on both sides of the half sample at
which its taps move. The cubic's taps move at each sample, where its
derivative steps, and the zero of D is drawn to that step, so the cubic keeps
its larger bias. Shorter bursts settle further off, because their first and
last symbols weigh more and miss taps outside the burst.

Pipeline
--------

Cycle c ends with clock edge c. The reader's issue registers load at edge -1,
and edge 0 is the SRAM read clock edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register
   * - -1
     - u_reader
     - read address, read enables, symbol control
   * - 0
     - SRAM
     - sample and soft-symbol buffer read
   * - 1
     - u_reader, u_em
     - capture registers, one per buffer, with no logic in front
   * - 2
     - u_reader
     - buffer select, zero substitution, window shift
   * - 3
     - u_interp
     - branch filters
   * - 4 to 3 + N
     - u_interp
     - Horner steps, one multiply-add each
   * - 4 + N
     - u_derot
     - products
   * - 5 + N
     - u_derot
     - sums, rounding and saturation
   * - 6 + N
     - u_symq
     - output register, sym_valid
   * - 6 + N, 7 + N
     - u_em
     - correlation products, then accumulators

Counted from the read of a symbol's own sample word, sym_valid rises nine
cycles later at order 2, ten at order 3 and eleven at order 4. The symbol
latency of the interface counts from the pass's first read, two priming
reads earlier, and is therefore 11, 12 and 13 cycles.

Pass handshake
--------------

The scheduler holds pass_req with its fields until pass_ack, which the reader
gives in the cycle in which it takes the command. The reader reads the slot's
timing at that edge, the mapper queues the pass, and the estimator marks the
slot busy.

slot_ready of a slot is high when the slot has no update or load in progress
and every LLR beat of its last pass, the final pass included, has been
written. It is high after reset, falls in the cycle after slot_load or
pass_ack, and rises again once the cosine and sine are ready.

Verification
------------

``tests/unit/run.sh`` runs the testbench at orders 2, 3 and 4 with eight
random cases each. A case runs a pilot-only pass, maps one pass of random LLR
beats (30% of cases end it early), runs a second pass with those soft
symbols, and compares every symbol word and the slot registers after each
update with the model. The decoder's sym_ready is random. The bench also
counts the rotated y' values at -2048 or 2047 and compares the count with the
model's.

Neither y nor y' reaches the 12-bit limits. At orders 2 and 3 the rotated I
and Q are at most 904, and at order 4 at most 1,006. The largest y' comes
from full-scale samples of alternating sign at an eighth of a turn, and is
1,443 at order 2 (mu = -128) and 1,683 at orders 3 and 4. The script adds, at
every order, one such case for each quadrant of the phase, and the count of
y' values at the limits must be zero.
