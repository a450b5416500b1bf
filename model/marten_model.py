"""Bit-exact reference model of the Marten-CORR datapath and track control."""

from dataclasses import dataclass, field

import numpy as np

SAMPLES_PER_WORD = 4
SAMPLES_PER_PERIOD = 2048
PERIODS_PER_DWELL = 16
SAMPLES_PER_DWELL = SAMPLES_PER_PERIOD * PERIODS_PER_DWELL
WORDS_PER_DWELL = SAMPLES_PER_DWELL // SAMPLES_PER_WORD
SEQUENCE_SAMPLES = 16384
SEQUENCE_CHIPS = SEQUENCE_SAMPLES // 2
CODE_WORDS = SEQUENCE_CHIPS // 32
MARKER_SPACING = 256
BIN_STEP = 1 << 17

MASK32 = 0xFFFFFFFF
PHASE_MODULUS = 1 << 22

TWIDDLES = [
    (16384, 0),
    (15137, -6270),
    (11585, -11585),
    (6270, -15137),
    (0, -16384),
    (-6270, -15137),
    (-11585, -11585),
    (-15137, -6270),
]


# Pseudo-random sources

def xorshift32_step(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def xorshift32_stream(seed, count):
    """Successive xorshift32 states after each step, as uint32."""
    if seed & MASK32 == 0:
        raise ValueError("xorshift32 seed must be non-zero")
    state = seed & MASK32
    values = np.empty(count, dtype=np.uint32)
    for index in range(count):
        state ^= (state << 13) & MASK32
        state ^= state >> 17
        state ^= (state << 5) & MASK32
        values[index] = state
    return values


def code_chips(seed):
    """The 8,192-chip sequence, one chip per step from bit 31."""
    return (xorshift32_stream(seed, SEQUENCE_CHIPS) >> 31).astype(np.int64)


def code_memory(chips):
    """Code SRAM image: word a holds chips 32a to 32a + 31, chip 32a + j in bit j."""
    words = []
    for address in range(CODE_WORDS):
        word = 0
        for bit in range(32):
            word |= int(chips[32 * address + bit]) << bit
        words.append(word)
    return words


# Saturation and shifts

def saturate(values, low, high):
    return np.clip(values, low, high)


def narrow(sums, shift):
    """sat16(S >>> SHIFT)."""
    return saturate(np.asarray(sums, dtype=np.int64) >> shift, -32768, 32767)


# NCO and derotator

def quarter_table():
    index = np.arange(256)
    values = 16383.0 * np.sin((2 * index + 1) * np.pi / 1024.0)
    return np.floor(values + 0.5).astype(np.int64)


QUARTER_TABLE = quarter_table()


def sine_cosine(theta):
    """Table sine and cosine of 32-bit phases, scaled by 16383."""
    theta = np.asarray(theta, dtype=np.uint64)
    quadrant = (theta >> np.uint64(30)).astype(np.int64)
    index = ((theta >> np.uint64(22)) & np.uint64(255)).astype(np.int64)
    direct = QUARTER_TABLE[index]
    mirror = QUARTER_TABLE[255 - index]
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirror, -direct], -mirror)
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirror, -direct, -mirror], direct)
    return sine, cosine


def derotate(sample_i, sample_q, sine, cosine):
    """Rotate by e^(-j theta) with round-half-up and the symmetric 12-bit clamp."""
    sample_i = np.asarray(sample_i, dtype=np.int64)
    sample_q = np.asarray(sample_q, dtype=np.int64)
    out_i = (sample_i * cosine + sample_q * sine + 2048) >> 12
    out_q = (sample_q * cosine - sample_i * sine + 2048) >> 12
    return saturate(out_i, -2047, 2047), saturate(out_q, -2047, 2047)


def nco_phases(theta_start, frequency, count):
    steps = np.arange(count, dtype=np.uint64)
    return (np.uint64(theta_start) + steps * np.uint64(frequency)) & np.uint64(MASK32)


# Code generator

def code_bits(sample_numbers, phase, chips):
    """b(n) for samples of one dwell run at code phase P (14.8)."""
    phase_integer = (phase >> 8) & (SEQUENCE_SAMPLES - 1)
    offset = (np.asarray(sample_numbers, dtype=np.int64) - phase_integer) % SEQUENCE_SAMPLES
    word = offset >> 6
    bit = (offset >> 1) & 31
    return chips[32 * word + bit]


