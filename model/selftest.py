#!/usr/bin/env python3
"""Checks of the Marten-CORR reference model against direct formulas."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import marten_model as model  # noqa: E402
from cases import scenarios  # noqa: E402
from stimulus import Stimulus, Target, lane_words  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def direct_bit(chips, sample, phase):
    """b(n) straight from the chip sequence: the chip at (n - P_int) mod 16384, two samples per chip."""
    return int(chips[((sample - (phase >> 8)) % 16384) // 2])


# Sources and memories

@check
def xorshift32_known_value():
    assert model.xorshift32_step(2463534242) == 723471715
    stream = model.xorshift32_stream(2463534242, 3)
    state = 2463534242
    for value in stream:
        state = model.xorshift32_step(state)
        assert int(value) == state


@check
def code_memory_layout():
    chips = model.code_chips(0xACE1)
    words = model.code_memory(chips)
    assert len(words) == 256
    for chip in (0, 1, 31, 32, 4095, 8191):
        assert (words[chip // 32] >> (chip % 32)) & 1 == chips[chip]


@check
def code_bits_against_sequence():
    chips = model.code_chips(0xACE1)
    rng = np.random.default_rng(1)
    for _ in range(20):
        phase = int(rng.integers(0, 1 << 22))
        samples = rng.integers(0, 400000, 50)
        bits = model.code_bits(samples, phase, chips)
        for sample, bit in zip(samples, bits):
            assert bit == direct_bit(chips, int(sample), phase)


# NCO and derotator

@check
def quarter_table_formula():
    for index in range(256):
        exact = 16383 * math.sin((2 * index + 1) * math.pi / 1024)
        assert model.QUARTER_TABLE[index] == math.floor(exact + 0.5)
        assert abs(exact - round(exact)) > 1e-6
    mirror = [math.floor(16383 * math.cos((2 * index + 1) * math.pi / 1024) + 0.5) for index in range(256)]
    assert list(model.QUARTER_TABLE[::-1]) == mirror


@check
def sine_cosine_at_bin_centres():
    rng = np.random.default_rng(2)
    theta = rng.integers(0, 1 << 32, 4000, dtype=np.uint64)
    sine, cosine = model.sine_cosine(theta)
    for value, s, c in zip(theta.tolist(), sine.tolist(), cosine.tolist()):
        angle = ((value >> 22) + 0.5) * 2 * math.pi / 1024
        assert s == math.floor(16383 * math.sin(angle) + 0.5)
        assert c == math.floor(16383 * math.cos(angle) + 0.5)


@check
def derotator_against_complex_rotation():
    rng = np.random.default_rng(3)
    theta = rng.integers(0, 1 << 32, 5000, dtype=np.uint64)
    sample_i = rng.integers(-300, 300, 5000)
    sample_q = rng.integers(-300, 300, 5000)
    sine, cosine = model.sine_cosine(theta)
    out_i, out_q = model.derotate(sample_i, sample_q, sine, cosine)
    angle = ((theta >> np.uint64(22)).astype(np.float64) + 0.5) * 2 * np.pi / 1024
    exact = (sample_i + 1j * sample_q) * np.exp(-1j * angle) * 16383 / 4096
    assert np.max(np.abs(out_i - exact.real)) <= 0.75
    assert np.max(np.abs(out_q - exact.imag)) <= 0.75


@check
def derotator_clamp_symmetric():
    sine, cosine = model.sine_cosine(np.full(4, 1 << 29, dtype=np.uint64))
    out_i, out_q = model.derotate(np.array([511, -512, 511, -512]), np.array([511, -512, -512, 511]), sine, cosine)
    assert out_i[:2].tolist() == [2047, -2047]
    assert out_q[2:].tolist() == [-2047, 2047]


@check
def nco_phase_wraps():
    phases = model.nco_phases(0xFFFFFFF0, 0x10, 3)
    assert phases.tolist() == [0xFFFFFFF0, 0, 0x10]


# Sums and narrowing

@check
def narrowing_monotonic_clamp():
    sums = np.arange(-(1 << 22), 1 << 22, 7, dtype=np.int64)
    for shift in range(8):
        narrowed = model.narrow(sums, shift)
        assert np.all(np.diff(narrowed) >= 0)
        assert narrowed.min() >= -32768 and narrowed.max() <= 32767
        inside = (sums // (1 << shift) >= -32768) & (sums // (1 << shift) <= 32767)
        assert np.array_equal(narrowed[inside], sums[inside] // (1 << shift))
        assert np.all(narrowed[~inside] == np.where(sums[~inside] < 0, -32768, 32767))


@check
def sums_fit_23_bits():
    bits = np.zeros(model.SAMPLES_PER_DWELL + 56, dtype=np.int64)
    samples = np.full((4, model.SAMPLES_PER_DWELL), 2047, dtype=np.int64)
    samples[1] = -2047
    sums = model.correlate(samples, bits, 56)
    assert sums.max() == 2047 * 2048 == 4192256 and sums.min() == -4192256
    assert sums.max() < (1 << 22)


@check
def correlator_against_direct_sum():
    chips = model.code_chips(0xBEEF)
    lags = 44
    rng = np.random.default_rng(4)
    samples = rng.integers(-2047, 2048, (4, model.SAMPLES_PER_DWELL))
    previous_phase = 12345 << 8
    phase = 777 << 8
    start = model.SAMPLES_PER_DWELL
    numbers = np.arange(start - lags, start + model.SAMPLES_PER_DWELL)
    bits = np.where(numbers < start, model.code_bits(numbers, previous_phase, chips), model.code_bits(numbers, phase, chips))
    sums = model.correlate(samples, bits, lags)
    for lag in (0, 1, 17, lags - 1):
        for period in (0, 15):
            total = np.zeros(4, dtype=np.int64)
            for offset in range(period * 2048, period * 2048 + 2048):
                sample = start + offset - lag
                bit = direct_bit(chips, sample, previous_phase if sample < start else phase)
                total += samples[:, offset] * (1 - 2 * bit)
            assert np.array_equal(sums[:, lag, period], total), (lag, period)


# Doppler FFT and peak search

def fft_bound(real, imag):
    """Worst error of the fixed-point FFT from rounding and twiddle quantization."""
    magnitude = float(np.max(np.hypot(real, imag)))
    error = 0.0
    for stage in range(4):
        twiddle_error = 0.5 * math.sqrt(2) / 16384
        error = 2 * error + 0.5 * math.sqrt(2) + magnitude * (2 ** stage) * twiddle_error
    return error


@check
def fft_against_numpy():
    rng = np.random.default_rng(5)
    for trial in range(300):
        scale = [32768, 1000, 5][trial % 3]
        real = rng.integers(-scale, scale, 16)
        imag = rng.integers(-scale, scale, 16)
        out_re, out_im = model.fft16(real, imag)
        reference = np.fft.fft(real + 1j * imag)
        error = np.max(np.abs(out_re + 1j * out_im - reference))
        assert error <= fft_bound(real, imag), (trial, error)
        assert np.max(np.abs(out_re)) < (1 << 21) and np.max(np.abs(out_im)) < (1 << 21)


def recursive_fft(values):
    """Even-odd split with the specified butterfly rounding, as plain integer pairs."""
    size = len(values)
    if size == 1:
        return list(values)
    even = recursive_fft(values[0::2])
    odd = recursive_fft(values[1::2])
    output = [None] * size
    for index in range(size // 2):
        twiddle_re, twiddle_im = model.TWIDDLES[index * 16 // size]
        b_re, b_im = odd[index]
        u_re = (b_re * twiddle_re - b_im * twiddle_im + 8192) >> 14
        u_im = (b_re * twiddle_im + b_im * twiddle_re + 8192) >> 14
        a_re, a_im = even[index]
        output[index] = (a_re + u_re, a_im + u_im)
        output[index + size // 2] = (a_re - u_re, a_im - u_im)
    return output


@check
def fft_bit_exact_against_recursive_form():
    rng = np.random.default_rng(8)
    for _ in range(200):
        real = rng.integers(-32768, 32768, 16)
        imag = rng.integers(-32768, 32768, 16)
        out_re, out_im = model.fft16(real, imag)
        expected = recursive_fft(list(zip(real.tolist(), imag.tolist())))
        assert list(zip(out_re.tolist(), out_im.tolist())) == expected


@check
def fft_twiddles_match_formula():
    for index, (real, imag) in enumerate(model.TWIDDLES):
        angle = -2 * math.pi * index / 16
        assert real == round(16384 * math.cos(angle)) and imag == round(16384 * math.sin(angle))


@check
def fft_vectorized_matches_single():
    rng = np.random.default_rng(6)
    real = rng.integers(-32768, 32768, (7, 16))
    imag = rng.integers(-32768, 32768, (7, 16))
    block_re, block_im = model.fft16(real, imag)
    for row in range(7):
        single_re, single_im = model.fft16(real[row], imag[row])
        assert np.array_equal(block_re[row], single_re) and np.array_equal(block_im[row], single_im)


@check
def power_shift_and_bound():
    assert model.bin_power(-1, -1, -33, 31) == 1 + 1 + 4 + 0
    worst = model.bin_power(741455, -741455, 741455, -741455)
    assert worst < (1 << 32)


@check
def peak_search_neighbour_rules():
    power = np.zeros((8, 16), dtype=np.int64)
    power[3, 5] = 100
    power[3, 6] = 100
    power[0, 0] = 50
    power[0, 15] = 40
    power[7, 2] = 30
    power[6, 2] = 29
    detections, peak = model.peak_search(power, 29)
    assert detections == [(0, 0, 50), (3, 5, 100), (3, 6, 100), (7, 2, 30)]
    assert (peak.lag, peak.bin, peak.power) == (3, 5, 100)
    assert (peak.early, peak.late, peak.lower, peak.upper) == (0, 0, 0, 100)
    detections, _ = model.peak_search(power, 100)
    assert detections == []


@check
def clean_target_peaks_at_lag_and_bin():
    chips = model.code_chips(0x600D)
    for lag, bin_index in ((28, 3), (5, 13), (50, 0)):
        phase = 4000
        target = Target(phase + lag, 150 + 0j, 0 + 120j, (bin_index << 17) + 0x123456 - 0x123456)
        stimulus = Stimulus(code_seed=0x600D, targets=[target], noise_amplitude=0.0)
        words = lane_words(stimulus, chips, model.WORDS_PER_DWELL)
        config = model.Config(shift=6, code_phase_init=phase, det_threshold=0x00100000)
        results, _, _ = model.run(words, chips, config, 1, 56)
        peak = results[0].peak
        assert (peak.lag, peak.bin) == (lag, bin_index), (peak.lag, peak.bin)
        assert [(item[0], item[1]) for item in results[0].detections] == [(lag, bin_index)]


# Track control

@check
def frac_edge_cases():
    assert model.frac(0, 0) == 0
    assert model.frac(5, 5) == 0
    assert model.frac(7, 0) == 256
    assert model.frac(0, 7) == -256
    assert model.frac(3, 1) == 128
    assert model.frac(1, 3) == -128
    assert model.frac(2, 1) == 85 and model.frac(1, 2) == -85
    big = (1 << 32) - 1
    assert model.frac(big, big - 1) == 0
    assert model.frac(big, 1) == 255
    for first, second in ((10, 3), (123456, 654321), (1, 1000000)):
        assert model.frac(first, second) == -model.frac(second, first)
        assert model.frac(first, second) == int(math.copysign(abs(first - second) * 256 // (first + second), first - second))


def make_peak(lag, bin_index, power, early=0, late=0, lower=0, upper=0):
    return model.Peak(lag, bin_index, power, early, late, lower, upper)


def make_record(track, phase=1000 << 8, frequency=0):
    return model.DwellRecord(0, track.mode, track.epoch, phase, frequency, 0, 0)


@check
def track_table_rows():
    config = model.Config(code_step=56, acq_threshold=100, track_threshold=50, loss_dwells=2, gains=0x21)
    track = model.TrackState()
    track.reset(config)

    # acquisition step from the setting of the dwell in flight
    track.next_phase = 1020 << 8
    assert track.update(make_record(track), make_peak(10, 0, 100), config, 56) == "step"
    assert track.next_phase == (1020 + 56) << 8 and track.mode == 0

    epoch = track.epoch
    record = make_record(track, frequency=0x10)
    assert track.update(record, make_peak(31, 14, 101), config, 56) == "acquired"
    assert track.next_phase == (1000 + 3) << 8 and track.next_frequency == (0x10 - 2 * (1 << 17)) & model.MASK32
    assert track.mode == 1 and track.epoch != epoch
    assert track.update(record, make_peak(28, 0, 1000), config, 56) == "ignored"

    record = make_record(track, frequency=0)
    assert track.update(record, make_peak(27, 15, 60, early=3, late=1, lower=1, upper=3), config, 56) == "track"
    assert track.next_phase == (1000 << 8) + ((-256 - 128) >> 1)
    assert track.next_frequency == ((-256 + 128) * 512 >> 2) & model.MASK32

    kept = (track.next_phase, track.next_frequency)
    assert track.update(record, make_peak(0, 0, 49), config, 56) == "weak"
    assert (track.next_phase, track.next_frequency) == kept and track.loss_count == 1
    assert track.update(record, make_peak(0, 0, 49), config, 56) == "lost"
    assert track.mode == 0 and track.next_phase == (1000 + 56) << 8


@check
def step_base_by_case():
    """Acquisition steps start from the newest setting, every other update from the dwell's own."""
    own = 1000 << 8
    newest = 1040 << 8
    cases = (
        (0, 0x1, make_peak(5, 0, 10), "step", newest + (40 << 8)),
        (0, 0x0, make_peak(5, 0, 500), "step", newest + (40 << 8)),
        (0, 0x1, make_peak(5, 0, 500), "acquired", own + ((5 - 20) << 8)),
        (1, 0x1, make_peak(20, 0, 500), "track", own),
        (1, 0x1, make_peak(20, 0, 10), "lost", own + (40 << 8)),
    )
    for mode, control, peak, action, phase in cases:
        config = model.Config(code_step=40, acq_threshold=100, track_threshold=50, loss_dwells=1, control=control)
        track = model.TrackState()
        track.reset(config)
        track.mode = mode
        track.next_phase = newest
        record = make_record(track, phase=own)
        assert track.update(record, peak, config, 40) == action, (mode, control, action)
        assert track.next_phase == phase, (action, track.next_phase >> 8)


