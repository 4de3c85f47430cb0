#!/usr/bin/env python3
"""Open and shut cycles of each power recovery clock gate over the bench runs, from the enable checks' counts."""

import collections
import pathlib
import re
import sys

GROUPS = {
    "u_store_gate": "G1",
    "u_list_gate": "G2",
    "u_loop_gate": "G3",
    "u_snapshot_gate": "G4",
    "u_product_gate": "G4",
    "u_difference_gate": "G4",
    "u_update_gate": "G4",
    "u_publish_gate": "G4",
    "u_port_a_gate": "G5",
    "u_read_gate": "G6",
    "u_estimate_gate": "G7",
    "u_clock_gate": "G8",
}
INSTANCES = 1 + 2 + 5 + 11 + 8 + 2 + 2
PEAK_RUN = "workload"
LINE = re.compile(r"(\S+) open (\d+) shut (\d+) unknown (\d+) held_open (\d+) shut_early (\d+)$")


def main():
    folder = pathlib.Path(sys.argv[1])
    runs = sys.argv[2:]
    problems = []
    totals = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    peak = {}
    for run in runs:
        path = folder / f"{run}.gates"
        if not path.exists():
            problems.append(f"{run}: no counts ({path})")
            continue
        names = set()
        for text in path.read_text().splitlines():
            match = LINE.match(text.strip())
            if not match:
                problems.append(f"{run}: unreadable line '{text}'")
                continue
            name = match.group(1)
            counts = [int(value) for value in match.groups()[1:]]
            names.add(name)
            for index, value in enumerate(counts):
                totals[name][index] += value
            if counts[3] or counts[4]:
                problems.append(f"{run}: {name} held open {counts[3]} and shut early {counts[4]} times")
            if run == PEAK_RUN:
                peak[name] = counts
        if len(names) != INSTANCES:
            problems.append(f"{run}: {len(names)} gates counted, {INSTANCES} expected")

    print(f"{'group':5}  {'gate':52}  {'open':>9}  {'shut':>10}  {'open %':>7}  {'open % (' + PEAK_RUN + ')':>18}")
    order = sorted(totals, key=lambda name: (GROUPS.get(name.split(".")[-1], "?"), name))
    for name in order:
        open_cycles, shut_cycles = totals[name][0], totals[name][1]
        share = 100.0 * open_cycles / max(open_cycles + shut_cycles, 1)
        peak_share = ""
        if name in peak:
            peak_share = f"{100.0 * peak[name][0] / max(peak[name][0] + peak[name][1], 1):.2f}"
        group = GROUPS.get(name.split(".")[-1], "?")
        print(f"{group:5}  {name:52}  {open_cycles:9d}  {shut_cycles:10d}  {share:7.2f}  {peak_share:>18}")
    for problem in problems:
        print(f"ERROR {problem}")
    print(f"gate enable checks: {'FAIL' if problems else 'pass'} over {len(runs)} runs")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