# Doppler FFT and power

def bit_reverse4(value):
    return int(f"{value:04b}"[::-1], 2)


def fft16(real, imag):
    """Fixed-point radix-2 DIT FFT over the last axis (16 points)."""
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    order = [bit_reverse4(index) for index in range(16)]
    inverse = np.argsort(order)
    value_re = real[..., inverse].copy()
    value_im = imag[..., inverse].copy()
    for stage in range(4):
        span = 1 << stage
        for group in range(0, 16, 2 * span):
            for offset in range(span):
                twiddle_re, twiddle_im = TWIDDLES[offset * 8 // span]
                top = group + offset
                bottom = top + span
                a_re = value_re[..., top].copy()
                a_im = value_im[..., top].copy()
                b_re = value_re[..., bottom]
                b_im = value_im[..., bottom]
                u_re = (b_re * twiddle_re - b_im * twiddle_im + 8192) >> 14
                u_im = (b_re * twiddle_im + b_im * twiddle_re + 8192) >> 14
                value_re[..., top] = a_re + u_re
                value_im[..., top] = a_im + u_im
                value_re[..., bottom] = a_re - u_re
                value_im[..., bottom] = a_im - u_im
    return value_re, value_im


def bin_power(x_re, x_im, y_re, y_im):
    terms = [np.asarray(part, dtype=np.int64) >> 5 for part in (x_re, x_im, y_re, y_im)]
    return sum(term * term for term in terms)


# Peak search

def neighbours(power):
    """Early, late, lower-bin and upper-bin neighbours of every (lag, bin)."""
    zeros = np.zeros((1, power.shape[1]), dtype=power.dtype)
    early = np.concatenate([zeros, power[:-1]], axis=0)
    late = np.concatenate([power[1:], zeros], axis=0)
    lower = np.roll(power, 1, axis=1)
    upper = np.roll(power, -1, axis=1)
    return early, late, lower, upper


def peak_search(power, threshold):
    early, late, lower, upper = neighbours(power)
    found = (power > threshold) & (power >= early) & (power >= late) & (power >= lower) & (power >= upper)
    detections = [(int(lag), int(bin_index), int(power[lag, bin_index])) for lag, bin_index in zip(*np.nonzero(found))]
    flat = int(np.argmax(power))
    lag, bin_index = divmod(flat, power.shape[1])
    peak = Peak(
        lag=lag,
        bin=bin_index,
        power=int(power[lag, bin_index]),
        early=int(early[lag, bin_index]),
        late=int(late[lag, bin_index]),
        lower=int(lower[lag, bin_index]),
        upper=int(upper[lag, bin_index]),
    )
    return detections, peak


@dataclass
class Peak:
    lag: int
    bin: int
    power: int
    early: int
    late: int
    lower: int
    upper: int


# Track control

def frac(first, second):
    """sign(A - B) * floor(|A - B| * 256 / (A + B)), 0 when A + B = 0."""
    total = first + second
    if total == 0:
        return 0
    difference = first - second
    magnitude = abs(difference) * 256 // total
    return magnitude if difference >= 0 else -magnitude


def signed_bin(bin_index):
    return bin_index if bin_index < 8 else bin_index - 16


@dataclass
class Config:
    shift: int = 0
    release_delay: int = 18
    code_step: int = None
    acq_threshold: int = 0x00100000
    track_threshold: int = 0x00080000
    det_threshold: int = 0x00100000
    loss_dwells: int = 4
    gains: int = 0x11
    code_phase_init: int = 0
    nco_init: int = 0
    control: int = 0x1

    def step_samples(self, lags):
        """CODE_STEP in samples; left at its reset value (None) it is LAGS."""
        value = lags if self.code_step is None else self.code_step
        return value & (SEQUENCE_SAMPLES - 1)

    @property
    def code_gain(self):
        return (self.gains & 7) or 1

    @property
    def freq_gain(self):
        return ((self.gains >> 4) & 7) or 1

    @property
    def loss_limit(self):
        return (self.loss_dwells & 15) or 1

    @property
    def track_enable(self):
        return bool(self.control & 1)


@dataclass
class DwellRecord:
    number: int
    mode: int
    epoch: int
    phase: int
    frequency: int
    shift: int
    det_threshold: int


@dataclass
class TrackState:
    mode: int = 0
    epoch: int = 0
    loss_count: int = 0
    next_phase: int = 0
    next_frequency: int = 0

    def reset(self, config):
        self.epoch = 0
        self.load_init(config)

    def restart(self, config):
        self.epoch ^= 1
        self.load_init(config)

    def load_init(self, config):
        self.mode = 0
        self.loss_count = 0
        self.next_phase = (config.code_phase_init & (SEQUENCE_SAMPLES - 1)) << 8
        self.next_frequency = config.nco_init & MASK32

    def update(self, record, peak, config, lags):
        """Apply one dwell's results; returns the name of the case taken.

        next_phase still holds the setting of the dwell in flight, P(d+1), which is where an
        acquisition step starts. Centring, track and the step out of a lost track start from
        the dwell's own setting.
        """
        if record.epoch != self.epoch:
            return "ignored"
        step = config.step_samples(lags) << 8
        centre = lags // 2
        bins = signed_bin(peak.bin)

        if self.mode == 0:
            if peak.power > config.acq_threshold and config.track_enable:
                self.next_phase = (record.phase + (peak.lag - centre) * 256) % PHASE_MODULUS
                self.next_frequency = (record.frequency + bins * BIN_STEP) & MASK32
                self.enter(1)
                return "acquired"
            self.next_phase = (self.next_phase + step) % PHASE_MODULUS
            self.next_frequency = record.frequency
            return "step"

        if peak.power >= config.track_threshold:
            code_error = (peak.lag - centre) * 256 + frac(peak.late, peak.early)
            freq_error = bins * 256 + frac(peak.upper, peak.lower)
            self.next_phase = (record.phase + (code_error >> config.code_gain)) % PHASE_MODULUS
            self.next_frequency = (record.frequency + ((freq_error << 9) >> config.freq_gain)) & MASK32
            self.loss_count = 0
            return "track"
        if self.loss_count + 1 < config.loss_limit:
            self.loss_count += 1
            return "weak"
        self.next_phase = (record.phase + step) % PHASE_MODULUS
        self.next_frequency = record.frequency
        self.enter(0)
        return "lost"

    def enter(self, mode):
        self.mode = mode
        self.epoch ^= 1
        self.loss_count = 0


# Lane words

def pack_lane_words(samples, markers, errors):
    """42-bit lane words from samples [words, lanes, 4], marker and error flags."""
    fields = np.asarray(samples, dtype=np.int64) & 0x3FF
    words = np.zeros(fields.shape[:2], dtype=np.uint64)
    for slot in range(SAMPLES_PER_WORD):
        words |= fields[:, :, slot].astype(np.uint64) << np.uint64(10 * slot)
    words |= np.asarray(markers, dtype=np.uint64)[:, None] << np.uint64(40)
    words |= np.asarray(errors, dtype=np.uint64) << np.uint64(41)
    return words


def unpack_lane_words(words):
    """Samples per lane, oldest first, with error-flagged words zeroed."""
    words = np.asarray(words, dtype=np.uint64)
    slots = []
    for slot in range(SAMPLES_PER_WORD):
        field_value = ((words >> np.uint64(10 * slot)) & np.uint64(0x3FF)).astype(np.int64)
        slots.append(np.where(field_value >= 512, field_value - 1024, field_value))
    samples = np.stack(slots, axis=-1)
    error = ((words >> np.uint64(41)) & np.uint64(1)).astype(bool)
    samples[error] = 0
    return samples.transpose(1, 0, 2).reshape(words.shape[1], -1)


# Whole block

@dataclass
class DwellResult:
    record: DwellRecord
    detections: list
    peak: Peak
    action: str = ""
    sums: np.ndarray = field(default=None, repr=False)
    power: np.ndarray = field(default=None, repr=False)


def correlate(samples, bits, lags):
    """Exact 23-bit sums [component, lag, period] of one dwell.

    samples is [4, dwell samples], bits holds b(n) from LAGS samples before the dwell.
    """
    signs = 1 - 2 * bits.astype(np.int64)
    windows = np.lib.stride_tricks.sliding_window_view(signs, SAMPLES_PER_DWELL)
    chain = windows[lags - np.arange(lags)]
    chain = chain.reshape(lags, PERIODS_PER_DWELL, SAMPLES_PER_PERIOD)
    blocks = samples.reshape(4, PERIODS_PER_DWELL, SAMPLES_PER_PERIOD)
    return np.einsum("kpn,cpn->ckp", chain, blocks)


def dwell_power(narrowed):
    x_re, x_im = fft16(narrowed[0], narrowed[1])
    y_re, y_im = fft16(narrowed[2], narrowed[3])
    return bin_power(x_re, x_im, y_re, y_im)


def detection_word(dwell, lag, bin_index, power):
    return (0x1 << 60) | ((dwell & 0xFFFF) << 44) | ((lag & 0x3F) << 38) | ((bin_index & 0xF) << 32) | (power & MASK32)


def summary_words(result):
    record = result.record
    peak = result.peak
    dwell = (record.number & 0xFFFF) << 44
    delivered = min(len(result.detections), 1023)
    code_index = (record.phase >> 19) & 7
    first = (0x2 << 60) | dwell | (record.mode << 43) | (code_index << 40) | ((record.phase & 0x3FFFFF) << 18) | delivered
    second = (0x3 << 60) | dwell | ((peak.lag & 0x3F) << 38) | ((peak.bin & 0xF) << 34) | (record.frequency & MASK32)
    third = (0x4 << 60) | dwell | (peak.power & MASK32)
    return [(0, first), (0, second), (1, third)]


def stream_words(result):
    words = [(0, detection_word(result.record.number, lag, bin_index, power)) for lag, bin_index, power in result.detections]
    return words + summary_words(result)


def run(lane_words, chips, config, dwells, lags=56, shift_change=None, keep_arrays=False):
    """Run dwells 0 .. dwells-1 of one read schedule from its first lane word.

    shift_change is (first dwell, new SHIFT) or None. Returns the dwell results,
    the stream words as (tlast, tdata) and the final track state.
    """
    samples = unpack_lane_words(lane_words)
    needed = dwells * SAMPLES_PER_DWELL
    if samples.shape[1] < needed:
        raise ValueError("not enough lane words for the dwells asked for")

    track = TrackState()
    track.reset(config)
    results = []
    pending = None
    theta = 0
    previous_bits = np.zeros(lags, dtype=np.int64)

    for dwell in range(dwells):
        shift = config.shift & 7
        if shift_change is not None and dwell >= shift_change[0]:
            shift = shift_change[1] & 7
        record = DwellRecord(
            number=dwell,
            mode=track.mode,
            epoch=track.epoch,
            phase=track.next_phase,
            frequency=track.next_frequency,
            shift=shift,
            det_threshold=config.det_threshold,
        )

        # results of the previous dwell arrive during this one
        if pending is not None:
            pending.action = track.update(pending.record, pending.peak, config, lags)

        # derotation
        start = dwell * SAMPLES_PER_DWELL
        block = samples[:, start:start + SAMPLES_PER_DWELL]
        sine, cosine = sine_cosine(nco_phases(theta, record.frequency, SAMPLES_PER_DWELL))
        theta = (theta + SAMPLES_PER_DWELL * record.frequency) & MASK32
        x_i, x_q = derotate(block[0], block[1], sine, cosine)
        y_i, y_q = derotate(block[2], block[3], sine, cosine)
        derotated = np.stack([x_i, x_q, y_i, y_q])

        # code chain
        numbers = np.arange(start, start + SAMPLES_PER_DWELL)
        bits = code_bits(numbers, record.phase, chips)
        chain_bits = np.concatenate([previous_bits, bits])
        previous_bits = bits[-lags:]

        # sums, narrowing, FFT, peak
        sums = correlate(derotated, chain_bits, lags)
        narrowed = narrow(sums, shift)
        power = dwell_power(narrowed)
        detections, peak = peak_search(power, record.det_threshold)
        result = DwellResult(record=record, detections=detections, peak=peak)
        if keep_arrays:
            result.sums = sums
            result.power = power
        results.append(result)
        pending = result

    pending.action = track.update(pending.record, pending.peak, config, lags)

    words = []
    for result in results:
        words.extend(stream_words(result))
    return results, words, track
