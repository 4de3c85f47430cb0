"""Runs the specification's depth case over many data sets and prefixes in
the reference model, and fails if any set is cancelled by less than 26 dB."""

import argparse
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import test_model  # noqa: E402

REQUIRED_DB = 26.0


def depth(job):
    seed, cp = job
    value, _, first = test_model.depth_case(seed, cp)
    return seed, cp, value, sorted(first)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sets", type=int, default=200)
    parser.add_argument("--first", type=int, default=100, help="first data set (seed)")
    parser.add_argument("--prefixes", default="0,192")
    parser.add_argument("--processes", type=int, default=4)
    args = parser.parse_args()

    prefixes = [int(text) for text in args.prefixes.split(",")]
    jobs = [(seed, cp) for cp in prefixes for seed in range(args.first, args.first + args.sets)]
    with Pool(args.processes) as pool:
        results = pool.map(depth, jobs)

    short = []
    for cp in prefixes:
        values = np.array([value for _, prefix, value, _ in results if prefix == cp])
        low = [(seed, value) for seed, prefix, value, _ in results if prefix == cp and value < REQUIRED_DB]
        short += [(seed, cp, value) for seed, value in low]
        print(f"prefix {cp}: {len(values)} sets, depth min {values.min():.1f} median {np.median(values):.1f} "
              f"max {values.max():.1f} dB, {len(low)} below {REQUIRED_DB:.0f} dB")
    unstarted = [(seed, cp) for seed, cp, _, first in results if first not in ([600], [601])]
    for seed, cp in unstarted:
        print(f"data set {seed}, prefix {cp}: the tracker did not start on bin 600 or 601 in frame 5")
    for seed, cp, value in short:
        print(f"data set {seed}, prefix {cp}: {value:.2f} dB")
    if short or unstarted:
        print("DEPTH SETS FAIL")
        sys.exit(1)
    print("DEPTH SETS PASS")


if __name__ == "__main__":
    main()
