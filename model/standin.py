LEVEL_THRESHOLD = 340
LLR_SHIFT = 2


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value):
    return max(-127, min(127, value))


def symbol_iq(sym_word):
    return signed(sym_word, 12), signed(sym_word >> 12, 12)


def llr_beat(sym_word):
    i_value, q_value = symbol_iq(sym_word)
    if (sym_word >> 25) & 1 == 0:
        llrs = [sat(i_value >> LLR_SHIFT), sat(q_value >> LLR_SHIFT), 0, 0]
    else:
        llrs = [sat(i_value >> LLR_SHIFT),
                sat((abs(i_value) - LEVEL_THRESHOLD) >> LLR_SHIFT),
                sat(q_value >> LLR_SHIFT),
                sat((abs(q_value) - LEVEL_THRESHOLD) >> LLR_SHIFT)]
    beat = 0
    for position, llr in enumerate(llrs):
        beat |= (llr & 0xFF) << (8 * position)
    return beat


def llr_pass(sym_words):
    return [llr_beat(word) for word in sym_words]
