import os

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import filecmp
import math
import random
import sys
import tempfile
import traceback
from fractions import Fraction
from pathlib import Path

import datapath
import framing
import gen_cases
import sched
import standin
from framing import CarrierConfig, GlobalConfig, SYNC_WORD

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


# CRC

@check
def crc_check_value():
    expect(framing.crc8_bytes(b"123456789") == 0xF4, "CRC-8 of 123456789 is not 0xF4")


# Table-driven CRC written apart from the bitwise one in the model
def crc8_table_reference(value, width):
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
        table.append(crc)
    crc = 0
    for shift in range(width - 8, -8, -8):
        crc = table[crc ^ ((value >> shift) & 0xFF)]
    return crc


@check
def crc_against_table():
    generator = random.Random(7)
    for _ in range(2000):
        value = generator.getrandbits(24)
        expect(framing.crc8_bits(value, 24) == crc8_table_reference(value, 24), f"header CRC of {value:06X}")
    for _ in range(500):
        value = generator.getrandbits(64)
        expect(framing.crc8_bits(value, 64) == crc8_table_reference(value, 64), f"check word of {value:016X}")


# HEADERS AND PARSER

@check
def header_fields():
    word = framing.burst_header(0x5A, 3, 100)
    expect(word >> 30 == 0, "burst type")
    expect((word >> 22) & 0xFF == 0x5A, "tag field")
    expect((word >> 18) & 0xF == 3, "carrier field")
    expect((word >> 9) & 0x1FF == 100, "length field")
    expect((word >> 8) & 1 == 0, "reserved bit")
    expect(word & 0xFF == crc8_table_reference(word >> 8, 24), "header CRC")
    word = framing.config_header(9)
    expect(word >> 30 == 1 and (word >> 26) & 0xF == 9 and (word >> 8) & 0x3FFFF == 0, "configuration header")
    expect(GlobalConfig().word() == 0x146, "global reset word")
    expect(CarrierConfig().word() == 16 << 3, "carrier reset word")
    expect(CarrierConfig(1, 3, 63, -128).word() == 1 | (3 << 1) | (63 << 3) | (0x80 << 9), "carrier word packing")


def payload(length, start=0):
    return [(start + index) * 0x00010003 & 0xFFFFFFFF for index in range(length)]


@check
def parser_good_burst():
    words = [0x12345678, SYNC_WORD, framing.burst_header(7, 2, 32)] + payload(32)
    writer = framing.parse_stream(words)
    expect(len(writer.completed) == 1, "one burst accepted")
    accepted = writer.completed[0]
    expect((accepted.tag, accepted.carrier, accepted.length, accepted.discarded) == (7, 2, 32, 0), "burst fields")
    expect(accepted.payload == payload(32), "payload words")
    expect(accepted.global_config == GlobalConfig() and accepted.carrier_config == CarrierConfig(), "reset configuration")


@check
def parser_discards():
    bad_headers = [
        framing.burst_header(1, 0, 64) ^ 0x01,
        framing.with_crc((2 << 22) | (1 << 14) | (64 << 1)),
        framing.with_crc((3 << 22) | (1 << 14) | (64 << 1)),
        framing.burst_header(1, 0, 64, reserved=1),
        framing.burst_header(1, 0, 31),
        framing.burst_header(1, 0, 449),
        framing.config_header(1, reserved=1),
    ]
    words = []
    for header in bad_headers:
        words += [SYNC_WORD, header, 0x00000000]
    words += [SYNC_WORD, framing.burst_header(9, 1, 448)] + payload(448)
    writer = framing.parse_stream(words)
    expect(len(writer.completed) == 1, "only the good burst is accepted")
    expect(writer.completed[0].discarded == len(bad_headers), f"discarded count {writer.completed[0].discarded}")
    expect(writer.completed[0].length == 448, "longest burst")


