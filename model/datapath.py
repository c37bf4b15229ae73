from dataclasses import dataclass

# FIXED-POINT PARAMETERS

MU_BITS = 8
HORNER_FRAC = 2
OUT_BITS = 12
POS_FRAC = 14                 # accumulator unit 2^-14 sample
TIMING_MIN = -8192
TIMING_MAX = 8191
SOFT_LEVEL = 96
LLR_CLIP = 16

TAPS = {
    2: (-1, 0, 1),
    3: (-1, 0, 1, 2),
    4: (-2, -1, 0, 1, 2),
}

# Rows are c0 .. cN, columns follow TAPS, scaled by N! (by 3! at order 2,
# so that every order has the same gain at the decoder port).
COEFFS = {
    2: ((0, 6, 0),
        (-3, 0, 3),
        (3, -6, 3)),
    3: ((0, 6, 0, 0),
        (-2, -3, 6, -1),
        (3, -6, 3, 0),
        (-1, 3, -3, 1)),
    4: ((0, 0, 24, 0, 0),
        (2, -16, 0, 16, -2),
        (-1, 16, -30, 16, -1),
        (-2, 4, 0, -4, 2),
        (1, -4, 6, -4, 1)),
}

COEFF_SCALE = {2: 6, 3: 6, 4: 24}
HORNER_WIDTH = {2: 16, 3: 16, 4: 19}
ROT_SHIFT = {2: 17, 3: 17, 4: 19}

CORDIC_ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1)
CORDIC_X0 = 53063             # cosine amplitude times 4 over the CORDIC gain
VECTOR_LIMIT = 1 << 17
ENERGY_LIMIT = 1 << 11
CORR_SHIFT = 13
CORR_MAX = (1 << 15) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# READER

@dataclass
class ReaderStep:
    word: int | None          # word index read in this step, None when no read
    zero: bool                # the word lies outside the burst and is replaced by zero
    symbol: int | None        # symbol issued in this step, None for a priming or slip read


def symbol_position(timing, rate, k):
    return timing * 16 + k * (2 * (1 << POS_FRAC) + rate)


def split_position(position):
    """Nearest sample n and the signed offset mu from it, in -128 to 127."""
    n = (position + (1 << (POS_FRAC - 1))) >> POS_FRAC
    mu = signed(position >> (POS_FRAC - MU_BITS), MU_BITS)
    return n, mu


def top_word(n):
    return (n >> 1) + 1


def reader_schedule(length, timing, rate):
    steps = []
    last = top_word(split_position(symbol_position(timing, rate, 0))[0]) - 3
    k = 0
    while k < length:
        n, _ = split_position(symbol_position(timing, rate, k))
        gap = top_word(n) - last
        if gap >= 1:
            last += 1
            zero = last < 0 or last >= length
            if gap == 1:
                steps.append(ReaderStep(last, zero, k))
                k += 1
            else:
                steps.append(ReaderStep(last, zero, None))
        else:
            steps.append(ReaderStep(None, False, k))
            k += 1
    return steps


def is_pilot(k, spacing):
    return k % spacing == 0


# WINDOW AND INTERPOLATOR

def word_samples(word):
    """Return ((I0, Q0), (I1, Q1)) of one 32-bit buffer word."""
    return ((signed(word, 8), signed(word >> 8, 8)),
            (signed(word >> 16, 8), signed(word >> 24, 8)))


def window(words, length, top):
    """Six (I, Q) samples of words top-2 .. top, zero outside the burst."""
    samples = []
    for index in range(top - 2, top + 1):
        word = words[index] if 0 <= index < length else 0
        samples.extend(word_samples(word))
    return samples


def horner_point(n, mu, order):
    """Tap origin and Horner mu. The cubic has no centre tap, so it keeps the
    sample below the point as its origin, with mu in 0 to 255."""
    if order == 3 and mu < 0:
        return n - 1, mu + (1 << MU_BITS)
    return n, mu


def taps(samples, n, origin, order):
    base = 2 + (n & 1) + origin - n
    return [samples[base + offset] for offset in TAPS[order]]


def branch_filters(values, order):
    rows = COEFFS[order]
    c = [sum(m * x for m, x in zip(row, values)) for row in rows]
    d = [(i + 1) * c[i + 1] for i in range(order)]
    return c, d


def horner(coeffs, mu):
    acc = coeffs[-1] << HORNER_FRAC
    for c in reversed(coeffs[:-1]):
        acc = ((acc * mu + (1 << (MU_BITS - 1))) >> MU_BITS) + (c << HORNER_FRAC)
    return acc


def interpolate(values, mu, order):
    """Return (y, dy) for one component, in units of 2^-2 of the N!-scaled sample."""
    c, d = branch_filters(values, order)
    return horner(c, mu), horner(d, mu)


# DEROTATOR

def rotate_round(product_sum, order):
    shift = ROT_SHIFT[order]
    return saturate((product_sum + (1 << (shift - 1))) >> shift, OUT_BITS)


def derotate(y_i, y_q, cos, sin, order):
    out_i = rotate_round(y_i * cos + y_q * sin, order)
    out_q = rotate_round(y_q * cos - y_i * sin, order)
    return out_i, out_q


def symbol_value(samples, n, mu, cos, sin, order):
    """Derotated (I, Q, dI, dQ) of one symbol from its six window samples."""
    origin, point = horner_point(n, mu, order)
    values = taps(samples, n, origin, order)
    y_i, dy_i = interpolate([v[0] for v in values], point, order)
    y_q, dy_q = interpolate([v[1] for v in values], point, order)
    out_i, out_q = derotate(y_i, y_q, cos, sin, order)
    der_i, der_q = derotate(dy_i, dy_q, cos, sin, order)
    return out_i, out_q, der_i, der_q


