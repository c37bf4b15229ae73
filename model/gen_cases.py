import os

# One BLAS thread keeps the run light and the float sums in a fixed order.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import math
import shutil
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

import burst
import framing
import sched
import stimulus
from framing import CarrierConfig, GlobalConfig, SYNC_WORD

FORMAT_VERSION = 3
FARROW_ORDER = 2
NO_ORDINAL = 0xFFFF
KIND_CHAN = 1
KIND_CORE = 2
KIND_BOTH = 3
KIND_RESETS = 3
MARK_PLACED = 4  # core reset falls as word i - 1 is taken, with the stream running
MARK_LONG = 8  # core reset held low while the stream runs on
MARK_HELD = 16  # buffers held by the core when a placed core reset falls
RELEASES_SHIFT = 5  # estimates let out in a held segment, bits 7:5 of the kind
KEPT_BURSTS = 4  # bursts filled inside a long reset that falls again
FIRST_HANDOVER_EDGE = 3  # chan_clk edge after the rise that hands over the first kept burst
HANDOVER_SPACING = 3
OUTCOME_ESTIMATED = 0
OUTCOME_BURST_DROPPED = 1
OUTCOME_DESC_DROPPED = 2
OUTCOME_NONE = 3
FAULT_KINDS = {"early": 1, "extra": 2}
ALTERNATING_WORD = 0x80807F7F  # I and Q at +127 in the even sample, -128 in the odd
FULL_LLR = 100
CLEAN_GAIN = 0.55  # keeps a clean 16QAM burst of roll-off 0.35 inside 8 bits
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Record:
    ordinal: int
    tag: int
    carrier: int
    length: int
    descriptor: sched.Descriptor | None = None
    desc_index: int | None = None
    header: framing.AcceptedBurst | None = None
    outcome: int = OUTCOME_NONE
    removable: int = 0
    estimate: list = field(default_factory=lambda: [0, 0, 0])
    passes: list = field(default_factory=list)
    pass_count: int = 0
    modulation: int = 0
    llr_faults: dict = field(default_factory=dict)  # pass index: (kind, beats)
    known_beats: list | None = None  # beats of the transmitted bits, returned for every pass
    truth: bool = False  # final timing judged against the descriptor's timing
    handed: bool = False  # handed to the core just before a second core reset


# SCENARIO BUILDER