@check
def code_step_reset_value_is_lags():
    for lags in (40, 56, 64):
        assert model.Config().step_samples(lags) == lags
    assert model.Config(code_step=0).step_samples(40) == 0
    assert model.Config(code_step=16384 + 12).step_samples(40) == 12


@check
def track_settings_wrap_and_defaults():
    config = model.Config(code_step=56, acq_threshold=0, loss_dwells=0, gains=0, control=0)
    assert config.loss_limit == 1 and config.code_gain == 1 and config.freq_gain == 1
    track = model.TrackState()
    track.reset(config)
    track.next_phase = (16383 << 8) + 7
    record = make_record(track, phase=(16383 << 8) + 7)
    assert track.update(record, make_peak(40, 0, 1 << 31), config, 56) == "step"
    assert track.next_phase == (55 << 8) + 7


def dwell_settings(config, lags, peak_of, dwells, restart_dwell=None):
    """Dwell records of the model's two-dwell pipeline, with peaks given per record.

    A restart at restart_dwell acts at that dwell's latch point, as CONTROL.RESTART does.
    """
    track = model.TrackState()
    track.reset(config)
    records = []
    pending = None
    for dwell in range(dwells):
        if dwell == restart_dwell:
            track.restart(config)
        record = model.DwellRecord(dwell, track.mode, track.epoch, track.next_phase, track.next_frequency, 0, 0)
        if pending is not None:
            track.update(pending, peak_of(pending), config, lags)
        records.append(record)
        pending = record
    return records


