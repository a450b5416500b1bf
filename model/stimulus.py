"""Lane-word stimulus for the Marten-CORR model and testbench."""

from dataclasses import dataclass, field

import numpy as np

from marten_model import (
    MARKER_SPACING,
    MASK32,
    SAMPLES_PER_WORD,
    SEQUENCE_SAMPLES,
    pack_lane_words,
    xorshift32_stream,
)

ERROR_PATTERN = 0x1FF


@dataclass
class Target:
    delay: float
    amplitude_x: complex
    amplitude_y: complex
    doppler: int
    first_sample: int = 0
    end_sample: int = None


@dataclass
class Stimulus:
    code_seed: int
    transmit_offset: int = 0
    targets: list = field(default_factory=list)
    noise_seed: int = 0x2545F491
    noise_amplitude: float = 4.0
    error_words: list = field(default_factory=list)


def chip_signs(chips, positions):
    """+1 or -1 for transmitted samples at sequence positions (two samples per chip)."""
    index = (np.asarray(positions, dtype=np.int64) % SEQUENCE_SAMPLES) >> 1
    return 1.0 - 2.0 * chips[index]


def target_signal(target, chips, transmit_offset, count):
    """Complex X and Y samples of one target, with linear interpolation of fractional delays."""
    numbers = np.arange(count, dtype=np.int64)
    whole = int(np.floor(target.delay))
    fraction = target.delay - whole
    start = numbers - whole + transmit_offset
    envelope = (1.0 - fraction) * chip_signs(chips, start) + fraction * chip_signs(chips, start - 1)

    doppler = np.uint64(target.doppler & MASK32)
    phase = (numbers.astype(np.uint64) * doppler) & np.uint64(MASK32)
    carrier = np.exp(2j * np.pi * phase.astype(np.float64) / 2.0**32)

    present = numbers >= target.first_sample
    if target.end_sample is not None:
        present &= numbers < target.end_sample
    base = envelope * carrier * present
    return target.amplitude_x * base, target.amplitude_y * base


def noise(seed, amplitude, count):
    """Triangular noise in [-amplitude, +amplitude], one byte of an xorshift32 state per lane."""
    states = xorshift32_stream(seed, count)
    lanes = []
    for lane in range(4):
        byte = (states >> np.uint32(8 * lane)) & np.uint32(0xFF)
        step = (byte & np.uint32(15)).astype(np.int64) + (byte >> np.uint32(4)).astype(np.int64) - 15
        lanes.append(step * (amplitude / 15.0))
    return np.stack(lanes)


def lane_samples(stimulus, chips, count):
    """Integer 10-bit samples [lane, n] for n = 0 .. count-1."""
    x_signal = np.zeros(count, dtype=np.complex128)
    y_signal = np.zeros(count, dtype=np.complex128)
    for target in stimulus.targets:
        x_part, y_part = target_signal(target, chips, stimulus.transmit_offset, count)
        x_signal += x_part
        y_signal += y_part
    analog = np.stack([x_signal.real, x_signal.imag, y_signal.real, y_signal.imag])
    analog += noise(stimulus.noise_seed, stimulus.noise_amplitude, count)
    return np.clip(np.floor(analog + 0.5), -512, 511).astype(np.int64)


def lane_words(stimulus, chips, word_count):
    """42-bit words [w, lane]; w = 0 is the first word of the first accepted period."""
    count = word_count * SAMPLES_PER_WORD
    samples = lane_samples(stimulus, chips, count)
    per_word = samples.reshape(4, word_count, SAMPLES_PER_WORD).transpose(1, 0, 2).copy()
    markers = (np.arange(word_count) % MARKER_SPACING) == 0
    errors = np.zeros((word_count, 4), dtype=bool)
    for word, lane in stimulus.error_words:
        if word < word_count:
            errors[word, lane] = True
            per_word[word, lane, :] = ERROR_PATTERN
    return pack_lane_words(per_word, markers, errors)
