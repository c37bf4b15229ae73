import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import datapath as dp  # noqa: E402


def sample_word(rng, amplitude):
    value = 0
    for byte in range(4):
        value |= (rng.randint(-amplitude, amplitude) & 0xff) << (8 * byte)
    return value


def derivative_limits(words, length, timing, rate, cos, sin, order):
    limit = 1 << (dp.OUT_BITS - 1)
    count = 0
    for k in range(length):
        n, mu = dp.split_position(dp.symbol_position(timing, rate, k))
        samples = dp.window(words, length, dp.top_word(n))
        _, _, der_i, der_q = dp.symbol_value(samples, n, mu, cos, sin, order)
        count += (der_i in (limit - 1, -limit)) + (der_q in (limit - 1, -limit))
    return count


def alternating_case(order, quadrant):
    """Full-scale samples of alternating sign at the mu of the largest y' and
    an eighth of a turn into the quadrant."""
    taps = len(dp.TAPS[order])
    best = max((abs(dp.interpolate([(127, -128)[(i + start) % 2] for i in range(taps)],
                                   dp.horner_point(0, mu, order)[1], order)[1]), mu)
               for mu in range(-128, 128) for start in (0, 1))
    timing = 4 * best[1]
    phase = 8192 + 16384 * quadrant
    return timing, phase


def write_hex(path, values, digits):
    path.write_text("".join(f"{v & ((1 << (4 * digits)) - 1):0{digits}x}\n" for v in values))


def main():
    out = Path(sys.argv[1])
    order = int(sys.argv[2])
    seed = int(sys.argv[3])
    saturate = len(sys.argv) > 4
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)

    length = rng.choice([32, 33, 100, 448, rng.randint(32, 448)])
    timing = rng.choice([-8192, 8191, rng.randint(-8192, 8191)])
    rate = rng.randint(-128, 127)
    phase = rng.randint(0, 65535)
    mod = rng.randint(0, 1)
    spacing = rng.randint(2, 63)
    pilot_bits = rng.randint(0, 3)
    gain_timing = rng.randint(0, 15)
    gain_phase = rng.randint(0, 7)
    amplitude = rng.choice([20, 60, 127])
    words = [sample_word(rng, amplitude) for _ in range(length)]

    # LARGEST DERIVATIVE CASE
    if saturate:
        length = 448
        timing, phase = alternating_case(order, int(sys.argv[4]))
        rate = 0
        gain_timing = 4
        words = [0x80807F7F] * length

    early = rng.random() < 0.3
    fill = rng.randint(1, length - 1) if early else length
    beats = [rng.getrandbits(32) for _ in range(fill)]

    slot = dp.initial_slot(timing, phase)
    first = dp.run_pass(words, length, slot.timing, rate, slot.cos, slot.sin, order, pass_num=0,
                        mod=mod, spacing=spacing, pilot_bits=pilot_bits)
    after0 = dp.update(first.sums, slot.timing, slot.phase, gain_timing, gain_phase)
    soft = [dp.soft_symbol(b, mod) for b in beats] + [0] * (length - fill)
    second = dp.run_pass(words, length, after0.timing, rate, after0.cos, after0.sin, order,
                         pass_num=1, mod=mod, spacing=spacing, pilot_bits=pilot_bits,
                         soft_words=soft, fill=fill, final=True)
    after1 = dp.update(second.sums, after0.timing, after0.phase, gain_timing, gain_phase)

    saturated = (derivative_limits(words, length, slot.timing, rate, slot.cos, slot.sin, order)
                 + derivative_limits(words, length, after0.timing, rate, after0.cos, after0.sin, order))
    params = [length, timing & 0xffff, rate & 0xff, phase, mod, spacing, pilot_bits, gain_timing,
              gain_phase, fill, saturated]
    write_hex(out / "params.hex", params, 8)
    write_hex(out / "words.hex", words, 8)
    write_hex(out / "beats.hex", beats + [0] * (length - fill), 8)
    write_hex(out / "pass0.hex", [d | (last << 32) for d, last in first.symbols], 9)
    write_hex(out / "pass1.hex", [d | (last << 32) for d, last in second.symbols], 9)
    estimates = []
    for u in (slot, after0, after1):
        estimates += [u.timing & 0xffff, u.phase, u.cos & 0xffff, u.sin & 0xffff, u.corr]
    write_hex(out / "estimates.hex", estimates, 8)


if __name__ == "__main__":
    main()
