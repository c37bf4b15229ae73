from dataclasses import dataclass

import datapath
import standin


@dataclass
class BurstResult:
    passes: list  # sym_data words of each pass, slot bit 0
    timing: int
    phase: int
    corr: int
    history: list  # (timing, phase, corr) after each update
    llr_error: bool = False


# Closed loop of one paired burst: pass p sends the burst at the slot's timing
# and phase, the decoder stand-in answers, the soft symbols feed pass p + 1.
# llr_faults maps a pass index to ("early", beats) or ("extra", beats).
def run_burst(words, length, descriptor, global_config, carrier_config, order=3, llr_faults=None):
    slot = datapath.initial_slot(datapath.signed(descriptor.slot_timing(), 16),
                                 descriptor.slot_phase())
    soft_words = None
    fill = 0
    passes = []
    history = []
    llr_error = False
    faults = llr_faults or {}
    for pass_num in range(global_config.pass_count):
        result = datapath.run_pass(
            words, length, slot.timing, carrier_config.rate, slot.cos, slot.sin, order,
            pass_num=pass_num, slot=0, mod=carrier_config.modulation,
            spacing=carrier_config.pilot_spacing, pilot_bits=carrier_config.pilot_symbol,
            soft_words=soft_words, fill=fill, final=pass_num == global_config.pass_count - 1)
        sym_words = [data for data, _ in result.symbols]
        passes.append(sym_words)

        slot = datapath.update(result.sums, slot.timing, slot.phase,
                               global_config.timing_gain, global_config.phase_gain)
        history.append((slot.timing, slot.phase, slot.corr))

        beats = standin.llr_pass(sym_words)

        # An early llr_last leaves the rest of the pass unwritten. Extra beats
        # are dropped, so only the status shows them.
        if pass_num in faults:
            kind, count = faults[pass_num]
            llr_error = True
            if kind == "early":
                beats = beats[:count]

        soft_words = [datapath.soft_symbol(beat, carrier_config.modulation) for beat in beats]
        fill = len(soft_words)
    return BurstResult(passes, slot.timing, slot.phase, slot.corr, history, llr_error)
