#!/usr/bin/env python3
# Tracking-loop figures from the reference model

import argparse
import multiprocessing
import sys

import numpy as np

from itic_model import (Block, make_role, unpack_lanes, ADDR_CTRL, ADDR_FRAME_LEN,
                        ADDR_LAGS, ADDR_GAINS, ADDR_ROLE_LEN, ADDR_ROLE, RESET_MU, RESET_KP, RESET_KI,
                        RESET_KC, RESET_LOCK_THR)
from closed_loop import Session
from channel import TrackSignal, random_bits

GROUPS = 10240
ERR_LAG = 12
ACQUISITION_GROUPS = 1024
CENTRE_WINDOW = 64
NOISE = 2.0


def tap_centroid(taps):
    weight = sum(abs(t) for t in taps)
    if weight == 0:
        return (len(taps) - 1) / 2
    return sum(j * abs(t) for j, t in enumerate(taps)) / weight


def tap_median(taps):
    """Point that splits the tap magnitudes in halves, each tap spread over one bit."""
    half = sum(abs(t) for t in taps) / 2
    if half == 0:
        return (len(taps) - 1) / 2
    below = 0.0
    for j, tap in enumerate(taps):
        if below + abs(tap) >= half:
            return j - 0.5 + (half - below) / abs(tap)
        below += abs(tap)
    return len(taps) - 0.5


def run_frames(name, frames, seed, ntaps, gains=None):
    """frames: list of (label, upper drift, lower drift, noise); taps persist between them."""
    rng = np.random.default_rng(seed)
    block = Block(ntaps)
    session = Session(block, record=False, err_lag=ERR_LAG, dec_lag=20)

    # both sides read preloaded sets, no capture
    session.write(ADDR_ROLE_LEN, 1)
    session.write(ADDR_ROLE[0], make_role(1, 2, 0, 1, 1, 0))
    session.write(ADDR_LAGS, ERR_LAG | 20 << 8)
    session.write(ADDR_FRAME_LEN, GROUPS)
    if gains is not None:
        session.write(ADDR_GAINS, gains)
    session.write(ADDR_CTRL, 1)
    session.wait(20)

    results = []
    span_centre = (ntaps - 1) / 2
    for label, drift_up, drift_lo, noise in frames:
        upper = random_bits(rng, 4 * GROUPS)
        lower = random_bits(rng, 4 * GROUPS)
        block.load_set(1, upper)
        block.load_set(2, lower)
        signal = TrackSignal(rng, GROUPS, [(upper, drift_up), (lower, drift_lo)], noise)
        outputs = []
        centres = [[], []]
        medians = [[], []]

        def watch(t, out_valid, out_data):
            if out_valid:
                outputs.extend(unpack_lanes(out_data))
            for index, side in enumerate(block.sides):
                taps = side.taps()
                centres[index].append(tap_centroid(taps) - span_centre)
                medians[index].append(tap_median(taps) - span_centre)

        session.cycle_hook = watch
        for n in range(GROUPS):
            lanes, ideal, nibble = signal.group(n)
            session.step((lanes, n == 0, ideal, nibble))
        session.drain()
        sides = block.sides
        result = {"name": name, "label": label, "net": [s.net_slips for s in sides],
                  "total": [len(s.slip_log) for s in sides],
                  "lock": [int(s.lock_count >= 256) for s in sides]}
        session.poll_active()

        # residual interference after acquisition, noise removed
        start = 4 * ACQUISITION_GROUPS
        reference = signal.ideal + signal.noise
        output = np.array(outputs[:4 * GROUPS], dtype=float)
        result["without"] = float(np.mean((signal.samples[start:] - reference[start:]) ** 2))
        result["with"] = float(np.mean((output[start:] - reference[start:]) ** 2))

        # tap centre after acquisition, at every group and over 64-group means
        kernel = np.ones(CENTRE_WINDOW) / CENTRE_WINDOW
        for key, runs in (("centroid", centres), ("median", medians)):
            result[key] = [float(np.max(np.abs(series[ACQUISITION_GROUPS:GROUPS])))
                           for series in runs]
        result["median_mean"] = [
            float(np.max(np.abs(np.convolve(series[ACQUISITION_GROUPS:GROUPS], kernel, mode="valid"))))
            for series in medians]
        results.append(result)
    return results


