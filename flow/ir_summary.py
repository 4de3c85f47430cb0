#!/usr/bin/env python3
"""Static drop of each rail from the voltage files of flow/ir.tcl."""

import argparse
import csv
import math
from pathlib import Path

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("build_dir")
parser.add_argument("--volts", type=float, default=1.2)
parser.add_argument("--radius", type=float, default=50.0, help="um around a clock driver left out of the grid figure")
args = parser.parse_args()

build = Path(args.build_dir)
drivers = set((build / "ir_clock_drivers.txt").read_text().split())
print(f"{'rail':5} {'mean mV':>8} {'99.9% mV':>9} {'grid worst mV':>14} {'grid worst %':>13} {'worst mV':>9}  worst at")
for net, supply in (("VDD", args.volts), ("VSS", 0.0)):
    rows = list(csv.DictReader(open(build / f"ir_{net}.voltage.csv")))
    points = [(r["Instance"].replace("\\", ""), float(r["X location"]), float(r["Y location"]), abs(float(r["Voltage"]) - supply))
              for r in rows]
    spots = [(x, y) for name, x, y, _ in points if name in drivers]
    drops = sorted(drop for *_, drop in points)
    grid = [p for p in points if all(math.dist(p[1:3], spot) > args.radius for spot in spots)]
    worst = max(points, key=lambda p: p[3])
    grid_worst = max(grid, key=lambda p: p[3])
    print(f"{net:5} {1e3 * sum(drops) / len(drops):8.2f} {1e3 * drops[int(0.999 * (len(drops) - 1))]:9.2f} "
          f"{1e3 * grid_worst[3]:14.2f} {100 * grid_worst[3] / args.volts:13.2f} {1e3 * worst[3]:9.2f}  "
          f"{worst[0]} ({worst[1]:.0f}, {worst[2]:.0f})")
