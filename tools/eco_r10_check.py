#!/usr/bin/env python3
"""Reads the ECO bench's logs from a run on release 1.0's RTL and passes only if every new check of release 1.1
failed there, each with its own line, and the run's verdict is a bench failure.
    tools/eco_r10_check.py BENCH_LOG_DIR SIGNOFF_LOG"""
import pathlib
import re
import sys

# (test, what the new check says when it fails)
EXPECTED = [
    ("ahb", r"BENCH FAIL CODE_STEP reset value, LAGS: 018 reads 00000038, expected 00000028"),
    ("acquire", r"BENCH FAIL acquisition dwells \d+ and \d+ at P (\w+) and \1 .*expected CODE_STEP 40 apart"),
    ("acquire", r"FIGURE acquisition_dwells_to_centre 8$"),
    ("acquire", r"BENCH FAIL window centred at dwell 8 on a target 3 windows from CODE_PHASE_INIT, expected dwell 6"),
    ("loss", r"BENCH FAIL acquisition dwells \d+ and \d+ after a loss of lock at P (\w+) and \1, expected CODE_STEP 40 apart"),
    ("loss", r"BENCH FAIL acquisition dwells \d+ and \d+ after a restart at P (\w+) and \1, expected CODE_STEP 40 apart"),
    ("reacquire", r"BENCH FAIL acquisition dwells \d+ and \d+ at P (\w+) and \1 .*expected CODE_STEP 40 apart"),
    ("sweep", r"BENCH FAIL CODE_STEP reads 56 after reset, expected its reset value LAGS = 40"),
    ("sweep", r"BENCH FAIL acquisition dwells \d+ and \d+ at P (\w+) and \1 .*expected CODE_STEP 40 apart"),
    ("sweep", r"BENCH FAIL no acquisition window of the case's \d+ dwells held the target at 48"),
]


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    bench = pathlib.Path(sys.argv[1])
    verdict = pathlib.Path(sys.argv[2]).read_text()
    missing = 0
    for test, pattern in EXPECTED:
        log = bench / f"run.test={test}.log"
        if not log.is_file():
            print(f"eco_r10_check: FAIL no log of test {test} in {bench}")
            missing += 1
            continue
        found = [line for line in log.read_text().splitlines() if re.search(pattern, line)]
        if found:
            print(f"eco_r10_check: fails as it should ({test}): {found[0].strip()}")
        else:
            print(f"eco_r10_check: FAIL test {test} did not print /{pattern}/ on release 1.0's RTL")
            missing += 1
    if not re.search(r"^FAIL\s+bench\b", verdict, re.M) or "SIGNOFF FAIL" not in verdict:
        print("eco_r10_check: FAIL the run on release 1.0's RTL did not end in a bench failure")
        missing += 1
    if missing:
        print(f"eco_r10_check: FAIL {missing} of {len(EXPECTED) + 1} expectations not met")
        return 1
    print(f"eco_r10_check: PASS each of the {len(EXPECTED)} new checks fails on release 1.0's RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
