from dataclasses import dataclass

STATUS_ESTIMATED = 0
STATUS_BURST_DROPPED = 1
STATUS_DESC_DROPPED = 2
STATUS_LLR_ERROR = 3
STATUS_MISMATCH = 4


# DESCRIPTORS

@dataclass(frozen=True)
class Descriptor:
    tag: int
    carrier: int
    length: int
    timing: int  # signed, 2^-10 sample, -8192..8191
    phase: int  # 2 pi / 4096, 0..4095

    def word(self):
        return (self.tag
                | (self.carrier << 8)
                | (self.length << 12)
                | ((self.timing & 0x3FFF) << 21)
                | (self.phase << 35))

    def slot_timing(self):
        return self.timing & 0xFFFF

    def slot_phase(self):
        return (self.phase << 4) & 0xFFFF


def unpack_descriptor(word):
    timing = (word >> 21) & 0x3FFF
    if timing >= 0x2000:
        timing -= 0x4000
    return Descriptor(word & 0xFF, (word >> 8) & 0xF, (word >> 12) & 0x1FF,
                      timing, (word >> 35) & 0xFFF)


# DROP RULE

def tag_older(a, b):
    return 1 <= (b - a) % 256 <= 127


def drop_side(burst_tag, desc_tag):
    if burst_tag == desc_tag:
        return None
    if tag_older(burst_tag, desc_tag):
        return "burst"
    return "descriptor"


# Merge of the full-buffer queue and the descriptor queue. The result does not
# depend on arrival times, only on the order within each queue.
def pair(burst_tags, desc_tags):
    events = []
    burst_index = 0
    desc_index = 0
    while burst_index < len(burst_tags) and desc_index < len(desc_tags):
        side = drop_side(burst_tags[burst_index], desc_tags[desc_index])
        if side is None:
            events.append(("pair", burst_index, desc_index))
            burst_index += 1
            desc_index += 1
        elif side == "burst":
            events.append(("drop burst", burst_index, None))
            burst_index += 1
        else:
            events.append(("drop descriptor", None, desc_index))
            desc_index += 1
    waiting_bursts = list(range(burst_index, len(burst_tags)))
    waiting_descs = list(range(desc_index, len(desc_tags)))
    return events, waiting_bursts, waiting_descs


# ESTIMATE WORDS

def estimate_words(status, tag, carrier, discarded=0, passes=0, timing=0, phase=0, corr=0):
    word0 = ((1 << 31)
             | (status << 28)
             | (tag << 20)
             | (carrier << 16)
             | (discarded << 8)
             | (passes << 4))
    word1 = timing & 0xFFFF
    word2 = (min(corr, 0x7FFF) << 16) | (phase & 0xFFFF)
    return [word0, word1, word2]


def burst_dropped_estimate(burst):
    return estimate_words(STATUS_BURST_DROPPED, burst.tag, burst.carrier, burst.discarded)


def desc_dropped_estimate(descriptor):
    return estimate_words(STATUS_DESC_DROPPED, descriptor.tag, descriptor.carrier,
                          timing=descriptor.slot_timing(), phase=descriptor.slot_phase())


def paired_status(burst, descriptor, llr_error=False):
    if llr_error:
        return STATUS_LLR_ERROR
    if descriptor.length != burst.length or descriptor.carrier != burst.carrier:
        return STATUS_MISMATCH
    return STATUS_ESTIMATED