class Scenario:
    def __init__(self, name, seed, runs):
        self.name = name
        self.seed = seed
        self.runs = runs
        self.rng = np.random.default_rng(seed)
        self.stream = []  # (ordinal, word)
        self.descs = []  # (ordinal, Descriptor)
        self.records = []
        self.marks = []  # (kind, stream index, descriptor index, edges to a second fall)
        self.ahead = set()  # descriptors sent before the reset that keeps their burst
        self.global_config = GlobalConfig()
        self.carriers = [CarrierConfig() for _ in range(framing.CARRIERS)]
        self.truth = {}

    def emit(self, words, ordinal=NO_ORDINAL):
        self.stream.extend((ordinal, word) for word in words)

    def mark(self, kind, second_fall=0):
        desc_index = 0xFFFF if kind & KIND_RESETS == KIND_CHAN else len(self.descs)
        assert not second_fall or kind == KIND_CORE | MARK_LONG, (self.name, kind)
        self.marks.append((kind, len(self.stream), desc_index, second_fall))
        if kind & KIND_RESETS in (KIND_CHAN, KIND_BOTH):
            self.global_config = GlobalConfig()
            self.carriers = [CarrierConfig() for _ in range(framing.CARRIERS)]

    def config(self, carrier, global_config, carrier_config, cut=None):
        words = framing.config_packet(carrier, global_config, carrier_config)
        if cut is not None:
            self.emit(words[:cut])
            self.mark(KIND_CHAN)
            return
        self.emit(words)
        self.global_config = global_config
        self.carriers[carrier] = carrier_config

    def raw(self, words):
        self.emit(words)

    def extra_descriptor(self, tag, carrier=0, length=64):
        timing, phase = stimulus.coarse_estimate(self.rng, 0.0, 0.0)
        self.descs.append((NO_ORDINAL, sched.Descriptor(tag, carrier, length, timing, phase)))

    # A cut places a reset mark after the given number of packet words. A chan
    # or both reset drops the rest of the packet from the stream. With ahead,
    # the descriptor goes before the cut's core reset, and with resend it goes
    # again after it.
    def burst(self, tag, carrier, length, tau=None, theta=None, coarse=None, send=True,
              descriptor=True, desc_length=None, desc_carrier=None, header_error=False,
              truncate=None, cut=None, llr_faults=None, payload=None, clean=False,
              rolloff=stimulus.ROLLOFF, truth=False, ahead=False, resend=False):
        ordinal = len(self.records)
        record = Record(ordinal, tag, carrier, length)
        record.llr_faults = dict(llr_faults or {})
        record.truth = truth
        self.records.append(record)

        if tau is None:
            tau = float(self.rng.uniform(-2.0, 2.0))
        if theta is None:
            theta = float(self.rng.uniform(0.0, 2.0 * math.pi))
        carrier_config = self.carriers[carrier]
        if clean:
            payload, symbols = stimulus.burst_payload(
                self.rng, length, carrier_config.modulation, carrier_config.pilot_symbol,
                carrier_config.pilot_spacing, carrier_config.rate, tau, theta, noise=0.0,
                rolloff=rolloff, gain=CLEAN_GAIN)
            record.known_beats = known_beats(symbols, carrier_config.modulation)
            assert not any(clipped(word) for word in payload), (self.name, ordinal)
        elif payload is None:
            payload, _ = stimulus.burst_payload(
                self.rng, length, carrier_config.modulation, carrier_config.pilot_symbol,
                carrier_config.pilot_spacing, carrier_config.rate, tau, theta)
        if coarse is None:
            coarse = stimulus.coarse_estimate(self.rng, tau, theta)
        self.truth[ordinal] = (tau, theta, self.global_config, carrier_config)

        header = framing.burst_header(tag, carrier, length)
        if header_error:
            header ^= 0x01
        words = [SYNC_WORD, header] + payload
        if truncate is not None:
            words = words[:2 + truncate]

        desc = sched.Descriptor(tag,
                                carrier if desc_carrier is None else desc_carrier,
                                length if desc_length is None else desc_length,
                                coarse[0], coarse[1])
        if ahead:
            assert descriptor and cut is not None and cut[1] & KIND_RESETS == KIND_CORE, (self.name, ordinal)
            self.ahead.add(len(self.descs))
            self.descs.append((ordinal, desc))

        if send:
            if cut is None:
                self.emit(words, ordinal)
            else:
                count, kind = cut
                self.emit(words[:count], ordinal)
                self.mark(kind)
                if kind & KIND_RESETS == KIND_CORE:
                    self.emit(words[count:], ordinal)

        if descriptor and (resend or not ahead):
            self.descs.append((ordinal, desc))
        return ordinal


def clipped(word):
    samples = [(word >> shift) & 0xFF for shift in (0, 8, 16, 24)]
    return any(sample in (0x7F, 0x80) for sample in samples)


# A decoder that has decoded the burst returns its transmitted bits at full
# confidence, in the beat layout of the stand-in.
def known_beats(symbols, modulation):
    beats = []
    for symbol in symbols:
        if modulation == 0:
            bits = [symbol.real < 0, symbol.imag < 0]
        else:
            inner = 2.0 * stimulus.QAM16_UNIT
            bits = [symbol.real < 0, abs(symbol.real) < inner, symbol.imag < 0, abs(symbol.imag) < inner]
        beat = 0
        for position, bit in enumerate(bits):
            beat |= ((-FULL_LLR if bit else FULL_LLR) & 0xFF) << (8 * position)
        beats.append(beat)
    return beats


class KnownBitsDecoder:
    def __init__(self, beats):
        self.beats = beats

    def llr_pass(self, sym_words):
        return self.beats[:len(sym_words)]


def run_record(record, header):
    if record.known_beats is None:
        return burst.run_burst(header.payload, header.length, record.descriptor,
                               header.global_config, header.carrier_config, FARROW_ORDER,
                               record.llr_faults)

    # run_burst takes its beats from the stand-in module, which the known bits
    # replace while it runs.
    standin = burst.standin
    burst.standin = KnownBitsDecoder(record.known_beats)
    try:
        return burst.run_burst(header.payload, header.length, record.descriptor,
                               header.global_config, header.carrier_config, FARROW_ORDER,
                               record.llr_faults)
    finally:
        burst.standin = standin


# EXPECTED OUTCOMES

def epoch_of(index, bounds):
    epoch = 0
    for bound in bounds:
        if index >= bound:
            epoch += 1
    return epoch


def handed_before_second_fall(edges):
    return sum(1 for turn in range(KEPT_BURSTS)
               if FIRST_HANDOVER_EDGE + HANDOVER_SPACING * turn <= edges + 1)


