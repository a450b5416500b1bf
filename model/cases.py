"""Test scenarios for the Marten-CORR testbench, generated for one LAGS value."""

import cmath
from dataclasses import dataclass, field

from marten_model import BIN_STEP, MASK32, SEQUENCE_SAMPLES, Config
from stimulus import Stimulus, Target

PURPOSES = {
    "dense": "four targets at scattered lags and bins over a threshold near the sidelobe floor, so detections "
             "cover most lags and bins; odd RELEASE_DELAY and a small SHIFT that keeps the sums' low bits",
    "track_strong": "strong target 4.1 samples and 0.4 bin off centre, centred at acquisition and settled by the track loop",
    "track_weak": "the track_strong geometry 30 dB weaker with the same gains, settling the same way",
    "acquire": "acquisition steps by CODE_STEP from the newest setting, finds the target three windows from "
               "CODE_PHASE_INIT at dwell 4, 10 whole lags off centre, centres it at dwell 6 and holds track",
    "shift_change": "two targets in track while SHIFT changes from 5 to 6 at dwell 2 through the dwell record",
    "reacquire": "transmitter five codes ahead of the core, so acquisition must find code index 3",
    "loss": "target gone after dwell 2, two weak dwells end track and acquisition resumes stepping",
    "errors": "two targets with PHY error flags on scattered words, whose samples are zeroed",
    "sweep": "CODE_STEP left at its reset value (LAGS) and TRACK_EN clear, one new window a dwell; the sweep "
             "reports a target at 48, between two windows of a step of 56, and one at 210, and after each of "
             "these peaks over ACQ_THRESHOLD the step still starts from the newest setting",
}


@dataclass
class Scenario:
    name: str
    stimulus: Stimulus
    config: Config
    dwells: int
    shift_change: tuple = None
    actions: list = field(default_factory=list)
    centred_dwells: list = field(default_factory=list)
    final_mode: int = 1
    settle: bool = False
    detection_range: tuple = (0, 64)
    detected_lags: list = field(default_factory=list)
    detected_bins: list = field(default_factory=list)
    reported_targets: list = field(default_factory=list)
    above_acq_dwells: list = field(default_factory=list)

    @property
    def purpose(self):
        return PURPOSES[self.name]


def polar(magnitude, degrees):
    return magnitude * cmath.exp(1j * cmath.pi * degrees / 180.0)


def bins(count):
    """NCO word of a Doppler offset in bins, modulo 2^32."""
    return int(round(count * BIN_STEP)) & MASK32


def window_delay(phase, lag, transmit_offset=0):
    """Delay in samples of a target at a lag of the window at code phase P."""
    return phase + lag + transmit_offset


