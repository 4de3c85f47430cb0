#!/usr/bin/env python3
"""Floorplan rules for ins, checked on a placed DEF against flow/settings.tcl."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from pathlib import Path

# DEF orientation of each macro row
ROW_ORIENT = {"north": "N", "middle": "N", "south": "FS"}
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID = 0.005


DUMP = r"""
source [lindex $argv 0]
foreach name [lsort [info globals]] {
    if {[array exists ::$name] || [string match tcl* $name] || $name in {env argv argv0 argc auto_path errorInfo errorCode}} continue
    puts "$name\t[string map {\n { }} [set ::$name]]"
}
"""


def read_settings(path):
    """Variables of the settings file, as Tcl sees them."""
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=DUMP, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


def tcl_list(text):
    """A Tcl list of braced or bare words, one level deep."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.dbu for v in box]
        self.components = []
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not found:
                continue
            name, master, rest = found.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            self.components.append({
                "name": name.replace("\\", ""), "master": master,
                "placed": place is not None,
                "raw_xy": (int(place.group(2)), int(place.group(3))) if place else None,
                "xy": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "orient": place.group(4) if place else None,
            })
        self.pins = []
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
        for entry in (section.group(1).split(";") if section else []):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
            if not found:
                continue
            use = re.search(r"\+\s*USE\s+(\S+)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            self.pins.append({
                "name": found.group(1).replace("\\", ""),
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "xy": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
            })
        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, (int(x) + int(count) * int(step)) / self.dbu))
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
        self.route_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", section.group(1))) if section else set()


class Checker:
    def __init__(self):
        self.failures = 0

    def require(self, ok, text):
        if not ok:
            self.failures += 1
            print(f"FAIL {text}")
        return ok


def glob(pattern):
    """A Tcl port pattern for fnmatch, whose brackets are literal there."""
    return pattern.replace("[", "\0").replace("]", "[]]").replace("\0", "[[]")


def wrapper_path(name):
    return re.sub(r"[./]g_[^./]+[./]u_macro$", "", name)