def evaluate(scenario):
    words = [word for _, word in scenario.stream]
    chan_points = [index for kind, index, _, _ in scenario.marks
                   if kind & KIND_RESETS in (KIND_CHAN, KIND_BOTH)]
    writer = framing.parse_stream(words, chan_points)

    records = scenario.records
    for accepted in writer.completed:
        ordinal = scenario.stream[accepted.header_index][0]
        record = records[ordinal]
        assert record.header is None and record.tag == accepted.tag, (scenario.name, ordinal)
        _, _, global_config, carrier_config = scenario.truth[ordinal]
        assert accepted.global_config == global_config, (scenario.name, ordinal, accepted.global_config)
        assert accepted.carrier_config == carrier_config, (scenario.name, ordinal, accepted.carrier_config)
        record.header = accepted

    # A descriptor sent again after a reset stands for its record from then on.
    extras = []
    by_desc = {}
    for desc_index, (ordinal, desc) in enumerate(scenario.descs):
        if ordinal == NO_ORDINAL:
            record = Record(len(records) + len(extras), desc.tag, desc.carrier, desc.length)
            extras.append(record)
        else:
            record = records[ordinal]
        record.descriptor = desc
        record.desc_index = desc_index
        by_desc[desc_index] = record

    # Core resets split the run into epochs that pair independently. A burst
    # falls in the epoch of its last word, so one finished while core_rst_n is
    # low, with the stream running, is kept and pairs after the reset. A
    # descriptor sent before that reset is lost with the queue.
    core_marks = [(number + 1, index, desc_index, second_fall)
                  for number, (kind, index, desc_index, second_fall) in enumerate(scenario.marks)
                  if kind & KIND_RESETS in (KIND_CORE, KIND_BOTH)]
    stream_bounds = [index for _, index, _, _ in core_marks]
    desc_bounds = [desc_index for _, _, desc_index, _ in core_marks]
    completed = sorted(writer.completed, key=lambda accepted: accepted.last_index)
    for epoch in range(len(core_marks) + 1):
        epoch_bursts = [records[scenario.stream[accepted.header_index][0]]
                        for accepted in completed
                        if epoch_of(accepted.last_index, stream_bounds) == epoch]
        desc_indexes = [desc_index for desc_index in range(len(scenario.descs))
                        if epoch_of(desc_index, desc_bounds) == epoch]
        epoch_descs = [by_desc[desc_index] for desc_index in desc_indexes]
        removable = core_marks[epoch][0] if epoch < len(core_marks) else 0

        # core_rst_n falls again after the kept bursts of the previous mark
        # have been handed over for a number of edges. Those handed over are
        # the core's, so the second reset drops them without an estimate.
        second_fall = core_marks[epoch - 1][3] if epoch > 0 else 0
        if second_fall:
            assert len(epoch_bursts) > KEPT_BURSTS, (scenario.name, epoch)
            for record in epoch_bursts[:handed_before_second_fall(second_fall)]:
                record.handed = True
            epoch_bursts = [record for record in epoch_bursts if not record.handed]

        events, waiting_bursts, waiting_descs = sched.pair(
            [record.tag for record in epoch_bursts],
            [record.descriptor.tag for record in epoch_descs])
        assert not waiting_bursts, (scenario.name, epoch, waiting_bursts)
        for index in waiting_descs:
            assert removable and desc_indexes[index] in scenario.ahead, (scenario.name, epoch, index)
        for action, burst_index, desc_index in events:
            if action == "pair":
                record = epoch_bursts[burst_index]
                assert epoch_descs[desc_index] is record, (scenario.name, record.ordinal)
                record.outcome = OUTCOME_ESTIMATED
            elif action == "drop burst":
                record = epoch_bursts[burst_index]
                record.outcome = OUTCOME_BURST_DROPPED
            else:
                record = epoch_descs[desc_index]
                assert record.header is None or record.handed, (scenario.name, record.ordinal)
                record.outcome = OUTCOME_DESC_DROPPED
            record.removable = removable

    for record in records + extras:
        header = record.header
        if header is not None:
            record.pass_count = header.global_config.pass_count
            record.modulation = header.carrier_config.modulation
        if record.outcome == OUTCOME_ESTIMATED:
            result = run_record(record, header)
            record.passes = result.passes
            status = sched.paired_status(header, record.descriptor, result.llr_error)
            record.estimate = sched.estimate_words(
                status, header.tag, header.carrier, header.discarded, record.pass_count,
                result.timing, result.phase, result.corr)
        elif record.outcome == OUTCOME_BURST_DROPPED:
            record.estimate = sched.burst_dropped_estimate(header)
        elif record.outcome == OUTCOME_DESC_DROPPED:
            record.estimate = sched.desc_dropped_estimate(record.descriptor)
    return records, extras, writer