def symbol_word(out_i, out_q, pilot, mod, slot, pass_num, first, final=False):
    return ((out_i & 0xfff) | ((out_q & 0xfff) << 12) | (int(pilot) << 24)
            | (mod << 25) | (slot << 26) | ((pass_num & 7) << 27) | (int(first) << 30)
            | (int(final) << 31))


# SOFT MAPPER

def llr_clip(llr):
    return clamp(llr, -LLR_CLIP, LLR_CLIP)


def soft_axis_16qam(sign_llr, level_llr):
    return (llr_clip(sign_llr) * (2 * LLR_CLIP + llr_clip(level_llr)) + 4) >> 3


def soft_symbol(beat, mod):
    """16-bit soft symbol {Q[7:0], I[7:0]} of one 32-bit LLR beat."""
    llr = [signed(beat >> (8 * i), 8) for i in range(4)]
    if mod == 0:
        soft_i = llr_clip(llr[0]) * (SOFT_LEVEL // LLR_CLIP)
        soft_q = llr_clip(llr[1]) * (SOFT_LEVEL // LLR_CLIP)
    else:
        soft_i = soft_axis_16qam(llr[0], llr[1])
        soft_q = soft_axis_16qam(llr[2], llr[3])
    return (soft_i & 0xff) | ((soft_q & 0xff) << 8)


def pilot_symbol(bits):
    soft_i = -SOFT_LEVEL if bits & 1 else SOFT_LEVEL
    soft_q = -SOFT_LEVEL if bits & 2 else SOFT_LEVEL
    return soft_i, soft_q


def estimator_symbol(k, pass_num, spacing, pilot_bits, soft_words, fill):
    """Soft symbol (I, Q) that the estimator correlates with symbol k."""
    if is_pilot(k, spacing):
        return pilot_symbol(pilot_bits)
    if pass_num == 0 or k >= fill:
        return 0, 0
    word = soft_words[k]
    return signed(word, 8), signed(word >> 8, 8)


# ESTIMATOR

@dataclass
class Sums:
    real: int = 0
    imag: int = 0
    timing: int = 0
    energy: int = 0


def accumulate(sums, soft, value):
    s_i, s_q = soft
    out_i, out_q, der_i, der_q = value
    sums.real += s_i * out_i + s_q * out_q
    sums.imag += s_i * out_q - s_q * out_i
    sums.timing += s_i * der_i + s_q * der_q
    sums.energy += s_i * s_i + s_q * s_q
    return sums


def cordic_vector(x, y):
    """Return (angle, magnitude) of a vector within +-2^17, angle in 2 pi / 65536."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 0x8000
    for i, step in enumerate(CORDIC_ATAN):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return signed(z, 16), x


def cordic_rotate(phase):
    """Return (cos, sin) of a 16-bit phase, amplitude about 2^16 / 3."""
    z = phase & 0xffff
    x = CORDIC_X0
    if (z >> 14) in (1, 2):
        x = -CORDIC_X0
        z ^= 0x8000
    z = signed(z, 16)
    y = 0
    for i, step in enumerate(CORDIC_ATAN):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return (x + 2) >> 2, (y + 2) >> 2


def fits(value, limit):
    return -limit <= value < limit


@dataclass
class Update:
    timing: int
    phase: int
    cos: int
    sin: int
    corr: int


def update(sums, timing, phase, gain_timing, gain_phase):
    real, imag, shift = sums.real, sums.imag, 0
    while not (fits(real, VECTOR_LIMIT) and fits(imag, VECTOR_LIMIT)):
        real >>= 1
        imag >>= 1
        shift += 1
    angle, magnitude = cordic_vector(real, imag)
    corr = min(CORR_MAX, (magnitude << shift) >> CORR_SHIFT)

    energy, step = sums.energy, sums.timing
    while energy >= ENERGY_LIMIT:
        energy >>= 1
        step >>= 1
    step >>= gain_timing
    new_timing = clamp(timing + step, TIMING_MIN, TIMING_MAX)

    new_phase = (phase + (angle >> gain_phase)) & 0xffff
    cos, sin = cordic_rotate(new_phase)
    return Update(new_timing, new_phase, cos, sin, corr)


def initial_slot(timing, phase):
    cos, sin = cordic_rotate(phase)
    return Update(timing, phase & 0xffff, cos, sin, 0)


# ONE PASS

@dataclass
class PassResult:
    symbols: list             # (sym_data, sym_last) in order
    sums: Sums


def run_pass(words, length, timing, rate, cos, sin, order, *, pass_num=0, slot=0, mod=0,
             spacing=16, pilot_bits=0, soft_words=None, fill=0, final=False):
    symbols = []
    sums = Sums()
    for k in range(length):
        n, mu = split_position(symbol_position(timing, rate, k))
        samples = window(words, length, top_word(n))
        value = symbol_value(samples, n, mu, cos, sin, order)
        pilot = is_pilot(k, spacing)
        data = symbol_word(value[0], value[1], pilot, mod, slot, pass_num, k == 0, final)
        symbols.append((data, int(k == length - 1)))
        soft = estimator_symbol(k, pass_num, spacing, pilot_bits, soft_words, fill)
        accumulate(sums, soft, value)
    return PassResult(symbols, sums)
