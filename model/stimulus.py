import numpy as np

from framing import SYNC_WORD

QPSK_AMPLITUDE = 80.0
QAM16_UNIT = 36.0
NOISE_SIGMA = 1.5
ROLLOFF = 0.5
PULSE_SPAN = 12.0  # samples each side
COARSE_TIMING_ERROR = 200  # 2^-10 sample
COARSE_PHASE_ERROR = 40  # 2 pi / 4096


# Raised-cosine pulse at two samples per symbol, t in samples
def pulse(t, rolloff=ROLLOFF):
    x = t / 2.0
    denominator = 1.0 - (2.0 * rolloff * x) ** 2
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    shape = np.sinc(x) * np.cos(np.pi * rolloff * x) / safe
    limit = np.pi / 4.0 * np.sinc(1.0 / (2.0 * rolloff))
    shape = np.where(singular, limit, shape)
    return np.where(np.abs(t) <= PULSE_SPAN, shape, 0.0)


def pilot_point(modulation, pilot_symbol):
    scale = QPSK_AMPLITUDE if modulation == 0 else 3.0 * QAM16_UNIT
    real = -scale if pilot_symbol & 1 else scale
    imag = -scale if pilot_symbol & 2 else scale
    return complex(real, imag)


def random_symbols(rng, length, modulation, pilot_symbol, spacing):
    if modulation == 0:
        levels = np.array([-1.0, 1.0]) * QPSK_AMPLITUDE
    else:
        levels = np.array([-3.0, -1.0, 1.0, 3.0]) * QAM16_UNIT
    real = rng.choice(levels, size=length)
    imag = rng.choice(levels, size=length)
    symbols = real + 1j * imag
    symbols[::spacing] = pilot_point(modulation, pilot_symbol)
    return symbols


def quantize(values):
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def pack_words(samples_i, samples_q):
    samples = (samples_i & 0xFF) | ((samples_q & 0xFF) << 8)
    return [int(samples[2 * k]) | (int(samples[2 * k + 1]) << 16)
            for k in range(len(samples) // 2)]


# Burst payload: symbol k is centred on sample 2k + tau + k * rate / 2^14,
# rotated by theta, with light noise, quantized to 8-bit I and Q.
def burst_payload(rng, length, modulation, pilot_symbol, spacing, rate, tau, theta,
                  noise=NOISE_SIGMA, rolloff=ROLLOFF, gain=1.0):
    symbols = random_symbols(rng, length, modulation, pilot_symbol, spacing)
    centres = 2.0 * np.arange(length) + tau + np.arange(length) * rate / 16384.0
    sample_index = np.arange(2 * length, dtype=float)
    signal = pulse(sample_index[:, None] - centres[None, :], rolloff) @ symbols
    signal = signal * gain * np.exp(1j * theta)
    while True:
        noisy = signal + noise * (rng.standard_normal(signal.shape)
                                  + 1j * rng.standard_normal(signal.shape))
        words = pack_words(quantize(noisy.real), quantize(noisy.imag))
        if SYNC_WORD not in words:
            return words, symbols


def coarse_estimate(rng, tau, theta):
    timing = int(round(tau * 1024)) + int(rng.integers(-COARSE_TIMING_ERROR, COARSE_TIMING_ERROR + 1))
    timing = max(-8192, min(8191, timing))
    phase = int(round(theta / (2 * np.pi) * 4096)) + int(rng.integers(-COARSE_PHASE_ERROR, COARSE_PHASE_ERROR + 1))
    return timing, phase % 4096


def random_words(rng, count):
    words = [int(word) for word in rng.integers(0, 1 << 32, size=count, dtype=np.uint64)]
    return [word ^ 1 if word == SYNC_WORD else word for word in words]
