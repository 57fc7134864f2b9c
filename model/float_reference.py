"""Vasteras-PAPR floating-point reference."""

import numpy as np

GRID_POINTS = 1024
TONES = 256
FULL_SCALE = 32768.0
BINS = np.concatenate([np.arange(128), np.arange(896, 1024)])


def to_complex(tones):
    """Convert (I, Q) integer tones to complex values with 1.0 at full scale."""
    array = np.asarray(tones, dtype=float)
    return (array[:, 0] + 1j * array[:, 1]) / FULL_SCALE


def to_lsb(values):
    return [(v.real * FULL_SCALE, v.imag * FULL_SCALE) for v in values]


def clamp_complex(values, low, high):
    return np.clip(values.real, low, high) + 1j * np.clip(values.imag, low, high)


def time_signal(values):
    """Oversampled time signal of 256 tones, with the block's 1/1,024 scaling."""
    spectrum = np.zeros(GRID_POINTS, dtype=complex)
    spectrum[BINS] = values
    return np.fft.ifft(spectrum)


def process_symbol(tones, config, trace=None):
    """Return the 256 output tones as complex values (1.0 at full scale).

    The algorithm is that of the bit-exact model with every quantization left
    out: no table, no rounding, no noise shift and no noise saturation. The
    correction and the output saturate at full scale, and data tones clamp at
    the spill cap, as in the block.
    """
    x = to_complex(tones)
    threshold = config.threshold / FULL_SCALE
    step = config.step / FULL_SCALE
    cap_low = -min(config.spill_cap, 32768) / FULL_SCALE
    cap_high = min(config.spill_cap, 32767) / FULL_SCALE
    full_low, full_high = -1.0, 32767 / FULL_SCALE
    reserved = np.array([config.reserved(t) for t in range(TONES)], dtype=bool)

    correction = np.zeros(TONES, dtype=complex)
    for iteration in range(config.iterations):
        # Load and inverse transform
        signal = time_signal(clamp_complex(x + correction, full_low, full_high))

        # Clip
        magnitude = np.abs(signal)
        clipped = magnitude > threshold
        noise = np.zeros(GRID_POINTS, dtype=complex)
        noise[clipped] = signal[clipped] * (threshold / magnitude[clipped] - 1.0)

        # Forward transform and projection
        update = correction + step * np.fft.fft(noise)[BINS]
        correction = np.where(reserved, clamp_complex(update, full_low, full_high),
                              clamp_complex(update, cap_low, cap_high))
        if trace is not None:
            trace.append((iteration, signal, noise, correction.copy()))
    return clamp_complex(x + correction, full_low, full_high)