def window_peak(targets, lags, power=1000):
    """Peak of a window: a strong peak at the lag of the first target inside it, else nothing."""
    def peak_of(record):
        start = record.phase >> 8
        for delay, first, end in targets:
            lag = (delay - start) % model.SEQUENCE_SAMPLES
            if lag < lags and first <= record.number < end:
                return make_peak(lag, 0, power)
        return make_peak(0, 0, 0)
    return peak_of


@check
def one_new_phase_a_dwell():
    """Review row E1: CODE_STEP 40, CODE_PHASE_INIT 0, TRACK_EN clear, target at 210."""
    config = model.Config(code_step=40, acq_threshold=100, control=0)
    records = dwell_settings(config, 40, window_peak([(210, 0, 99)], 40), 10)
    phases = [record.phase >> 8 for record in records]
    assert phases == [0, 0, 40, 80, 120, 160, 200, 240, 280, 320], phases
    assert all(record.mode == 0 for record in records)


@check
def dwells_to_centre():
    """A target k windows from CODE_PHASE_INIT is found by dwell k + 1 and centred at dwell k + 3."""
    for lags in (40, 56):
        for k in range(1, 7):
            config = model.Config(acq_threshold=100, track_threshold=50, code_phase_init=300)
            delay = 300 + k * lags + 10
            records = dwell_settings(config, lags, window_peak([(delay, 0, 99)], lags), k + 5)
            found = [record.number for record in records if record.mode == 0 and window_peak([(delay, 0, 99)], lags)(record).power]
            centred = [record.number for record in records if record.mode == 1]
            assert found[0] == k + 1, (lags, k, found)
            assert centred[0] == k + 3 and (records[k + 3].phase >> 8) == delay - lags // 2, (lags, k, centred)