@check
def parser_truncation():
    words = ([SYNC_WORD, framing.burst_header(3, 0, 40)] + payload(10)
             + [SYNC_WORD, framing.burst_header(4, 0, 32)] + payload(32)
             + framing.config_packet(2, GlobalConfig(3, 2, 2), CarrierConfig(1, 0, 8, 5))[:3]
             + [SYNC_WORD, framing.burst_header(5, 2, 32)] + payload(32))
    writer = framing.parse_stream(words)
    tags = [accepted.tag for accepted in writer.completed]
    expect(tags == [4, 5], f"accepted tags {tags}")
    expect(writer.completed[0].discarded == 1, "truncated burst counted")
    expect(writer.completed[1].discarded == 1, "truncated configuration counted")
    expect(writer.completed[1].carrier_config == CarrierConfig(), "truncated configuration not applied")


@check
def parser_configuration():
    good = framing.config_packet(2, GlobalConfig(3, 2, 5), CarrierConfig(1, 2, 8, -5))
    bad_check = list(good)
    bad_check[4] ^= 0x01
    zero_passes = framing.config_packet_raw(2, GlobalConfig(0, 2, 5).word(), CarrierConfig().word())
    nine_passes = framing.config_packet_raw(2, GlobalConfig(9, 2, 5).word(), CarrierConfig().word())
    words = ([SYNC_WORD, framing.burst_header(1, 2, 32)] + payload(32)
             + good
             + [SYNC_WORD, framing.burst_header(2, 2, 32)] + payload(32)
             + bad_check + zero_passes + nine_passes
             + [SYNC_WORD, framing.burst_header(3, 2, 32)] + payload(32)
             + [SYNC_WORD, framing.burst_header(4, 1, 32)] + payload(32))
    writer = framing.parse_stream(words)
    first, second, third, fourth = writer.completed
    expect(first.global_config == GlobalConfig() and first.carrier_config == CarrierConfig(), "burst before the packet")
    expect(second.global_config == GlobalConfig(3, 2, 5), "global copy taken at the header")
    expect(second.carrier_config == CarrierConfig(1, 2, 8, -5), "carrier copy taken at the header")
    expect(third.global_config == GlobalConfig(3, 2, 5) and third.discarded == 3, "bad packets discarded and counted")
    expect(fourth.carrier_config == CarrierConfig() and fourth.global_config == GlobalConfig(3, 2, 5),
           "other carriers keep their settings")


@check
def parser_chan_reset():
    words = (framing.config_packet(0, GlobalConfig(2, 4, 1), CarrierConfig(1, 0, 4, 0))
             + [SYNC_WORD, 0x00000001]
             + [SYNC_WORD, framing.burst_header(1, 0, 32)] + payload(16)
             + [SYNC_WORD, framing.burst_header(2, 0, 32)] + payload(32))
    reset_at = 5 + 2 + 2 + 16
    writer = framing.parse_stream(words, [reset_at])
    expect([accepted.tag for accepted in writer.completed] == [2], "burst in fill abandoned")
    accepted = writer.completed[0]
    expect(accepted.discarded == 0, "discarded count cleared")
    expect(accepted.global_config == GlobalConfig() and accepted.carrier_config == CarrierConfig(),
           "configuration table back to reset values")


@check
def parser_saturation():
    words = []
    for _ in range(300):
        words += [SYNC_WORD, 0xFFFFFF00]
    words += [SYNC_WORD, framing.burst_header(1, 0, 32)] + payload(32)
    writer = framing.parse_stream(words)
    expect(writer.completed[0].discarded == 255, "discarded count saturates at 255")


# DROP RULE

DROP_TABLE = [
    (5, 5, None),
    (5, 6, "burst"),
    (6, 5, "descriptor"),
    (255, 0, "burst"),
    (0, 255, "descriptor"),
    (10, 137, "burst"),
    (137, 10, "descriptor"),
    (10, 138, "descriptor"),
    (138, 10, "descriptor"),
    (0, 128, "descriptor"),
    (128, 0, "descriptor"),
    (10, 139, "descriptor"),
    (139, 10, "burst"),
]


@check
def drop_rule_table():
    for burst_tag, desc_tag, expected in DROP_TABLE:
        side = sched.drop_side(burst_tag, desc_tag)
        expect(side == expected, f"burst {burst_tag} against descriptor {desc_tag}: {side}, expected {expected}")