# FILE WRITING

def known_bits(record):
    return record.known_beats is not None and record.outcome == OUTCOME_ESTIMATED


def write_hex(path, values, digits):
    values = list(values) or [0]
    path.write_text("".join(f"{value:0{digits}X}\n" for value in values))


def write_scenario(scenario, records, extras, folder):
    folder.mkdir(parents=True, exist_ok=True)
    all_records = records + extras

    symbols = []
    offsets = {}
    known = []
    for record in records:
        if record.outcome == OUTCOME_ESTIMATED:
            offsets[record.ordinal] = len(symbols)
            for pass_words in record.passes:
                symbols.extend(pass_words)
            if record.known_beats is not None:
                known.extend(record.known_beats)

    burst_lines = []
    est_lines = []
    for record in all_records:
        burst_lines.append(record.tag
                           | (record.carrier << 8)
                           | (record.length << 12)
                           | (record.pass_count << 21)
                           | (record.modulation << 25)
                           | (record.outcome << 26)
                           | (int(known_bits(record)) << 28)
                           | (int(record.truth and record.outcome == OUTCOME_ESTIMATED) << 29)
                           | (offsets.get(record.ordinal, 0) << 32)
                           | (record.removable << 56))
        dropped_burst = (sched.burst_dropped_estimate(record.header)
                         if record.header is not None else [0, 0, 0])
        dropped_desc = (sched.desc_dropped_estimate(record.descriptor)
                        if record.descriptor is not None else [0, 0, 0])
        est_lines.extend(record.estimate + dropped_burst + dropped_desc)

    # The decoder stand-in applies these to the passes it returns.
    fault_lines = []
    for index, record in enumerate(all_records):
        if record.outcome != OUTCOME_ESTIMATED:
            continue
        for pass_index, (kind, beats) in sorted(record.llr_faults.items()):
            assert pass_index < record.pass_count, (scenario.name, record.ordinal, pass_index)
            fault_lines.append((index << 32) | (pass_index << 24) | (FAULT_KINDS[kind] << 16) | beats)

    stream_lines = [(ordinal << 32) | word for ordinal, word in scenario.stream]
    desc_lines = [(ordinal << 48) | desc.word() for ordinal, desc in scenario.descs]
    mark_lines = [(second_fall << 48) | (kind << 40) | (desc_index << 24) | index
                  for kind, index, desc_index, second_fall in scenario.marks]
    assert len(mark_lines) < 256 and len(symbols) < 1 << 24, scenario.name
    expected = sum(1 for record in all_records if record.outcome != OUTCOME_NONE)
    header = [FORMAT_VERSION, len(stream_lines), len(records), len(extras), len(desc_lines),
              len(symbols), len(mark_lines), expected, FARROW_ORDER, scenario.seed,
              len(fault_lines), len(known)]
    header += [0] * (16 - len(header))

    write_hex(folder / "header.hex", header, 8)
    write_hex(folder / "stream.hex", stream_lines, 12)
    write_hex(folder / "desc.hex", desc_lines, 16)
    write_hex(folder / "bursts.hex", burst_lines, 16)
    write_hex(folder / "est.hex", est_lines, 8)
    write_hex(folder / "sym.hex", symbols, 8)
    write_hex(folder / "resets.hex", mark_lines, 16)
    write_hex(folder / "faults.hex", fault_lines, 12)
    write_hex(folder / "llr.hex", known, 8)
    return header


# SCENARIOS

def workload():
    scenario = Scenario("workload", 101, ["workload", "slow_decoder", "stalls"])
    nominal = GlobalConfig(6, 4, 1)
    scenario.config(0, nominal, CarrierConfig(0, 0, 16, 0))
    scenario.config(5, nominal, CarrierConfig(1, 1, 12, 37))
    tag = 40
    for index in range(16):
        if index == 8:
            scenario.config(0, nominal, CarrierConfig(1, 2, 8, -20))
            scenario.config(5, nominal, CarrierConfig(0, 3, 20, 64))
        scenario.burst(tag, 0 if index % 2 == 0 else 5, 448)
        tag += 1
    return scenario