@check
def first_phase_twice_after_restart_and_loss():
    lags = 40
    config = model.Config(acq_threshold=100, track_threshold=50, loss_dwells=1, code_phase_init=1000)

    # lock at dwell 1 on a target at the window centre, gone from dwell 4 on: dwell 4 loses it
    records = dwell_settings(config, lags, window_peak([(1020, 0, 4)], lags), 12)
    phases = [record.phase >> 8 for record in records]
    modes = [record.mode for record in records]
    assert modes == [0, 0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0], modes
    assert phases[6] == phases[4] + lags and phases[7] == phases[6], phases
    assert [phases[dwell + 1] - phases[dwell] for dwell in range(7, 11)] == [lags] * 4, phases

    # restart at dwell 5 while stepping: the dwell in flight is dropped
    config = model.Config(code_step=40, acq_threshold=100, code_phase_init=5000)
    records = dwell_settings(config, lags, window_peak([], lags), 10, restart_dwell=5)
    phases = [record.phase >> 8 for record in records]
    assert phases == [5000, 5000, 5040, 5080, 5120, 5000, 5000, 5040, 5080, 5120], phases


def dirichlet_powers(offset):
    """Powers of bins -1, 0, +1 for a tone offset bins from bin 0 (16-point rectangular window)."""
    def response(bin_index):
        distance = offset - bin_index
        if abs(distance) < 1e-12:
            return 16.0
        return abs(math.sin(math.pi * distance) / math.sin(math.pi * distance / 16))
    return [int(1e6 * response(bin_index) ** 2) for bin_index in (-1, 0, 1)]