@check
def pairing_sequences():
    events, waiting_bursts, waiting_descs = sched.pair([254, 255, 0, 1, 3], [254, 0, 1, 2, 3])
    expect(events == [("pair", 0, 0), ("drop burst", 1, None), ("pair", 2, 1), ("pair", 3, 2),
                      ("drop descriptor", None, 3), ("pair", 4, 4)], f"pairing events {events}")
    expect(not waiting_bursts and not waiting_descs, "nothing left waiting")
    events, waiting_bursts, waiting_descs = sched.pair([4], [132, 4])
    expect(events == [("drop descriptor", None, 0), ("pair", 0, 1)], "difference of 128 drops the descriptor")
    events, waiting_bursts, waiting_descs = sched.pair([7, 8], [7])
    expect(waiting_bursts == [1] and not waiting_descs, "a burst waits for its descriptor")


@check
def estimate_words():
    descriptor = sched.Descriptor(0x33, 5, 200, -8192, 4095)
    expect(sched.unpack_descriptor(descriptor.word()) == descriptor, "descriptor round trip")
    expect(descriptor.word() >> 47 == 0, "descriptor reserved bit")
    words = sched.desc_dropped_estimate(descriptor)
    expect(words == [0xA0000000 | (0x33 << 20) | (5 << 16), 0xE000, 0xFFF0], f"status 2 words {words}")
    words = sched.estimate_words(0, 0xFF, 15, 255, 8, -1, 0xFFFF, 40000)
    expect(words == [0x8FFFFF80, 0xFFFF, 0x7FFFFFFF], f"estimate packing {words}")
    expect(all(word >> 31 == 0 for word in words[1:]), "first-word bit only in word 0")


# DECODER STAND-IN

def symbol(i_value, q_value, modulation):
    return (i_value & 0xFFF) | ((q_value & 0xFFF) << 12) | (modulation << 25)


@check
def standin_beats():
    cases = [
        (symbol(-5, 6, 0), 0x0001FE),
        (symbol(2047, -2048, 0), 0x817F),
        (symbol(100, -400, 1), (0x0F << 24) | (0x9C << 16) | (0xC4 << 8) | 0x19),
        (symbol(-2048, 339, 1), (0xFF << 24) | (0x54 << 16) | (0x7F << 8) | 0x81),
    ]
    for sym_word, expected in cases:
        beat = standin.llr_beat(sym_word | (1 << 26) | (5 << 27))
        expect(beat == expected, f"stand-in beat of {sym_word:08X}: {beat:08X}, expected {expected:08X}")


# DECODER FAULTS

@check
def decoder_faults():
    import burst
    import numpy as np
    import stimulus
    generator = np.random.default_rng(5)
    payload, _ = stimulus.burst_payload(generator, 64, 0, 0, 8, 0, 0.3, 1.0)
    descriptor = sched.Descriptor(1, 0, 64, 300, 160)
    settings = (GlobalConfig(3, 2, 1), CarrierConfig(0, 0, 8, 0))
    clean = burst.run_burst(payload, 64, descriptor, *settings)
    extra = burst.run_burst(payload, 64, descriptor, *settings, llr_faults={0: ("extra", 9)})
    early = burst.run_burst(payload, 64, descriptor, *settings, llr_faults={0: ("early", 10)})
    expect(not clean.llr_error and extra.llr_error and early.llr_error, "a fault sets the LLR error")
    expect(extra.history == clean.history and extra.passes == clean.passes, "extra beats change nothing else")
    expect(early.passes[:2] == clean.passes[:2], "an early end changes nothing before its next update")
    expect(early.history[1] != clean.history[1], "an early end leaves zero soft symbols for the next pass")
    expect(sched.paired_status(None, descriptor, True) == sched.STATUS_LLR_ERROR, "status 3 comes first")


# FINAL-PASS FLAG