def reset_chan():
    scenario = Scenario("reset_chan", 202, ["reset_chan"])
    short = GlobalConfig(3, 4, 1)
    qam = CarrierConfig(1, 2, 8, 50)
    scenario.config(1, short, qam)
    scenario.burst(10, 1, 128)
    scenario.burst(11, 0, 96)
    scenario.raw([SYNC_WORD, framing.burst_header(99, 0, 64) ^ 0x80])
    scenario.burst(12, 1, 160)
    scenario.mark(KIND_CHAN)

    scenario.burst(13, 1, 64)
    scenario.raw([SYNC_WORD, framing.burst_header(98, 0, 64) ^ 0x80])
    scenario.burst(14, 0, 128, cut=(2 + 40, KIND_CHAN))
    scenario.burst(15, 0, 96)
    scenario.mark(KIND_CHAN)

    scenario.config(1, short, qam)
    scenario.burst(16, 1, 112)
    scenario.burst(17, 1, 80, cut=(2, KIND_CHAN))
    scenario.burst(18, 1, 96)
    scenario.config(1, short, qam, cut=3)
    scenario.burst(19, 1, 64)
    scenario.burst(20, 0, 72, cut=(1, KIND_CHAN))
    scenario.burst(21, 0, 128)
    scenario.mark(KIND_CHAN)

    scenario.burst(22, 0, 96)
    scenario.burst(23, 2, 64)
    scenario.mark(KIND_CHAN)
    scenario.burst(24, 0, 80)
    scenario.burst(25, 0, 448, cut=(2 + 300, KIND_CHAN))
    scenario.burst(26, 0, 96)
    scenario.burst(27, 0, 64)
    return scenario


def reset_core():
    scenario = Scenario("reset_core", 303, ["reset_core", "est_resync", "llr_reset"])
    short = GlobalConfig(3, 4, 1)
    scenario.config(0, short, CarrierConfig(0, 0, 16, 0))
    scenario.config(2, short, CarrierConfig(1, 1, 8, -40))
    tag = 100
    plan = [(3, None), (2, None), (2, 40), (2, None), (2, None), (2, 1), (3, "end")]
    carriers = [0, 2]
    for segment, (count, where) in enumerate(plan):
        for index in range(count):
            scenario.burst(tag, carriers[(tag + segment) % 2], int(scenario.rng.choice([96, 128, 160, 224])))
            tag += 1
        if where == "end":
            break
        if where is None:
            scenario.mark(KIND_CORE)
        else:
            scenario.burst(tag, carriers[tag % 2], 160, cut=(2 + where, KIND_CORE))
            tag += 1
        if segment == 3:
            scenario.config(2, GlobalConfig(2, 3, 2), CarrierConfig(1, 3, 10, 15))
    return scenario


def reset_both():
    scenario = Scenario("reset_both", 404, ["reset_both"])
    short = GlobalConfig(3, 4, 1)
    qam = CarrierConfig(1, 0, 12, -60)
    scenario.mark(KIND_BOTH)
    scenario.config(4, short, qam)
    scenario.burst(200, 4, 128)
    scenario.burst(201, 0, 96)
    scenario.mark(KIND_BOTH)

    scenario.config(4, short, qam)
    scenario.burst(202, 4, 96)
    scenario.burst(203, 4, 160, cut=(2 + 60, KIND_BOTH))
    scenario.config(4, short, qam)
    scenario.burst(204, 4, 112)
    scenario.burst(205, 0, 64)
    scenario.burst(206, 0, 96, cut=(2, KIND_BOTH))
    scenario.burst(207, 0, 128)
    scenario.burst(208, 4, 64)
    scenario.mark(KIND_BOTH)

    scenario.config(4, short, qam)
    for tag in range(209, 213):
        scenario.burst(tag, 4 if tag % 2 else 0, int(scenario.rng.choice([96, 160, 224])))
    return scenario


