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


# Closed loop of one paired burst: pass p sends the burst at the slot's timing
# and phase, the decoder stand-in answers, the soft symbols feed pass p + 1.
def run_burst(words, length, descriptor, global_config, carrier_config, order=3):
    slot = datapath.initial_slot(datapath.signed(descriptor.slot_timing(), 16),
                                 descriptor.slot_phase())
    soft_words = None
    fill = 0
    passes = []
    history = []
    for pass_num in range(global_config.pass_count):
        result = datapath.run_pass(
            words, length, slot.timing, carrier_config.rate, slot.cos, slot.sin, order,
            pass_num=pass_num, slot=0, mod=carrier_config.modulation,
            spacing=carrier_config.pilot_spacing, pilot_bits=carrier_config.pilot_symbol,
            soft_words=soft_words, fill=fill)
        sym_words = [data for data, _ in result.symbols]
        passes.append(sym_words)

        slot = datapath.update(result.sums, slot.timing, slot.phase,
                               global_config.timing_gain, global_config.phase_gain)
        history.append((slot.timing, slot.phase, slot.corr))

        beats = standin.llr_pass(sym_words)
        soft_words = [datapath.soft_symbol(beat, carrier_config.modulation) for beat in beats]
        fill = len(soft_words)
    return BurstResult(passes, slot.timing, slot.phase, slot.corr, history)