@check
def final_pass_flag():
    import burst
    import numpy as np
    import stimulus
    generator = np.random.default_rng(6)
    payload, _ = stimulus.burst_payload(generator, 64, 0, 0, 8, 0, 0.3, 1.0)
    descriptor = sched.Descriptor(1, 0, 64, 300, 160)
    for pass_count in (1, 3, 8):
        result = burst.run_burst(payload, 64, descriptor, GlobalConfig(pass_count, 4, 1),
                                 CarrierConfig(0, 0, 8, 0), llr_faults={0: ("early", 10)})
        expect(len(result.passes) == pass_count, f"{pass_count} passes expected")
        for pass_index, words in enumerate(result.passes):
            flags = {word >> 31 for word in words}
            expect(flags == {int(pass_index == pass_count - 1)},
                   f"bit 31 of pass {pass_index + 1} of {pass_count} is {sorted(flags)}")


# FARROW INTERPOLATOR

def lagrange(values, offsets, point):
    total = Fraction(0)
    slope = Fraction(0)
    for index, (value, offset) in enumerate(zip(values, offsets)):
        basis = Fraction(1)
        denominator = 1
        for other_index, other in enumerate(offsets):
            if other_index != index:
                basis *= point - other
                denominator *= offset - other
        derivative = Fraction(0)
        for skip_index, skip in enumerate(offsets):
            if skip_index == index:
                continue
            term = Fraction(1)
            for other_index, other in enumerate(offsets):
                if other_index not in (index, skip_index):
                    term *= point - other
            derivative += term
        total += Fraction(value, denominator) * basis
        slope += Fraction(value, denominator) * derivative
    return total, slope


@check
def farrow_exact_on_polynomials():
    generator = random.Random(11)
    for order in (2, 3, 4):
        offsets = datapath.TAPS[order]
        scale = 4 * datapath.COEFF_SCALE[order]
        bound = Fraction(order, 2)
        for _ in range(300):
            values = [generator.randint(-128, 127) for _ in offsets]
            _, mu = datapath.horner_point(0, generator.randrange(-128, 128), order)
            point = Fraction(mu, 1 << datapath.MU_BITS)
            y, dy = datapath.interpolate(values, mu, order)
            exact, slope = lagrange(values, offsets, point)
            expect(abs(y - scale * exact) <= bound, f"order {order} y at mu {mu}: {y} against {float(scale * exact)}")
            expect(abs(dy - scale * slope) <= bound, f"order {order} y' at mu {mu}: {dy} against {float(scale * slope)}")
        for offset in (-128, -1, 0, 127):
            _, mu = datapath.horner_point(0, offset, order)
            values = [generator.randint(-128, 127) for _ in offsets]
            y, _ = datapath.interpolate(values, mu, order)
            exact, _ = lagrange(values, offsets, Fraction(mu, 1 << datapath.MU_BITS))
            expect(abs(y - scale * exact) <= bound, f"order {order} at mu {mu}")


# TIMING DETECTOR

# Settling limits in samples, clean 448-symbol bursts
SETTLING_LIMIT = {2: 0.0625, 3: 0.15, 4: 0.04}
CLEAN_LENGTH = 448
CLEAN_ROLLOFF = 0.35


def raised_cosine(t, rolloff):
    import numpy as np
    import stimulus
    x = t / 2.0
    denominator = 1.0 - (2.0 * rolloff * x) ** 2
    singular = np.abs(denominator) < 1e-9
    shape = np.sinc(x) * np.cos(np.pi * rolloff * x) / np.where(singular, 1.0, denominator)
    shape = np.where(singular, np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff)), shape)
    return np.where(np.abs(t) <= stimulus.PULSE_SPAN, shape, 0.0)


def clean_burst(tau, modulation, theta, seed, rolloff=CLEAN_ROLLOFF):
    """Noise-free sample words and the exact soft symbols of one burst."""
    import numpy as np
    import stimulus
    generator = np.random.default_rng(seed)
    symbols = stimulus.random_symbols(generator, CLEAN_LENGTH, modulation, 0, 16)
    centres = 2.0 * np.arange(CLEAN_LENGTH) + tau
    times = np.arange(2 * CLEAN_LENGTH, dtype=float)[:, None] - centres[None, :]
    signal = raised_cosine(times, rolloff) @ symbols * np.exp(1j * theta)
    words = stimulus.pack_words(stimulus.quantize(signal.real), stimulus.quantize(signal.imag))
    peak = np.max(np.abs(symbols.real))
    soft = [(round(datapath.SOFT_LEVEL * s.real / peak) & 0xFF)
            | ((round(datapath.SOFT_LEVEL * s.imag / peak) & 0xFF) << 8) for s in symbols]
    return words, soft