@check
def frequency_loop_settles_for_every_gain():
    for gain in range(1, 8):
        config = model.Config(track_threshold=0, gains=gain << 4, control=1)
        track = model.TrackState(mode=1)
        truth = int(0.45 * model.BIN_STEP)
        settings = [0, 0]
        errors = []
        for dwell in range(2, 80):
            frequency = settings[dwell - 2]
            offset = ((truth - frequency + (1 << 31)) % (1 << 32) - (1 << 31)) / model.BIN_STEP
            errors.append(abs(offset))
            lower, centre, upper = dirichlet_powers(offset)
            record = model.DwellRecord(dwell, 1, track.epoch, 0, frequency, 0, 0)
            track.update(record, make_peak(28, 0, centre, lower=lower, upper=upper), config, 56)
            settings.append(track.next_frequency)
        assert all(later <= earlier + 1e-6 for earlier, later in zip(errors, errors[2:])), gain
        assert errors[-1] < (0.02 if gain <= 4 else 0.75 * errors[0]), (gain, errors[-1])


@check
def track_cases_settle():
    for scenario in scenarios(56):
        if not scenario.settle:
            continue
        chips = model.code_chips(scenario.stimulus.code_seed)
        words = lane_words(scenario.stimulus, chips, scenario.dwells * model.WORDS_PER_DWELL)
        results, _, track = model.run(words, chips, scenario.config, scenario.dwells, 56)
        assert track.mode == 1
        for result in results[2:]:
            assert result.peak.lag == 28, scenario.name
        final = results[-1].peak
        assert abs(model.signed_bin(final.bin) * 256 + model.frac(final.upper, final.lower)) <= 40, scenario.name
        assert abs(model.frac(final.late, final.early)) < 128, scenario.name