def errors():
    scenario = Scenario("errors", 505, ["errors"])
    short = GlobalConfig(2, 4, 1)
    qpsk = CarrierConfig(0, 0, 16, 0)
    qam = CarrierConfig(1, 3, 8, 20)
    scenario.config(15, short, CarrierConfig(1, 1, 6, 33))
    scenario.config(0, short, qpsk)
    scenario.config(7, short, qam)
    scenario.burst(249, 0, 64)

    # Bad headers: CRC, type, reserved bit, length below and above range
    scenario.burst(250, 7, 64, header_error=True)
    scenario.burst(251, 0, 48)
    scenario.raw([SYNC_WORD, framing.with_crc((framing.burst_header(89, 0, 64) >> 8) | (2 << 22))])
    scenario.raw([SYNC_WORD, framing.with_crc((framing.burst_header(89, 0, 64) >> 8) | (3 << 22))])
    scenario.raw([SYNC_WORD, framing.burst_header(90, 0, 64, reserved=1)])
    scenario.raw([SYNC_WORD, framing.burst_header(91, 0, 31)])
    scenario.raw([SYNC_WORD, framing.burst_header(92, 0, 449)])
    scenario.raw(stimulus.random_words(scenario.rng, 5))
    scenario.burst(252, 7, 96)

    # Bad configuration packets leave the settings in force
    good_global = short.word()
    good_carrier = CarrierConfig(1, 0, 4, -100).word()
    scenario.raw(framing.config_packet_raw(7, good_global, good_carrier,
                                           framing.check_word(good_global, good_carrier) ^ 0x10))
    scenario.raw(framing.config_packet_raw(7, GlobalConfig(0, 4, 1).word(), good_carrier))
    scenario.raw(framing.config_packet_raw(7, GlobalConfig(9, 4, 1).word(), good_carrier))
    scenario.raw(framing.config_packet_raw(7, GlobalConfig(2, 4, 8).word(), good_carrier))
    scenario.raw(framing.config_packet_raw(7, good_global, CarrierConfig(1, 0, 1, 0).word()))
    scenario.raw(framing.config_packet_raw(7, good_global | (1 << 20), good_carrier))
    scenario.raw(framing.config_packet_raw(7, good_global, good_carrier | (1 << 30)))
    scenario.raw([SYNC_WORD, framing.config_header(7, reserved=0x100), good_global, good_carrier,
                  framing.check_word(good_global, good_carrier)])
    scenario.raw(framing.config_packet_raw(7, good_global, good_carrier)[:3])
    scenario.burst(253, 7, 64)

    # Truncated burst, then the tag wrap with a lost descriptor
    scenario.burst(254, 0, 96, truncate=50)
    scenario.burst(255, 7, 80)
    scenario.burst(0, 0, 64, descriptor=False)
    scenario.burst(1, 7, 72)

    # Lost burst, extra descriptors, mismatched descriptors
    scenario.burst(2, 0, 64, send=False)
    scenario.burst(3, 0, 56)
    scenario.extra_descriptor(200, 3, 100)
    scenario.extra_descriptor(4 + 128, 0, 64)
    scenario.burst(4, 7, 64)
    scenario.burst(5, 0, 96, desc_length=97)
    scenario.burst(6, 7, 64, desc_carrier=0)

    # Saturating discarded count
    for _ in range(260):
        scenario.raw([SYNC_WORD, framing.burst_header(93, 0, 64) ^ 0x02])
    scenario.burst(7, 0, 48)
    scenario.burst(8, 0, 32)

    # Sync words in place of the global word and of the check word
    moved = framing.config_packet(0, short, CarrierConfig(0, 2, 9, -5))
    scenario.raw(moved[:2])
    scenario.raw(moved[:4])

    # Carrier 15 was set at the start and must keep its settings
    scenario.burst(9, 15, 64)

    # Decoder errors: early llr_last, extra beats in the final pass, and an
    # error on a mismatched descriptor, where status 3 wins over status 4
    scenario.burst(10, 0, 64, llr_faults={0: ("early", 20)})
    scenario.burst(11, 7, 96, llr_faults={1: ("extra", 5)})
    scenario.burst(12, 0, 64, desc_length=65, llr_faults={1: ("early", 63)})

    # Early llr_last beats that the bench sends while the rest of the pass
    # waits at the port. The first is in a final pass, whose slot or buffer the
    # following bursts of three passes take over. The second is in the last
    # burst's second pass, after which its final pass is issued.
    scenario.burst(13, 0, 96, llr_faults={1: ("early", 24)})
    scenario.config(0, GlobalConfig(3, 4, 1), qpsk)
    scenario.burst(14, 0, 64)
    scenario.burst(15, 0, 64)
    scenario.burst(16, 0, 64, llr_faults={1: ("early", 20)})
    return scenario