def settling_point(words, soft, modulation, theta, order, timing):
    """First timing, going from the truth the way the detector pushes, at
    which the detector's sign turns or it reads zero."""
    cos, sin = datapath.cordic_rotate(round(theta / (2 * math.pi) * 65536))

    def detector(at):
        result = datapath.run_pass(words, CLEAN_LENGTH, at, 0, cos, sin, order, pass_num=1, mod=modulation,
                                   spacing=16, soft_words=soft, fill=CLEAN_LENGTH)
        return result.sums.timing

    start = detector(timing)
    if start == 0:
        return timing
    step = 32 if start > 0 else -32
    near = timing
    while abs(near + step - timing) <= 1024:
        value = detector(near + step)
        if value == 0 or (value > 0) != (start > 0):
            break
        near += step
    else:
        return None
    far = near + step
    while abs(far - near) > 1:
        middle = (near + far) // 2
        value = detector(middle)
        if value != 0 and (value > 0) == (start > 0):
            near = middle
        else:
            far = middle
    return far


@check
def timing_detector_zero():
    worst = {}
    for order in (2, 3, 4):
        for step in range(16):
            tau = step / 16
            timing = round(tau * 1024)
            for modulation, theta in ((1, 0.0), (0, math.pi / 4)):
                words, soft = clean_burst(tau, modulation, theta, 40 + step)
                settled = settling_point(words, soft, modulation, theta, order, timing)
                offset = 1.0 if settled is None else abs(settled - timing) / 1024
                worst[order] = max(worst.get(order, 0.0), offset)
    print("     largest settling offsets " + ", ".join(f"order {order} {offset:.3f}" for order, offset in worst.items()))
    for order, offset in worst.items():
        expect(offset <= SETTLING_LIMIT[order], f"order {order} settles {offset:.3f} sample off, limit {SETTLING_LIMIT[order]}")


# CLOSED LOOP

# Random clean bursts per order, and the start error of the second set
LOOP_BURSTS = 200
LOOP_START_ERROR = 300  # 2^-10 sample
LOOP_PHASE_ERROR = 400  # 2 pi / 4096
LOOP_PASSES = 8
LOOP_LONG_PASSES = 16
LOOP_WORKERS = 4


def closed_loop(words, soft, modulation, order, timing, phase, passes):
    """Final timing after the given passes at the reset gains. Pass 0 sees the
    pilots alone, and every later pass the exact soft symbols."""
    gains = GlobalConfig()
    slot = datapath.initial_slot(timing, phase)
    for pass_num in range(passes):
        result = datapath.run_pass(words, CLEAN_LENGTH, slot.timing, 0, slot.cos, slot.sin, order,
                                   pass_num=pass_num, mod=modulation, spacing=16,
                                   soft_words=soft if pass_num else None, fill=CLEAN_LENGTH if pass_num else 0)
        slot = datapath.update(result.sums, slot.timing, slot.phase, gains.timing_gain, gains.phase_gain)
    return slot.timing


def loop_errors(case):
    """Final timing errors of one burst: from the truth, and from the start
    error after the short and the long run."""
    order, seed, tau, theta, modulation, rolloff, phase, start = case
    words, soft = clean_burst(tau, modulation, theta, seed, rolloff)
    truth = round(tau * 1024)
    return (abs(closed_loop(words, soft, modulation, order, truth, phase, LOOP_PASSES) - truth),
            abs(closed_loop(words, soft, modulation, order, truth + start, phase, LOOP_PASSES) - truth),
            abs(closed_loop(words, soft, modulation, order, truth + start, phase, LOOP_LONG_PASSES) - truth))


