#!/usr/bin/env python3
"""Play every testbench run at several read periods and HCLK start phases."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys


def play(binary, args, period, phase, log_dir, seconds):
    name = ",".join(args.replace("+", "").split())
    log = log_dir / f"{name},period_ns={period},hclk_phase_ns={phase}.log"
    command = [binary] + args.split() + [f"+hclk_phase_ns={phase}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=seconds, text=True)
        text = result.stdout
        ended = f"exit {result.returncode}"
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        ended = f"timed out after {seconds} s"
        code = None
    log.write_text(text)
    lines = text.rstrip().splitlines()
    verdicts = [line for line in lines if re.match(r"BENCH (PASS|FAIL)$", line)]
    last = verdicts[-1] if verdicts else ""
    failed = (code != 0 or last != "BENCH PASS" or "BENCH FAIL" in verdicts
              or re.search(r"^%Error|Assertion failed|^MISMATCH|^PROBLEM", text, re.M) is not None)
    summary = next((line for line in reversed(lines) if "comparisons" in line), "no summary line")
    return name, period, phase, not failed, f"{last or 'no verdict'} ({ended}; {summary})", log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="built testbench")
    parser.add_argument("--design", required=True, help="design.json with the runs")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--phases", nargs="+", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    # check the inputs
    if len(options.phases) < 4:
        sys.exit("phase-runs: at least four start phases are needed")
    binary = pathlib.Path(options.bench)
    if not binary.is_file():
        sys.exit(f"phase-runs: no testbench at {binary}")
    # Each run gets the whole bench's time budget, which sign-off gives all
    # the runs together
    bench = json.load(open(options.design))["bench"]
    runs = bench["plusargs"]
    seconds = bench["seconds"]
    log_dir = pathlib.Path(options.logs)
    log_dir.mkdir(parents=True, exist_ok=True)

    # play every combination
    jobs = [(str(binary), args, period, phase, log_dir, seconds)
            for period in options.periods for phase in options.phases for args in runs]
    print(f"phase-runs: {len(runs)} runs at {len(options.periods)} periods and "
          f"{len(options.phases)} phases, {len(jobs)} in all", flush=True)
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for name, period, phase, passed, text, log in pool.map(lambda job: play(*job), jobs):
            print(f"phase-runs: {name} at {period} ns, HCLK from {phase} ns: {text}", flush=True)
            if not passed:
                failures.append(f"{name} at {period} ns, HCLK from {phase} ns ({log})")

    # give the verdict
    for failure in failures:
        print(f"phase-runs: FAILED {failure}")
    print(f"phase-runs: {len(jobs) - len(failures)} of {len(jobs)} passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