def limits():
    scenario = Scenario("limits", 606, ["limits"])
    scenario.config(3, GlobalConfig(1, 4, 1), CarrierConfig(0, 0, 2, 127))
    scenario.burst(60, 3, 32)
    scenario.burst(61, 3, 448)

    scenario.config(3, GlobalConfig(8, 0, 7), CarrierConfig(1, 2, 63, 127))
    scenario.burst(62, 3, 448, tau=7.95, coarse=(8191, 1000), llr_faults={2: ("extra", 70)})
    scenario.config(4, GlobalConfig(8, 15, 0), CarrierConfig(0, 1, 5, -128))
    scenario.burst(63, 4, 448, tau=-8.0, coarse=(-8192, 3000))
    scenario.burst(64, 4, 32, tau=-1.0)
    scenario.config(5, GlobalConfig(8, 4, 1), CarrierConfig(1, 3, 2, -128))
    scenario.burst(65, 5, 448, tau=7.9, coarse=(8191, 4095), llr_faults={4: ("early", 1)})
    scenario.burst(66, 3, 448, tau=-7.9, coarse=(-8192, 0))

    # Full-scale samples of alternating sign at mu = 255 drive y' to 2,873 at
    # an eighth of a turn, so the first pass saturates I' and Q' at both
    # limits in turn.
    scenario.config(6, GlobalConfig(3, 4, 1), CarrierConfig(0, 0, 16, 0))
    for tag, phase in ((67, 512), (68, 1536), (69, 2560), (70, 3584)):
        scenario.burst(tag, 6, 64, tau=0.0, theta=0.0, coarse=(-1, phase),
                       payload=[ALTERNATING_WORD] * 64)

    # Short bursts of three passes, whose descriptors the bench times against
    # the LLRs of the other slot.
    for tag in range(71, 81):
        scenario.burst(tag, 6, 48)

    # Clean 16QAM bursts of roll-off 0.35, each started at its true timing and
    # phase, with the decoder returning the transmitted bits. The bench holds
    # their final timing to the truth.
    scenario.config(7, GlobalConfig(8, 4, 1), CarrierConfig(1, 0, 16, 0))
    for tag, tau, phase in ((81, 0.75, 300), (82, 0.875, 1700)):
        scenario.burst(tag, 7, 448, tau=tau, theta=phase * 2.0 * math.pi / 4096.0,
                       coarse=(round(tau * 1024), phase), clean=True, rolloff=0.35, truth=True)
    return scenario


# Four segments, each from an idle block with est_ready held low. Bursts 1 to
# 4 fill every buffer, and each later burst finds its header held until the
# bench lets one estimate out, so it takes exactly the buffer just released.
# After r releases the burst being filled sits in the buffer of burst r while
# bursts r + 1 to r + 3 hold the other three, and a long core reset falls in
# its payload. It and three whole bursts after it are kept, and they fill the
# four buffers starting from the buffer of burst r. With the lowest free
# buffer taken from an idle block that is buffer r - 1, so the kept bursts
# are out of index order for r = 2 to 4 and in order for r = 1.
def kept_out_of_order(scenario):
    outer_rng, scenario.rng = scenario.rng, np.random.default_rng(709)
    tag = 218
    for releases in range(1, 5):
        for _ in range(3 + releases):
            scenario.burst(tag, 2, 40)
            tag += 1
        kind = KIND_CORE | MARK_PLACED | MARK_LONG | MARK_HELD | releases << RELEASES_SHIFT
        scenario.burst(tag, 2, 40, cut=(2 + 20, kind))
        tag += 1
        for _ in range(3):
            scenario.burst(tag, 2, 40)
            tag += 1
    scenario.rng = outer_rng


# Kept bursts whose descriptor was taken before their reset. The first is
# dropped when the next descriptor arrives, the second pairs with the copy
# sent after the reset. Then five long resets keep four bursts each and fall
# again n chan_clk edges after they rise, so that 0 to 4 of the bursts are
# handed to the core before the second fall. A fifth burst, sent after the
# last rise, drops the descriptors of those handed over.
def kept_with_descriptor(scenario):
    scenario.burst(115, 2, 64, cut=(2 + 64 - 4, KIND_CORE | MARK_PLACED), ahead=True)
    scenario.burst(116, 2, 64)
    scenario.burst(117, 2, 64, cut=(2 + 64 - 6, KIND_CORE | MARK_PLACED), ahead=True, resend=True)
    tag = 118
    for edges in (1, 2, 5, 8, 11):
        scenario.mark(KIND_CORE | MARK_LONG, second_fall=edges)
        for _ in range(KEPT_BURSTS + 1):
            scenario.burst(tag, 2, 40)
            tag += 1