SCENARIOS = [
    ("drift", 11, [("acquisition, up +0.1 %, lo -0.1 %, no noise", 0.001, -0.001, 0.0),
                   ("up -0.1 %, lo +0.1 %, no noise", -0.001, 0.001, 0.0)]),
    ("still", 12, [("warm-up at 0 %, noise", 0.0, 0.0, NOISE),
                   ("0 %, noise", 0.0, 0.0, NOISE)]),
    ("reversal", 13, [("warm-up, reversing drift, noise", [(0, 0.001), (2 * GROUPS, -0.001)],
                       [(0, -0.001), (2 * GROUPS, 0.001)], NOISE),
                      ("reversing drift, noise", [(0, 0.001), (2 * GROUPS, -0.001)],
                       [(0, -0.001), (2 * GROUPS, 0.001)], NOISE)]),
]


def worker(arguments):
    name, seed, frames, ntaps = arguments
    return run_frames(name, frames, seed, ntaps)


def db(value):
    return 10 * np.log10(value)


def main():
    parser = argparse.ArgumentParser(description="tracking-loop figures")
    parser.add_argument("--ntaps", type=int, default=14)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    print(f"gains MU {RESET_MU} KP {RESET_KP} KI {RESET_KI} KC {RESET_KC}, "
          f"LOCK_THR {RESET_LOCK_THR}, NTAPS {args.ntaps}, {GROUPS} groups per frame")
    print("running " + ", ".join(name for name, _, _ in SCENARIOS))
    jobs = [(name, seed, frames, args.ntaps) for name, seed, frames in SCENARIOS]
    with multiprocessing.Pool(min(args.jobs, 4)) as pool:
        outcome = dict(zip([name for name, _, _ in SCENARIOS], pool.map(worker, jobs)))

    failures = []
    print()
    print(f"{'frame':46s} {'net up':>7s} {'net lo':>7s} {'all up':>7s} {'all lo':>7s} "
          f"{'lock':>5s} {'ITI in':>7s} {'ITI out':>7s} {'gain':>6s} {'centre':>11s} {'mean':>11s} "
          f"{'centroid':>11s}")
    for name, _, _ in SCENARIOS:
        for result in outcome[name]:
            gain = db(result["without"]) - db(result["with"])
            print(f"{result['label']:46s} {result['net'][0]:+7d} {result['net'][1]:+7d} "
                  f"{result['total'][0]:7d} {result['total'][1]:7d} "
                  f"{result['lock'][0]:3d}{result['lock'][1]:2d} "
                  f"{result['without']:7.1f} {result['with']:7.2f} {gain:5.1f}dB "
                  f"{result['median'][0]:5.2f} {result['median'][1]:5.2f} "
                  f"{result['median_mean'][0]:5.2f} {result['median_mean'][1]:5.2f} "
                  f"{result['centroid'][0]:5.2f} {result['centroid'][1]:5.2f}")

    # bounds
    for result in outcome["drift"]:
        drift_up = 1 if "up +" in result["label"] else -1
        for side, sign in ((0, drift_up), (1, -drift_up)):
            if abs(result["net"][side] - 41 * sign) > 2:
                failures.append(f"{result['label']}: net slips {result['net'][side]:+d}, "
                                f"bound {41 * sign:+d} +- 2")
    still = outcome["still"][-1]
    if still["net"] != [0, 0]:
        failures.append(f"0 % with noise: net slips {still['net']}, bound 0")
    reversal = outcome["reversal"][-1]
    if max(reversal["median_mean"]) > 0.5:
        failures.append(f"reversing drift: tap centre {max(reversal['median_mean']):.2f} bit "
                        f"off the span centre, bound 0.5")
    for name in ("drift", "still", "reversal"):
        for result in outcome[name]:
            if result["with"] >= result["without"]:
                failures.append(f"{result['label']}: no cancellation")

    print()
    print("ITI in and out: interference power before and after the block after the first "
          f"{ACQUISITION_GROUPS} groups, noise removed, in sample units squared")
    print("centre: largest offset in bits of the point that splits the tap magnitudes in halves, "
          "per side, after acquisition")
    print(f"mean: the same over {CENTRE_WINDOW}-group averages; centroid: largest offset of "
          "the magnitude-weighted tap centroid")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        sys.exit(1)
    print("PASS every loop figure within its bound")


if __name__ == "__main__":
    main()