@check
def closed_loop_settling():
    import multiprocessing
    generator = random.Random(7)
    cases = []
    for order in (2, 3, 4):
        for burst in range(LOOP_BURSTS):
            tau = generator.random()
            theta = generator.uniform(0.0, 2.0 * math.pi)
            modulation = generator.randrange(2)
            rolloff = generator.choice((0.35, 0.5))
            phase_error = generator.randint(-LOOP_PHASE_ERROR, LOOP_PHASE_ERROR)
            phase = (round(theta / (2.0 * math.pi) * 65536) + 16 * phase_error) & 0xFFFF
            start = generator.randint(-LOOP_START_ERROR, LOOP_START_ERROR)
            cases.append((order, 1000 * order + burst, tau, theta, modulation, rolloff, phase, start))
    with multiprocessing.Pool(LOOP_WORKERS) as pool:
        errors = pool.map(loop_errors, cases)
    for order in (2, 3, 4):
        worst = [max(error[column] for case, error in zip(cases, errors) if case[0] == order) / 1024
                 for column in range(3)]
        print(f"     order {order}: {worst[0]:.3f} sample from the truth after {LOOP_PASSES} passes, "
              f"{worst[1]:.3f} and {worst[2]:.3f} from up to {LOOP_START_ERROR} units off "
              f"after {LOOP_PASSES} and {LOOP_LONG_PASSES}")
        expect(worst[0] <= SETTLING_LIMIT[order],
               f"order {order} ends {worst[0]:.3f} sample from the true timing, limit {SETTLING_LIMIT[order]}")


# KEPT BURSTS

# Kept bursts handed to the core before a second fall n edges after the rise,
# for n = 1 to 12, from hand-overs at edges 3, 6, 9 and 12.
HANDED_BY_EDGE = [0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4]


@check
def kept_burst_outcomes():
    scenario = gen_cases.Scenario("kept", 11, [])
    placed = gen_cases.KIND_CORE | gen_cases.MARK_PLACED
    scenario.burst(20, 0, 40, cut=(2 + 30, placed), ahead=True)
    scenario.burst(21, 0, 40)
    scenario.burst(22, 0, 40, cut=(2 + 30, placed), ahead=True, resend=True)
    tag = 23
    for edges in range(1, 13):
        scenario.mark(gen_cases.KIND_CORE | gen_cases.MARK_LONG, second_fall=edges)
        for _ in range(5):
            scenario.burst(tag, 0, 40)
            tag += 1
    records, _, _ = gen_cases.evaluate(scenario)
    outcomes = [record.outcome for record in records]
    expect(outcomes[:3] == [gen_cases.OUTCOME_BURST_DROPPED, gen_cases.OUTCOME_ESTIMATED,
                            gen_cases.OUTCOME_ESTIMATED], f"descriptor sent before the reset: {outcomes[:3]}")
    expect(records[0].estimate == sched.burst_dropped_estimate(records[0].header), "status 1 estimate of a kept burst")
    for edges, handed in enumerate(HANDED_BY_EDGE, start=1):
        kept = outcomes[3 + 5 * (edges - 1):3 + 5 * edges]
        expected = [gen_cases.OUTCOME_DESC_DROPPED] * handed + [gen_cases.OUTCOME_ESTIMATED] * (5 - handed)
        expect(kept == expected, f"second fall after edge {edges}: outcomes {kept}, expected {expected}")


# GENERATED CASES

@check
def cases_up_to_date():
    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch) / "cases"
        gen_cases.generate(fresh)
        committed = gen_cases.CASES_DIR
        generated = sorted(path.relative_to(fresh) for path in fresh.rglob("*") if path.is_file())
        owned = {path.parts[0] for path in generated}
        present = sorted(path.relative_to(committed) for path in committed.rglob("*")
                         if path.is_file() and path.relative_to(committed).parts[0] in owned)
        differences = [str(path) for path in sorted(set(generated) ^ set(present))]
        differences += [str(path) for path in generated if path in present
                        and not filecmp.cmp(fresh / path, committed / path, shallow=False)]
        expect(not differences, f"tests/cases differs from a fresh generation: {differences[:5]}")


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"ok   {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