def overlaps(a, b, slack=0.001):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    number = lambda name: float(settings[name])
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    sizes = lef_sizes([kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
                      + [kit / f"sg13g2_sram/lef/{name}.lef" for name in tcl_list(settings["sram_names"])])
    design = Def(args.def_file)
    check = Checker()

    die_x0, die_y0, die_x1, die_y1 = design.die
    row_height = number("row_height")
    core = (min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[1] for r in design.rows) + row_height)
    width, height = die_x1 - die_x0, die_y1 - die_y0
    check.require(abs(width - number("die_width")) < 1 and abs(height - number("die_height")) < 1,
                  f"die {width:g} x {height:g} um is not the settings' {settings['die_width']} x {settings['die_height']}")

    # Macros: rows, orientation, die, grid, order
    macros = {c["name"]: c for c in design.components if c["master"].startswith("RM_IHPSG13_")}
    boxes = {}
    for name, macro in macros.items():
        if not check.require(macro["placed"], f"macro {name} is not placed"):
            continue
        w, h = sizes[macro["master"]]
        x, y = macro["xy"]
        boxes[name] = (x, y, x + w, y + h)
        check.require(die_x0 <= x and die_y0 <= y and x + w <= die_x1 and y + h <= die_y1, f"macro {name} leaves the die")
        check.require(all(v % round(GRID * design.dbu) == 0 for v in macro["raw_xy"]), f"macro {name} is off the {GRID} um grid")

    claimed = set()
    for row in ("north", "middle", "south"):
        patterns = [p for p in tcl_list(settings[f"row_{row}"]) if p != "|"]
        order = []
        for pattern in patterns:
            master_pattern, inst_pattern = tcl_list(pattern)
            found = [n for n, m in macros.items()
                     if fnmatch.fnmatchcase(m["master"], master_pattern) and fnmatch.fnmatchcase(wrapper_path(n), inst_pattern)]
            if not check.require(len(found) == 1, f"row {row}: {pattern} matches {len(found)} macros"):
                continue
            name = found[0]
            claimed.add(name)
            order.append(name)
            if name not in boxes:
                continue
            box, orient = boxes[name], macros[name]["orient"]
            check.require(orient == ROW_ORIENT[row], f"row {row}: {name} is {orient}, not {ROW_ORIENT[row]}")
            if row == "north":
                check.require(core[3] - row_height - 0.01 <= box[3] <= core[3] + 0.01, f"row N: {name} does not reach the core's top edge")
            elif row == "south":
                check.require(core[1] - 0.01 <= box[1] <= core[1] + row_height, f"row S: {name} does not stand on the core's bottom edge")
            else:
                check.require(abs(box[1] - number("row_middle_y")) <= row_height, f"row M: {name} is not at y {settings['row_middle_y']}")
        xs = [boxes[n][0] for n in order if n in boxes]
        check.require(xs == sorted(xs), f"row {row}: macros are not in order west to east")
    for name in sorted(set(macros) - claimed):
        check.require(False, f"macro {name} belongs to no row")

    # Keep-outs free of standard cells
    halo_side, halo_pin = number("halo_side"), number("halo_pin")
    keepouts = []
    for name, box in boxes.items():
        flipped = macros[name]["orient"] in ("FS", "S", "MX")
        below = halo_side if flipped else halo_pin
        above = halo_pin if flipped else halo_side
        keepouts.append((name, (box[0] - halo_side, box[1] - below, box[2] + halo_side, box[3] + above)))
    cell_area, intruders = 0.0, 0
    for cell in design.components:
        if cell["master"].startswith("RM_IHPSG13_") or not cell["placed"]:
            continue
        w, h = sizes.get(cell["master"], (0.0, 0.0))
        cell_area += w * h
        box = (cell["xy"][0], cell["xy"][1], cell["xy"][0] + w, cell["xy"][1] + h)
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                intruders += 1
                if intruders <= 5:
                    check.require(False, f"cell {cell['name']} lies in the keep-out of {name}")
    if intruders > 5:
        check.require(False, f"{intruders - 5} more cells lie in keep-outs")
    unplaced = sum(1 for c in design.components if not c["placed"])
    check.require(unplaced == 0, f"{unplaced} instances are not placed")

    # Utilization of the core left over by the macros and their keep-outs
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocked = sum((min(k[2], core[2]) - max(k[0], core[0])) * (min(k[3], core[3]) - max(k[1], core[1])) for _, k in keepouts)
    utilization = cell_area / (core_area - blocked)
    low, high = (float(v) for v in tcl_list(settings["cell_utilization"]))
    check.require(low <= utilization <= high, f"cell utilization {utilization:.1%} is outside {low:.0%} to {high:.0%}")

    # Pins: side, stretch of the edge, layer
    third = width / 3.0
    middle = die_x0 + width / 2.0
    groups = [
        ("sample_pins", "top", lambda x, y: x <= die_x0 + third),
        ("clock_pins", "top", lambda x, y: abs(x - middle) <= halo_side),
        ("bin_pins", "bottom", lambda x, y: x <= die_x0 + third),
        ("west_pins", "left", lambda x, y: True),
    ]
    edge_of = lambda x, y: ("left" if x <= die_x0 + 1 else "right" if x >= die_x1 - 1
                            else "bottom" if y <= die_y0 + 1 else "top" if y >= die_y1 - 1 else "inside")
    signal_pins = [p for p in design.pins if p["use"] not in ("POWER", "GROUND")]
    matched = set()
    for group, edge, stretch in groups:
        patterns = tcl_list(settings[group])
        for pin in signal_pins:
            if not any(fnmatch.fnmatchcase(pin["name"], glob(p)) for p in patterns):
                continue
            matched.add(pin["name"])
            if not check.require(pin["xy"] is not None, f"pin {pin['name']} is not placed"):
                continue
            x, y = pin["xy"]
            check.require(edge_of(x, y) == edge and stretch(x, y), f"pin {pin['name']} at ({x:g}, {y:g}) is not where {group} go ({edge})")
    for pin in signal_pins:
        check.require(pin["name"] in matched, f"pin {pin['name']} belongs to no pin group")
        check.require(pin["layer"] in SIGNAL_LAYERS, f"pin {pin['name']} is on {pin['layer']}, above Metal5")
    above = design.route_layers - SIGNAL_LAYERS
    check.require(not above, f"signal routes on {', '.join(sorted(above))}")

    print(f"macros {len(macros)}, cells {sum(1 for c in design.components) - len(macros)}, "
          f"cell area {cell_area / 1e6:.3f} mm2, cell utilization {utilization:.1%}, pins {len(signal_pins)}")
    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {check.failures} rule(s) broken")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