def reset_fill():
    scenario = Scenario("reset_fill", 707, ["reset_fill"])
    short = GlobalConfig(2, 4, 1)
    qpsk = CarrierConfig(0, 1, 8, 12)

    # Core resets with the stream running, drawn apart from the rest so that
    # the later bursts keep their data. A long reset has four whole bursts
    # filled inside it, one in every buffer. Four long resets follow that
    # keep bursts out of fill order by index. Then one burst takes its last
    # word at each chan_clk edge from the first after the fall of core_rst_n
    # to the third after its rise. Every one of them is kept and pairs after
    # its reset.
    sweep_rng, scenario.rng = scenario.rng, np.random.default_rng(708)
    scenario.config(2, GlobalConfig(1, 4, 1), CarrierConfig())
    scenario.mark(KIND_CORE | MARK_LONG)
    for tag in range(100, 104):
        scenario.burst(tag, 2, 40)
    kept_out_of_order(scenario)
    for edge in range(1, 12):
        scenario.burst(103 + edge, 2, 64, cut=(2 + 64 - edge, KIND_CORE | MARK_PLACED))
    kept_with_descriptor(scenario)
    scenario.rng = sweep_rng

    tag = 150
    # Every kind against every chan_clk phase of the fill handshake: the
    # marks follow the end of a burst, and the bench takes phase n mod 8 at
    # the n-th of them. A block starts with four bursts, so that the bursts
    # left by the chan resets before it have been estimated.
    for kind in (KIND_CHAN, KIND_CORE, KIND_BOTH):
        for number in range(8):
            scenario.config(1, short, qpsk)
            for _ in range(4 if number == 0 else 1 + number % 2):
                scenario.burst(tag, 1, int(scenario.rng.choice([32, 48, 64])))
                tag += 1
            scenario.mark(kind)

    # Four bursts hold all four buffers while their estimates wait, then a
    # core reset, both resets and a chan reset. The first two find every fill
    # toggle at 1. The chan reset comes last, because its held buffers are
    # only released once the estimates are taken after it.
    for kind in (KIND_CORE, KIND_BOTH, KIND_CHAN):
        scenario.config(1, short, qpsk)
        for _ in range(4):
            scenario.burst(tag, 1, 48)
            tag += 1
        scenario.mark(kind)

    scenario.config(1, short, qpsk)
    for _ in range(3):
        scenario.burst(tag, 1, 64)
        tag += 1
    return scenario


SCENARIOS = [workload, reset_chan, reset_core, reset_both, errors, limits, reset_fill]

OUTCOME_NAMES = {0: "estimated", 1: "burst dropped", 2: "descriptor dropped", 3: "none"}


def write_readme(summaries, cases_dir):
    lines = [
        "Test cases",
        "==========",
        "",
        "The folders in the table below are generated, with this file, by",
        "``python3 model/gen_cases.py`` from the reference model. Do not edit them by",
        "hand. Their format is described in the reference model note, section Case",
        "files.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Folder",
        "     - Bench runs",
        "     - Stream words",
        "     - Bursts",
        "     - Extra descriptors",
        "     - Symbol words",
        "     - Reset marks",
    ]
    for name, runs, header in summaries:
        lines += [
            f"   * - {name}",
            f"     - {', '.join(runs)}",
            f"     - {header[1]}",
            f"     - {header[2]}",
            f"     - {header[3]}",
            f"     - {header[5]}",
            f"     - {header[6]}",
        ]
    (cases_dir / "README.rst").write_text("\n".join(lines) + "\n")


# Other test inputs share tests/cases/, so only folders holding a header.hex are
# replaced.
def generate(cases_dir, verbose=False):
    cases_dir.mkdir(parents=True, exist_ok=True)
    for folder in cases_dir.iterdir():
        if (folder / "header.hex").is_file():
            shutil.rmtree(folder)

    summaries = []
    for build in SCENARIOS:
        scenario = build()
        records, extras, _ = evaluate(scenario)
        header = write_scenario(scenario, records, extras, cases_dir / scenario.name)
        summaries.append((scenario.name, scenario.runs, header))
        print(f"{scenario.name}: {header[1]} stream words, {header[2]} bursts, "
              f"{header[3]} extra, {header[4]} descriptors, {header[5]} symbols, "
              f"{header[6]} resets")
        if verbose:
            for record in records + extras:
                print(f"  {record.ordinal:3d} tag {record.tag:3d} len {record.length:3d} "
                      f"{OUTCOME_NAMES[record.outcome]:18s} removable {record.removable} "
                      f"est {' '.join(f'{word:08X}' for word in record.estimate)}")
    write_readme(summaries, cases_dir)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    generate(arguments.out, arguments.verbose)


if __name__ == "__main__":
    main()