def scenarios(lags):
    centre = lags // 2
    result = []

    # dense detections
    phase = 11000
    nco = bins(-2)
    result.append(Scenario(
        name="dense",
        stimulus=Stimulus(
            code_seed=0x3243F6A9,
            targets=[
                Target(window_delay(phase, centre), polar(10, 30), polar(9, -60), (nco + bins(0.2)) & MASK32),
                Target(window_delay(phase, 15), polar(6, 100), polar(7, 10), (nco + bins(-3)) & MASK32),
                Target(window_delay(phase, 42), polar(5, -140), polar(5, 75), (nco + bins(5.4)) & MASK32),
                Target(window_delay(phase, 7), polar(4, 160), polar(5, -20), (nco + bins(-6.7)) & MASK32),
            ],
            noise_seed=0x85A308D3,
        ),
        config=Config(shift=2, release_delay=19, code_step=lags, acq_threshold=0x01000000, track_threshold=0x00800000,
                      det_threshold=0x00004000, loss_dwells=4, gains=0x71, code_phase_init=phase, nco_init=nco),
        dwells=3,
        actions=["acquired", "ignored", "track"],
        centred_dwells=[0, 1, 2],
        detection_range=(60, 300),
        detected_lags=[15],
        detected_bins=[13],
    ))

    # track loop, strong and weak
    phase = 3000
    nco = bins(-5)
    for name, scale, thresholds in (
        ("track_strong", 1.0, (0x01000000, 0x00800000, 0x00800000)),
        ("track_weak", 10 ** (-30 / 20), (0x00008000, 0x00004000, 0x00004000)),
    ):
        result.append(Scenario(
            name=name,
            stimulus=Stimulus(
                code_seed=0x0BADC0DE,
                targets=[Target(window_delay(phase, centre + 4.1), polar(320 * scale, 20), polar(300 * scale, 110),
                                (nco + bins(-0.4)) & MASK32)],
                noise_seed=0x13579BDF,
            ),
            config=Config(shift=7, code_step=lags, acq_threshold=thresholds[0], track_threshold=thresholds[1],
                          det_threshold=thresholds[2], loss_dwells=4, gains=0x11, code_phase_init=phase, nco_init=nco),
            dwells=6,
            actions=["acquired", "ignored", "track", "track", "track", "track"],
            centred_dwells=[2, 3, 4, 5],
            settle=True,
        ))

    # acquisition from three windows away
    phase = 200
    nco = bins(1)
    delay = window_delay(phase + 3 * lags, 10)
    result.append(Scenario(
        name="acquire",
        stimulus=Stimulus(
            code_seed=0x7F4A7C15,
            targets=[Target(delay, polar(200, -30), polar(160, 75), (nco + bins(-2.2)) & MASK32)],
            noise_seed=0x0F1E2D3C,
        ),
        config=Config(shift=6, code_step=lags, acq_threshold=0x01000000, track_threshold=0x00800000,
                      det_threshold=0x00400000, loss_dwells=4, gains=0x22, code_phase_init=phase, nco_init=nco),
        dwells=8,
        actions=["step", "step", "step", "step", "acquired", "ignored", "track", "track"],
        centred_dwells=[6, 7],
        reported_targets=[delay],
    ))

    # SHIFT change through the dwell record
    phase = 5000
    nco = bins(2)
    result.append(Scenario(
        name="shift_change",
        stimulus=Stimulus(
            code_seed=0x2F6B1E93,
            targets=[
                Target(window_delay(phase, centre - 2), polar(90, 135), polar(80, -15), (nco + bins(0.3)) & MASK32),
                Target(window_delay(phase, centre + 9), polar(30, 60), polar(25, 200), (nco + bins(3.5)) & MASK32),
            ],
            noise_seed=0x6A09E667,
        ),
        config=Config(shift=5, code_step=lags, acq_threshold=0x00800000, track_threshold=0x00200000,
                      det_threshold=0x00100000, loss_dwells=4, gains=0x11, code_phase_init=phase, nco_init=nco),
        dwells=5,
        shift_change=(2, 6),
        actions=["acquired", "ignored", "track", "track", "track"],
        centred_dwells=[2, 3, 4],
    ))

    # transmitter ahead of the core by five codes
    transmit_offset = 5 * 2048
    delay = 37
    phase = (delay - transmit_offset - (lags - 12) - lags) % SEQUENCE_SAMPLES
    nco = 0
    result.append(Scenario(
        name="reacquire",
        stimulus=Stimulus(
            code_seed=0x5BD1E995,
            transmit_offset=transmit_offset,
            targets=[Target(delay, polar(180, 10), polar(170, 100), bins(0.2))],
            noise_seed=0x3C6EF372,
        ),
        config=Config(shift=6, code_step=lags, acq_threshold=0x01000000, track_threshold=0x00800000,
                      det_threshold=0x00400000, loss_dwells=4, gains=0x11, code_phase_init=phase, nco_init=nco),
        dwells=6,
        actions=["step", "step", "acquired", "ignored", "track", "track"],
        centred_dwells=[4, 5],
    ))

    # loss of track
    phase = 7000
    nco = bins(-1)
    result.append(Scenario(
        name="loss",
        stimulus=Stimulus(
            code_seed=0x9E3779B9,
            targets=[Target(window_delay(phase, centre + 2), polar(160, 250), polar(150, 330), (nco + bins(-0.3)) & MASK32,
                            end_sample=3 * 32768)],
            noise_seed=0x510E527F,
        ),
        config=Config(shift=6, code_step=lags, acq_threshold=0x01000000, track_threshold=0x00800000,
                      det_threshold=0x00400000, loss_dwells=2, gains=0x11, code_phase_init=phase, nco_init=nco),
        dwells=6,
        actions=["acquired", "ignored", "track", "weak", "lost", "ignored"],
        centred_dwells=[2],
        final_mode=0,
    ))

    # PHY error flags
    phase = 9000
    nco = bins(4)
    error_words = [(5, 0), (6, 1), (1000, 0), (1000, 1), (1000, 2), (1000, 3), (2049, 2), (2050, 2), (2051, 2),
                   (8191, 3), (8193, 0), (12000, 1), (16385, 3), (20000, 2), (24575, 0), (24577, 1), (30000, 3)]
    result.append(Scenario(
        name="errors",
        stimulus=Stimulus(
            code_seed=0x1B873593,
            targets=[
                Target(window_delay(phase, centre + 1), polar(170, 0), polar(140, 90), (nco + bins(-0.5)) & MASK32),
                Target(window_delay(phase, centre - 12), polar(60, 45), polar(60, 225), (nco + bins(-4)) & MASK32),
            ],
            noise_seed=0x9B05688C,
            error_words=error_words,
        ),
        config=Config(shift=6, code_step=lags, acq_threshold=0x01000000, track_threshold=0x00800000,
                      det_threshold=0x00400000, loss_dwells=4, gains=0x11, code_phase_init=phase, nco_init=nco),
        dwells=4,
        actions=["acquired", "ignored", "track", "track"],
        centred_dwells=[2, 3],
    ))

    # sweep at the reset step with TRACK_EN clear
    nco = bins(1)
    result.append(Scenario(
        name="sweep",
        stimulus=Stimulus(
            code_seed=0x4F1BBCDD,
            targets=[
                Target(48, polar(200, 40), polar(170, -50), (nco + bins(3.1)) & MASK32),
                Target(210, polar(190, 160), polar(180, 70), (nco + bins(-4.3)) & MASK32),
            ],
            noise_seed=0x2B7E1516,
        ),
        config=Config(shift=6, code_step=None, acq_threshold=0x01000000, track_threshold=0x00800000,
                      det_threshold=0x00400000, loss_dwells=4, gains=0x11, code_phase_init=0, nco_init=nco,
                      control=0x0),
        dwells=9,
        actions=["step"] * 9,
        final_mode=0,
        reported_targets=[48, 210],
        above_acq_dwells=[2, 6],
    ))
    return result
