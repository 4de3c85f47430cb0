#!/usr/bin/env python3
"""Utilization, spare cells and decap coverage of the routed DEF, against flow/settings.tcl."""

import argparse
import re
import sys
from pathlib import Path

import numpy as np

from check_floorplan import read_settings, tcl_list

UTILIZATION_TARGET = 0.62
UTILIZATION_TOLERANCE = 0.01
SPARE_SHARE = 0.015


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.inputs = []
        self.outputs = []


def read_lefs(paths):
    masters, master, pin = {}, None, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1]
            elif words[0] == "SIZE" and pin is None:
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pin["use"] = words[1]
            elif words[0] == "END" and pin and words[1:2] == [pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        master.inputs.append(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        master.outputs.append(pin["name"])
                pin = None
            elif words[0] == "END" and words[1:2] == [master.name]:
                master = None
    return masters


def section(text, keyword):
    found = re.search(rf"^{keyword} \d+ ;(.*?)^END {keyword}", text, re.S | re.M)
    return found.group(1) if found else ""


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            self.rows.append((int(x), int(y), int(count), int(step)))

        names, masters, xs, ys = [], [], [], []
        placement = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
        for name, master, x, y in placement.findall(section(text, "COMPONENTS")):
            names.append(name.replace("\\", ""))
            masters.append(master)
            xs.append(int(x))
            ys.append(int(y))
        self.names = names
        self.masters = np.array(masters)
        self.x = np.array(xs, dtype=np.int64)
        self.y = np.array(ys, dtype=np.int64)
        self.component_count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))

        self.blockages = [tuple(int(v) for v in box) for box in re.findall(
            r"- PLACEMENT\s.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section(text, "BLOCKAGES"))]

        # Only the nets that touch a spare cell are kept, with their pins and use
        self.spare_nets = {}
        net_start = re.compile(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)([^;]*?)(?:\+ ROUTED|;)", re.M)
        nets = section(text, "NETS")
        for found in net_start.finditer(nets):
            if "spare_" not in found.group(2):
                continue
            pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", found.group(2))]
            use = re.search(r"\+ USE (\S+)", found.group(3))
            self.spare_nets[found.group(1)] = (pins, use.group(1) if use else "SIGNAL")


def lef_outputs(lef, design, inst):
    if not hasattr(design, "master_of"):
        design.master_of = dict(zip(design.names, design.masters))
    master = design.master_of.get(inst)
    return lef[master].outputs if master in lef else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/ins/6_final.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", help="signoff/pending: a failing item listed there as final-ITEM "
                        "is reported and does not fail the check")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = Path(settings["kit_dir"])
    lefs = [settings["tech_lef"], settings["cell_lef"]]
    lefs += [kit / f"sg13g2_sram/lef/{name}.lef" for name in tcl_list(settings["sram_names"])]
    lef = read_lefs(lefs)
    design = Layout(args.def_file)
    dbu = design.dbu
    failures = []

    # Cell classes
    decap_cells = set(tcl_list(settings["decap_cells"]))
    fill_cells = set(tcl_list(settings["fill_cells"]))
    width = np.array([lef[m].width for m in design.masters]) * dbu
    height = np.array([lef[m].height for m in design.masters]) * dbu
    area = width * height / dbu / dbu
    is_macro = np.array([lef[m].kind == "BLOCK" for m in design.masters])
    is_decap = np.isin(design.masters, list(decap_cells))
    is_fill = np.isin(design.masters, list(fill_cells))
    is_spare = np.array([name.startswith("spare_") for name in design.names])

    # A spare gate whose output drives a net has been taken into the logic
    # by an ECO, so it counts as a logic cell from then on
    driving = {inst for pins, _ in design.spare_nets.values() for inst, pin in pins
               if inst.startswith("spare_") and "_tie_" not in inst and pin in lef_outputs(lef, design, inst)}
    used = np.array([name in driving for name in design.names])
    is_spare &= ~used
    is_cell = ~is_macro & ~is_decap & ~is_fill
    is_logic = is_cell & ~is_spare
    unplaced = design.component_count - len(design.names)
    if unplaced:
        failures.append("placement")
        print(f"FAIL {unplaced} components are not placed")

    # Utilization
    row_x0 = min(r[0] for r in design.rows)
    row_y0 = min(r[1] for r in design.rows)
    row_x1 = max(r[0] + r[2] * r[3] for r in design.rows)
    row_height = round(float(settings["row_height"]) * dbu)
    row_y1 = max(r[1] for r in design.rows) + row_height
    core_area = (row_x1 - row_x0) * (row_y1 - row_y0) / dbu / dbu
    cell_area = area[is_cell].sum()
    macro_area = area[is_macro].sum()
    utilization = (cell_area + macro_area) / core_area
    ok = abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE + 1e-9
    print(f"{'PASS' if ok else 'FAIL'} utilization {utilization:.2%} of the core "
          f"({cell_area / 1e6:.3f} mm2 cells and {macro_area / 1e6:.3f} mm2 macros in {core_area / 1e6:.3f} mm2), "
          f"target {UTILIZATION_TARGET:.0%} +/- {UTILIZATION_TOLERANCE * 100:.0f} points")
    if not ok:
        failures.append("utilization")

    # Spare cells: share of the cell area
    spare_area = area[is_spare].sum()
    spare_share = spare_area / cell_area
    groups = sorted({"_".join(name.split("_")[:3]) for name in np.array(design.names)[is_spare]})
    problems = []
    if spare_share < SPARE_SHARE:
        problems.append(f"share under {SPARE_SHARE:.1%}")

    # Spare cells: every input tied low or high, or the clock on a clock net
    spare_names = [name for name, spare in zip(design.names, is_spare) if spare]
    spare_master = dict(zip(spare_names, design.masters[is_spare]))
    connected = {}
    for net, (pins, use) in design.spare_nets.items():
        for inst, pin in pins:
            if inst in spare_master:
                connected[(inst, pin)] = net
    loose = []
    for inst, master in spare_master.items():
        for pin in lef[master].inputs:
            net = connected.get((inst, pin))
            if net is None:
                loose.append(f"{inst}/{pin} floats")
                continue
            pins, use = design.spare_nets[net]
            if use in ("POWER", "GROUND"):
                continue
            if use == "CLOCK" and pin == "CLK":
                continue
            drivers = [(i, p) for i, p in pins if i != "PIN" and p in ("L_LO", "L_HI")]
            others = [(i, p) for i, p in pins if (i, p) not in drivers and not i.startswith("spare_")]
            if len(drivers) != 1 or others:
                loose.append(f"{inst}/{pin} is on {net}, not a tie net of its own")
    details = loose[:5]
    if loose:
        problems.append(f"{len(loose)} inputs not tied")

    # Spare cells: a group within reach of every logic cell, centre to centre
    reach = float(settings["spare_reach"])
    centre_x = (design.x + width / 2) / dbu
    centre_y = (design.y + height / 2) / dbu
    spare_x, spare_y = centre_x[is_spare], centre_y[is_spare]
    logic_x, logic_y = centre_x[is_logic], centre_y[is_logic]
    nearest = np.full(len(logic_x), np.inf)
    if len(spare_x):
        for start in range(0, len(logic_x), 2000):
            dx = logic_x[start:start + 2000, None] - spare_x[None, :]
            dy = logic_y[start:start + 2000, None] - spare_y[None, :]
            nearest[start:start + 2000] = np.sqrt((dx * dx + dy * dy).min(axis=1))
    far = int((nearest > reach).sum())
    farthest = nearest.max() if len(nearest) else 0.0
    if far:
        problems.append(f"{far} logic cells beyond {reach:.0f} um")
        worst = np.argsort(-nearest)[:3]
        logic_names = np.array(design.names)[is_logic]
        for index in worst:
            details.append(f"{logic_names[index]} at ({logic_x[index]:.1f}, {logic_y[index]:.1f}) is {nearest[index]:.1f} um from a spare cell")
    print(f"{'FAIL' if problems else 'PASS'} spare cells {spare_share:.2%} of the cell area ({spare_area:.0f} um2 in {len(groups)} groups), "
          f"{len(loose)} inputs not tied, farthest logic cell {farthest:.1f} um from a group"
          + (f": {', '.join(problems)}" if problems else ""))
    for text in details:
        print(f"  {text}")
    if used.any():
        print(f"  {int(used.sum())} spare cells in use, counted as logic: {', '.join(sorted(driving))}")
    if problems:
        failures.append("spare cells")

    # Decap coverage: free sites of every row, outside blockages and keep-outs.
    # The blockages hold the wider keep-out of each macro's pin edge.
    halo_side = round(float(settings["halo_side"]) * dbu)
    keepouts = list(design.blockages)
    for index in np.flatnonzero(is_macro):
        x0, y0 = design.x[index], design.y[index]
        keepouts.append((x0 - halo_side, y0 - halo_side, x0 + width[index] + halo_side, y0 + height[index] + halo_side))
    row_cells = {}
    for index in np.flatnonzero(~is_macro):
        row_cells.setdefault(int(design.y[index]), []).append(index)
    empty_sites = 0
    gaps = []
    short_decap = 0
    filler_area = 0.0
    decap_area = 0.0
    for x0, y0, count, step in design.rows:
        used = np.zeros(count, dtype=bool)
        filler = np.zeros(count, dtype=np.int8)
        for index in row_cells.get(y0, []):
            first = (design.x[index] - x0) // step
            last = first + int(round(width[index] / step))
            if last <= 0 or first >= count:
                continue
            used[max(first, 0):min(last, count)] = True
            if is_fill[index]:
                filler[max(first, 0):min(last, count)] = 1
            elif is_decap[index]:
                filler[max(first, 0):min(last, count)] = 2
        sites_x = x0 + np.arange(count) * step
        excepted = np.zeros(count, dtype=bool)
        for bx0, by0, bx1, by1 in keepouts:
            if by0 < y0 + row_height and y0 < by1:
                excepted |= (sites_x + step > bx0) & (sites_x < bx1)
        free = ~used & ~excepted
        empty_sites += int(free.sum())
        if free.any() and len(gaps) < 5:
            start = int(np.flatnonzero(free)[0])
            gaps.append(f"row at y {y0 / dbu:g} um, site {start} (x {sites_x[start] / dbu:g} um)")
        filler_area += (filler > 0).sum() * step * row_height / dbu / dbu
        decap_area += (filler == 2).sum() * step * row_height / dbu / dbu

        # A run of filler longer than three sites must hold decap for all but
        # three of them, as the filler pass takes the widest cell that fits.
        edges = np.flatnonzero(np.diff(np.concatenate(([0], (filler > 0).astype(np.int8), [0]))))
        for start, end in zip(edges[::2], edges[1::2]):
            if (filler[start:end] == 1).sum() > 3:
                short_decap += 1
    decap_share = decap_area / filler_area if filler_area else 0.0
    ok = empty_sites == 0 and short_decap == 0
    print(f"{'PASS' if ok else 'FAIL'} decap coverage: {empty_sites} empty sites, decap {decap_share:.1%} of the "
          f"{filler_area / 1e6:.3f} mm2 of filler, {short_decap} filler runs with fill where decap fits")
    for text in gaps:
        print(f"  empty site: {text}")
    if not ok:
        failures.append("decap coverage")

    # A miss listed in signoff/pending, under the key final-ITEM with spaces
    # as dashes, is reported and lets the check pass.
    listed = set()
    if args.pending:
        for line in Path(args.pending).read_text().splitlines():
            if line.strip():
                listed.add(line.split()[0])
    pending = [item for item in failures if "final-" + item.replace(" ", "-") in listed]
    failures = [item for item in failures if item not in pending]
    for item in pending:
        print(f"LISTED {item}: fails, listed in signoff/pending as final-{item.replace(' ', '-')}")
    if failures:
        print(f"FINAL CHECK FAILED: {', '.join(failures)}")
        return 1
    if pending:
        print(f"FINAL CHECK PASSED but for the listed misses: {', '.join(pending)}")
        return 0
    print("FINAL CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
