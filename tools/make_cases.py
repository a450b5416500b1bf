#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/<case>/ from the reference model."""

import argparse
import os
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import marten_model as model  # noqa: E402
from cases import scenarios  # noqa: E402
from stimulus import lane_words  # noqa: E402

PARAMETER_WORDS = 32
NO_SHIFT_CHANGE = 0xFFFFFFFF
TAIL_WORDS = 512

# params.hex word order
PARAMETER_NAMES = [
    "lane_words", "output_words", "dwells", "lags", "shift", "release_delay", "code_step",
    "acq_threshold", "track_threshold", "det_threshold", "loss_dwells", "gains", "code_phase_init",
    "nco_init", "control", "shift_change_dwell", "shift_change_value", "final_code_phase",
    "final_nco_word", "final_mode", "error_words", "code_step_at_reset", "target_phase_0", "target_phase_1",
]
NO_TARGET = 0xFFFFFFFF


def discriminators(result, lags):
    peak = result.peak
    code_error = (peak.lag - lags // 2) * 256 + model.frac(peak.late, peak.early)
    freq_error = model.signed_bin(peak.bin) * 256 + model.frac(peak.upper, peak.lower)
    return code_error, freq_error


def check(scenario, results, track, lags):
    """Failures of the scenario's own purpose, so that a case never silently loses its point."""
    failures = []
    actions = [result.action for result in results]
    if actions != scenario.actions:
        failures.append(f"actions {actions}, expected {scenario.actions}")
    for dwell in scenario.centred_dwells:
        if results[dwell].peak.lag != lags // 2:
            failures.append(f"dwell {dwell} peak lag {results[dwell].peak.lag}, expected {lags // 2}")
    if track.mode != scenario.final_mode:
        failures.append(f"final mode {track.mode}")
    if scenario.settle:
        code_error, freq_error = discriminators(results[-1], lags)
        if abs(code_error) > 128 or abs(freq_error) > 40:
            failures.append(f"not settled: code error {code_error}, frequency error {freq_error} (1/256)")
    for dwell in scenario.above_acq_dwells:
        if results[dwell].peak.power <= scenario.config.acq_threshold:
            failures.append(f"dwell {dwell} peak {results[dwell].peak.power} not above ACQ_THRESHOLD")
    for delay in scenario.reported_targets:
        lag = first_window_lag(results, delay, lags)
        if lag is None:
            failures.append(f"no acquisition window holds the target at {delay}")
        elif not any(detection[0] == lag[1] for detection in results[lag[0]].detections):
            failures.append(f"dwell {lag[0]} has no detection of the target at {delay} (lag {lag[1]})")
    low, high = scenario.detection_range
    for result in results:
        count = len(result.detections)
        if count < low or count > high:
            failures.append(f"dwell {result.record.number} has {count} detections, expected {low} to {high}")
        for lag in scenario.detected_lags:
            if not any(detection[0] == lag for detection in result.detections):
                failures.append(f"dwell {result.record.number} has no detection at lag {lag}")
        for bin_index in scenario.detected_bins:
            if not any(detection[1] == bin_index for detection in result.detections):
                failures.append(f"dwell {result.record.number} has no detection in bin {bin_index}")
    return failures


def first_window_lag(results, delay, lags):
    """(dwell, lag) of the first acquisition dwell whose window holds a target delay, or None."""
    for result in results:
        lag = (delay - (result.record.phase >> 8)) % model.SEQUENCE_SAMPLES
        if result.record.mode == 0 and lag < lags:
            return result.record.number, lag
    return None


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
        handle.write("\n")


def lane_lines(words):
    lines = []
    for row in words.tolist():
        value = row[0] | (row[1] << 42) | (row[2] << 84) | (row[3] << 126)
        lines.append(f"{value:042x}")
    return lines


def parameters(scenario, word_count, words, track, lags, error_count):
    config = scenario.config
    change_dwell, change_value = scenario.shift_change or (NO_SHIFT_CHANGE, 0)
    targets = (scenario.reported_targets + [NO_TARGET, NO_TARGET])[:2]
    values = [
        word_count, len(words), scenario.dwells, lags, config.shift, config.release_delay, config.step_samples(lags),
        config.acq_threshold, config.track_threshold, config.det_threshold, config.loss_dwells, config.gains,
        config.code_phase_init, config.nco_init, config.control, change_dwell, change_value,
        track.next_phase, track.next_frequency, track.mode, error_count, int(config.code_step is None),
    ] + targets
    values += [0] * (PARAMETER_WORDS - len(values))
    return [f"{value & 0xFFFFFFFF:08x}" for value in values]


def generate(scenario, lags, output, verbose):
    chips = model.code_chips(scenario.stimulus.code_seed)
    word_count = scenario.dwells * model.WORDS_PER_DWELL + TAIL_WORDS
    words = lane_words(scenario.stimulus, chips, word_count)
    results, stream, track = model.run(words, chips, scenario.config, scenario.dwells, lags, scenario.shift_change)

    failures = check(scenario, results, track, lags)
    error_count = sum(1 for word, lane in scenario.stimulus.error_words if word < word_count)

    folder = os.path.join(output, scenario.name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "params.hex"), parameters(scenario, word_count, stream, track, lags, error_count))
    write_lines(os.path.join(folder, "code.hex"), [f"{word:08x}" for word in model.code_memory(chips)])
    write_lines(os.path.join(folder, "lanes.hex"), lane_lines(words))
    write_lines(os.path.join(folder, "expect.hex"), [f"{last:01x}{data:016x}" for last, data in stream])

    if verbose:
        for result in results:
            record = result.record
            code_error, freq_error = discriminators(result, lags)
            print(f"  dwell {record.number} mode {record.mode} P {record.phase / 256:9.2f} F {record.frequency:08x} "
                  f"shift {record.shift} peak lag {result.peak.lag} bin {result.peak.bin} power {result.peak.power} "
                  f"detections {len(result.detections)} errors {code_error} {freq_error} -> {result.action}")
    return failures, len(stream)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lags", type=int, default=56)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()

    if arguments.lags < 40 or arguments.lags > 64 or arguments.lags % 4:
        parser.error("LAGS must be 40 to 64 in steps of 4")

    failed = 0
    for scenario in scenarios(arguments.lags):
        if arguments.case and scenario.name not in arguments.case:
            continue
        start = time.time()
        failures, count = generate(scenario, arguments.lags, arguments.output, arguments.verbose)
        state = "FAIL" if failures else "ok"
        print(f"{state:4} {scenario.name:13} {scenario.dwells} dwells, {count} words, {time.time() - start:.1f} s")
        for failure in failures:
            print(f"     {failure}")
        failed += bool(failures)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