# Lanes and stream words

@check
def lane_words_round_trip():
    rng = np.random.default_rng(7)
    samples = rng.integers(-512, 512, (300, 4, 4))
    markers = (np.arange(300) % 256) == 0
    errors = np.zeros((300, 4), dtype=bool)
    errors[17, 2] = True
    words = model.pack_lane_words(samples, markers, errors)
    assert int(words[0, 0]) >> 40 == 1 and int(words[17, 2]) >> 40 == 2
    unpacked = model.unpack_lane_words(words)
    expected = samples.transpose(1, 0, 2).reshape(4, -1).copy()
    expected[2, 68:72] = 0
    assert np.array_equal(unpacked, expected)
    assert int(words[5, 1]) & 0x3FF == int(samples[5, 1, 0]) & 0x3FF


@check
def stream_word_fields():
    record = model.DwellRecord(0x1234, 1, 0, (6153 << 8) | 0x5A, 0xFFFE0000, 6, 0)
    result = model.DwellResult(record, [(40, 3, 0xDEADBEEF)], make_peak(28, 15, 0x12345678))
    words = model.stream_words(result)
    assert [last for last, _ in words] == [0, 0, 0, 1]
    assert words[0][1] == 0x1123_4A03_DEAD_BEEF
    summary = words[1][1]
    assert summary >> 60 == 2 and (summary >> 44) & 0xFFFF == 0x1234 and (summary >> 43) & 1 == 1
    assert (summary >> 40) & 7 == 3 and (summary >> 18) & 0x3FFFFF == (6153 << 8) | 0x5A
    assert (summary >> 10) & 0xFF == 0 and summary & 0x3FF == 1
    assert words[2][1] == (3 << 60) | (0x1234 << 44) | (28 << 38) | (15 << 34) | 0xFFFE0000
    assert words[3][1] == (4 << 60) | (0x1234 << 44) | 0x12345678


@check
def acquire_case_settings():
    scenario = [item for item in scenarios(56) if item.name == "acquire"][0]
    chips = model.code_chips(scenario.stimulus.code_seed)
    words = lane_words(scenario.stimulus, chips, scenario.dwells * model.WORDS_PER_DWELL)
    results, _, _ = model.run(words, chips, scenario.config, scenario.dwells, 56)
    phases = [result.record.phase >> 8 for result in results]
    step = scenario.config.code_step
    start = scenario.config.code_phase_init
    assert phases[:6] == [start, start, start + step, start + 2 * step, start + 3 * step, start + 4 * step], phases
    assert phases[6] == phases[7] == start + 3 * step + results[4].peak.lag - 28
    assert [result.record.mode for result in results] == [0, 0, 0, 0, 0, 0, 1, 1]
    assert results[6].peak.lag == 28


def main():
    passed = 0
    failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception as error:
            failed += 1
            detail = f"{type(error).__name__} {error}".strip()
            print(f"FAIL {function.__name__}: {detail}")
        else:
            passed += 1
            print(f"PASS {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
