from dataclasses import dataclass, field

SYNC_WORD = 0x1ACFFC1D
TYPE_BURST = 0
TYPE_CONFIG = 1
LENGTH_MIN = 32
LENGTH_MAX = 448
CARRIERS = 16


# CRC-8, polynomial 0x07, MSB first

def crc8_bits(value, width, crc=0):
    for bit_index in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> bit_index)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc8_bytes(data):
    crc = 0
    for byte in data:
        crc = crc8_bits(byte, 8, crc)
    return crc


# CONFIGURATION TABLE

@dataclass(frozen=True)
class GlobalConfig:
    pass_count: int = 6
    timing_gain: int = 4
    phase_gain: int = 1

    def word(self):
        return self.pass_count | (self.timing_gain << 4) | (self.phase_gain << 8)


@dataclass(frozen=True)
class CarrierConfig:
    modulation: int = 0
    pilot_symbol: int = 0  # bit 0 I negative, bit 1 Q negative
    pilot_spacing: int = 16
    rate: int = 0  # signed, 2^-14 sample per symbol

    def word(self):
        return (self.modulation
                | (self.pilot_symbol << 1)
                | (self.pilot_spacing << 3)
                | ((self.rate & 0xFF) << 9))


def decode_global(word):
    config = GlobalConfig(word & 0xF, (word >> 4) & 0xF, (word >> 8) & 0xF)
    valid = 1 <= config.pass_count <= 8 and config.phase_gain <= 7 and (word >> 12) == 0
    return config, valid


def decode_carrier(word):
    rate = (word >> 9) & 0xFF
    if rate >= 128:
        rate -= 256
    config = CarrierConfig(word & 1, (word >> 1) & 3, (word >> 3) & 0x3F, rate)
    valid = config.pilot_spacing >= 2 and (word >> 17) == 0
    return config, valid


def check_word(global_word, carrier_word):
    return crc8_bits(((global_word & 0xFFFFFFFF) << 32) | (carrier_word & 0xFFFFFFFF), 64)


# PACKET BUILDERS

def with_crc(upper):
    upper &= 0xFFFFFF
    return (upper << 8) | crc8_bits(upper, 24)


def burst_header(tag, carrier, length, reserved=0):
    return with_crc((TYPE_BURST << 22) | (tag << 14) | (carrier << 10) | (length << 1) | reserved)


def config_header(carrier, reserved=0):
    return with_crc((TYPE_CONFIG << 22) | (carrier << 18) | reserved)


def config_packet(carrier, global_config, carrier_config):
    global_word = global_config.word()
    carrier_word = carrier_config.word()
    return [SYNC_WORD, config_header(carrier), global_word, carrier_word,
            check_word(global_word, carrier_word)]


def config_packet_raw(carrier, global_word, carrier_word, check=None):
    if check is None:
        check = check_word(global_word, carrier_word)
    return [SYNC_WORD, config_header(carrier), global_word & 0xFFFFFFFF,
            carrier_word & 0xFFFFFFFF, check]


def burst_packet(tag, carrier, payload):
    return [SYNC_WORD, burst_header(tag, carrier, len(payload))] + list(payload)


# WRITER PARSER

@dataclass
class AcceptedBurst:
    tag: int
    carrier: int
    length: int
    discarded: int
    global_config: GlobalConfig
    carrier_config: CarrierConfig
    header_index: int
    payload: list = field(default_factory=list)
    last_index: int = -1


class Writer:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "hunt"
        self.global_config = GlobalConfig()
        self.carriers = [CarrierConfig() for _ in range(CARRIERS)]
        self.discarded = 0
        self.current = None
        self.config_carrier = 0
        self.config_words = []
        self.completed = []
        self.events = []

    def count_discard(self, reason, index):
        self.discarded = min(self.discarded + 1, 255)
        self.events.append((index, "discard", reason))

    def parse_header(self, word, index):
        upper = word >> 8
        if crc8_bits(upper, 24) != (word & 0xFF):
            self.count_discard("header crc", index)
            return "hunt"
        kind = (word >> 30) & 3
        if kind == TYPE_BURST:
            if (word >> 8) & 1:
                self.count_discard("burst reserved bit", index)
                return "hunt"
            length = (word >> 9) & 0x1FF
            if not LENGTH_MIN <= length <= LENGTH_MAX:
                self.count_discard("burst length", index)
                return "hunt"
            carrier = (word >> 18) & 0xF
            self.current = AcceptedBurst(
                tag=(word >> 22) & 0xFF, carrier=carrier, length=length,
                discarded=self.discarded, global_config=self.global_config,
                carrier_config=self.carriers[carrier], header_index=index)
            self.discarded = 0
            self.events.append((index, "burst header", self.current.tag))
            return "payload"
        if kind == TYPE_CONFIG:
            if (word >> 8) & 0x3FFFF:
                self.count_discard("config reserved bits", index)
                return "hunt"
            self.config_carrier = (word >> 26) & 0xF
            self.config_words = []
            return "config"
        self.count_discard("header type", index)
        return "hunt"

    def finish_config(self, index):
        global_word, carrier_word, check = self.config_words
        global_config, global_valid = decode_global(global_word)
        carrier_config, carrier_valid = decode_carrier(carrier_word)
        if check != check_word(global_word, carrier_word):
            self.count_discard("config check word", index)
        elif not (global_valid and carrier_valid):
            self.count_discard("config range", index)
        else:
            self.global_config = global_config
            self.carriers[self.config_carrier] = carrier_config
            self.events.append((index, "config", self.config_carrier))

    def push(self, word, index):
        if self.state == "hunt":
            if word == SYNC_WORD:
                self.state = "header"
            return

        if self.state == "header":
            self.state = self.parse_header(word, index)
            return

        # A sync word inside a packet truncates it and starts the next one.
        if word == SYNC_WORD:
            if self.state == "payload":
                self.current = None
            self.count_discard("truncated", index)
            self.state = "header"
            return

        if self.state == "payload":
            self.current.payload.append(word)
            if len(self.current.payload) == self.current.length:
                self.current.last_index = index
                self.completed.append(self.current)
                self.current = None
                self.state = "hunt"
            return

        if self.state == "config":
            self.config_words.append(word)
            if len(self.config_words) == 3:
                self.finish_config(index)
                self.state = "hunt"
            return


# chan_resets holds the stream indices before which chan_rst_n is applied
def parse_stream(words, chan_resets=()):
    writer = Writer()
    reset_points = set(chan_resets)
    for index, word in enumerate(words):
        if index in reset_points:
            writer_completed = writer.completed
            writer_events = writer.events
            writer.reset()
            writer.completed = writer_completed
            writer.events = writer_events
            writer.events.append((index, "chan reset", None))
        writer.push(word, index)
    return writer

