#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the standard cells coloured by unit."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

from check_floorplan import lef_sizes, read_settings, tcl_list
from def_junctions import path, read_nets, statements

UNITS = [
    ("u_canceller", "canceller", "#1f77b4"),
    ("u_window", "window", "#ff7f0e"),
    ("u_fft", "FFT", "#2ca02c"),
    ("u_symbuf", "symbol buffer", "#d62728"),
    ("u_stats", "statistics", "#9467bd"),
    ("u_impulse", "impulse", "#8c564b"),
    ("u_output", "output", "#e377c2"),
    ("u_alloc", "allocator", "#17becf"),
]
CONTROL = len(UNITS)
GREY = CONTROL + 1
CLASS_NAMES = [name for _, name, _ in UNITS] + ["control and test", "clock tree, buffers and fill"]
CLASS_COLOURS = [colour for _, _, colour in UNITS] + ["#bcbd22", "#dcdcdc"]
UNIT_OF_PREFIX = {prefix: index for index, (prefix, _, _) in enumerate(UNITS)}

# Instance names without a unit prefix
INFRASTRUCTURE = re.compile(r"FILL_\d+_\d+|FILL_relaid_\d+|ANTENNA_\d+|clkbuf_\S+|sram_capture\d+|spare_\S+")
REPAIR_BUFFER = re.compile(r"(rebuffer|hold|fanout|load_slew|max_cap|input|output|eco_buffer)\d+(_\d+)?")
UNNAMED_LOGIC = re.compile(r"_\d+_|remap\d+")

# Clock, reset and scan pins and the larger nets join cells across units, so the
# search for a cell's unit leaves them out.
SKIPPED_PINS = {"CLK", "SCD", "SCE", "RESET_B", "SET_B"}
LARGEST_NET = 64

BACKGROUND = "#ffffff"
ECO_WIRE = "#000000"
ECO_SPARE = "#e8000b"
HALO = "#ffffff"
SUPERSAMPLE = 8
FONT = "DejaVu-Sans"


def classify(name):
    """Class of an instance, whether it joins the unit search, and whether it takes its class from it."""
    plain = name.replace("\\", "")
    head = plain.split(".", 1)[0]
    if "." in plain and head in UNIT_OF_PREFIX:
        return UNIT_OF_PREFIX[head], True, False
    if ("." in plain and head.startswith("u_")) or plain.startswith("scan_"):
        return CONTROL, True, False
    if INFRASTRUCTURE.fullmatch(plain):
        return GREY, False, False
    if REPAIR_BUFFER.fullmatch(plain):
        return GREY, True, True
    if UNNAMED_LOGIC.fullmatch(plain):
        return None, True, True
    return None, False, False


class Layout:
    def __init__(self, path):
        self.components = []
        self.pins = []
        self.nets = []
        section = None
        net = None
        pin = None
        complete = False
        with open(path) as lines:
            for line in lines:
                if section == "NETS":
                    if line.startswith("    - "):
                        words = line.split()
                        net = {"name": words[1].replace("\\", ""), "pins": [], "use": "SIGNAL"}
                        self.nets.append(net)
                    elif net is None:
                        if line.startswith("END NETS"):
                            section = None
                        continue
                    head, routed, _ = line.partition("+ ROUTED")
                    net["pins"] += re.findall(r"\( (\S+) (\S+) \)", head)
                    use = re.search(r"\+ USE (\S+)", head)
                    if use:
                        net["use"] = use.group(1)
                    if routed or line.rstrip().endswith(";"):
                        net = None
                elif section == "COMPONENTS":
                    if line.startswith("END COMPONENTS"):
                        section = None
                        continue
                    found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                    if found:
                        name, master, x, y, orient = found.groups()
                        self.components.append((name, master, int(x), int(y), orient))
                    elif line.strip().startswith("-"):
                        raise SystemExit(f"error: component without a placement on one line: {line.strip()}")
                elif section == "PINS":
                    if line.startswith("END PINS"):
                        section = None
                    elif line.startswith("    - "):
                        pin = {"name": line.split()[1], "use": re.search(r"\+ USE (\S+)", line)}
                        pin["use"] = pin["use"].group(1) if pin["use"] else "SIGNAL"
                    else:
                        found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                        if found and pin and pin["use"] == "SIGNAL":
                            self.pins.append((pin["name"], int(found.group(1)), int(found.group(2))))
                elif line.startswith("END DESIGN"):
                    complete = True
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    self.dbu = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    self.die = [int(v) for v in re.findall(r"-?\d+", line)]
                elif re.match(r"(COMPONENTS|PINS|NETS) \d+ ;", line):
                    section = line.split()[0]
        if not complete or not self.components:
            raise SystemExit(f"error: {path} is not a whole DEF with placed components")


def unit_search(layout, classes, joins, takes):
    """Give each unnamed cell the unit of the cells it is wired to, nearest first."""
    index = {name: i for i, (name, *_rest) in enumerate(layout.components)}
    cell_nets = defaultdict(list)
    nets = []
    net_class = []
    for net in layout.nets:
        if net["use"] != "SIGNAL":
            continue
        members = sorted({index[inst] for inst, pin in net["pins"]
                          if inst != "PIN" and pin not in SKIPPED_PINS and joins[index[inst]]})
        if len(members) < 2 or len(members) > LARGEST_NET:
            continue
        head = net["name"].split(".", 1)[0]
        net_class.append(UNIT_OF_PREFIX.get(head, -1) if "." in net["name"] else -1)
        for member in members:
            cell_nets[member].append(len(nets))
        nets.append(members)

    # Unit-named cells are the seeds, and repair buffers pass the unit on
    label = [c if c is not None and not t else -1 for c, t in zip(classes, takes)]
    open_cells = [i for i, t in enumerate(takes) if t]
    frontier = {i for i in open_cells if any(
        net_class[n] >= 0 or any(label[j] >= 0 for j in nets[n]) for n in cell_nets[i])}
    rounds = 0
    while frontier:
        rounds += 1
        chosen = {}
        for cell in frontier:
            votes = defaultdict(float)
            for n in cell_nets[cell]:
                weight = 1.0 / (len(nets[n]) - 1)
                if net_class[n] >= 0:
                    votes[net_class[n]] += weight
                for j in nets[n]:
                    if j != cell and label[j] >= 0:
                        votes[label[j]] += weight
            if votes:
                chosen[cell] = max(sorted(votes), key=lambda c: votes[c])
        for cell, unit in chosen.items():
            label[cell] = unit
        frontier = {j for cell in chosen for n in cell_nets[cell] for j in nets[n]
                    if takes[j] and label[j] < 0}
    return label, rounds


def read_eco(report):
    """Used spare cells and changed nets of an ECO edit report."""
    spares, nets = [], []
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["spare"] and len(words) == 7:
                spares.append((words[1], words[2], *(float(v) for v in words[3:])))
            elif words[:1] == ["net"] and len(words) == 2:
                nets.append(words[1])
    return spares, nets


def net_segments(def_path, names):
    """Wire segments (x0, y0, x1, y1) of each named net, from its ROUTED and NEW statements."""
    segments = {name: [] for name in names}
    for name, text, vias in read_nets(def_path, set(names)):
        for words, _ in statements(text):
            points, edges = path(words[0], words, vias)
            segments[name.replace("\\", "")] += [points[a][:2] + points[b][:2]
                                                   for kind, a, b in edges if kind == "wire"]
    return segments


def hex_rgb(colour):
    return [int(colour[i:i + 2], 16) for i in (1, 3, 5)]


def short_macro_name(name):
    parts = [p.removeprefix("u_") for p in name.replace("\\", "").split(".")]
    parts = [p for p in parts if not p.startswith("g_") and p != "macro"]
    words = " ".join(parts).replace("_", " ")
    words = re.sub(r"([a-z])(\d{2,})", r"\1 \2", words)
    return re.sub(r"^fft\b", "FFT", words)


def pin_label(name):
    base = name.split("[")[0]
    if base in ("clk", "rst_n"):
        return "clk, rst_n"
    if base in ("tck", "tms", "tdi", "tdo", "trst_n"):
        return "TAP"
    return base.split("_")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--run", help="run name for the title (default: the DEF's folder)")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--eco", metavar="REPORT",
                        help="ECO edit report, whose changed nets and used spare cells are marked")
    args = parser.parse_args()

    def_path = Path(args.def_file)
    if not def_path.is_file() or not os.access(def_path, os.R_OK):
        sys.exit(f"error: cannot read {def_path}")
    run = args.run or def_path.resolve().parent.name

    settings = read_settings(args.settings)
    kit = Path(settings["kit_dir"])
    sram_names = tcl_list(settings["sram_names"])
    sizes = lef_sizes([settings["cell_lef"]] + [kit / f"sg13g2_sram/lef/{name}.lef" for name in sram_names])
    layout = Layout(def_path)
    dbu = layout.dbu
    die_x0, die_y0, die_x1, die_y1 = layout.die

    # Classes by name
    classes, joins, takes = [], [], []
    unknown = []
    for name, master, *_place in layout.components:
        if master not in sizes:
            sys.exit(f"error: no LEF size for {master} ({name})")
        if master in sram_names:
            head = name.replace("\\", "").split(".", 1)[0]
            classes.append(UNIT_OF_PREFIX.get(head, CONTROL))
            joins.append(True)
            takes.append(False)
            continue
        kind, join, take = classify(name)
        if kind is None and not take:
            unknown.append(name)
        classes.append(kind)
        joins.append(join)
        takes.append(take)
    if unknown:
        print(f"error: {len(unknown)} instances match no class, such as:", file=sys.stderr)
        for name in unknown[:10]:
            print(f"  {name}", file=sys.stderr)
        sys.exit(1)

    # Synthesis flattens the design, and only registers, clock gates and macros
    # keep the unit in their names. Every other logic cell takes the unit that
    # most of its nearest named neighbours belong to.
    label, rounds = unit_search(layout, classes, joins, takes)
    stranded = [layout.components[i][0] for i, t in enumerate(takes) if t and label[i] < 0]
    if stranded:
        print(f"error: {len(stranded)} unnamed cells are wired to no unit, such as:", file=sys.stderr)
        for name in stranded[:10]:
            print(f"  {name}", file=sys.stderr)
        sys.exit(1)
    shown = [GREY if kind == GREY else (kind if kind is not None else label[i])
             for i, kind in enumerate(classes)]

    # Picture geometry
    left, right, top, bottom = 92, 12, 26, 22
    die_px = args.width - left - right
    scale = die_px / ((die_x1 - die_x0) / dbu)
    die_py = round((die_y1 - die_y0) / dbu * scale)
    fine = scale * SUPERSAMPLE / dbu

    # Cells, drawn fine and then averaged per pixel
    raster = np.full((die_py * SUPERSAMPLE, die_px * SUPERSAMPLE), 255, dtype=np.uint8)
    counts = np.zeros(len(CLASS_NAMES), dtype=np.int64)
    areas = np.zeros(len(CLASS_NAMES))
    macros = []
    for (name, master, x, y, orient), kind in zip(layout.components, shown):
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        if master in sram_names:
            macros.append((name, master, box))
            continue
        counts[kind] += 1
        areas[kind] += width * height
        column0, column1 = int((box[0] - die_x0) * fine), int((box[2] - die_x0) * fine)
        row0, row1 = int((die_y1 - box[3]) * fine), int((die_y1 - box[1]) * fine)
        raster[row0:row1, column0:column1] = kind

    shape = (die_py, SUPERSAMPLE, die_px, SUPERSAMPLE)
    colour = np.zeros((die_py, die_px, 3))
    covered = np.zeros((die_py, die_px))
    for kind, hex_colour in enumerate(CLASS_COLOURS):
        share = (raster == kind).reshape(shape).mean(axis=(1, 3))
        colour += share[:, :, None] * hex_rgb(hex_colour)
        covered += share
    colour += (1 - covered)[:, :, None] * hex_rgb(BACKGROUND)
    image = np.full((die_py + top + bottom + 200, args.width, 3), 255, dtype=np.uint8)
    image[top:top + die_py, left:left + die_px] = np.rint(colour).astype(np.uint8)

    def px(x_dbu):
        return left + (x_dbu - die_x0) / dbu * scale

    def py(y_dbu):
        return top + (die_y1 - y_dbu) / dbu * scale

    # Die outline and macros
    draw = [f"font '{FONT}'", "stroke-width 1", "fill none", "stroke '#606060'",
            f"rectangle {left - 0.5},{top - 0.5} {left + die_px - 0.5},{top + die_py - 0.5}"]
    for name, master, (x0, y0, x1, y1) in sorted(macros):
        geometry = re.search(r"_(\dP)_(\d+x\d+)_", master)
        centre_x, centre_y = (px(x0) + px(x1)) / 2, (py(y0) + py(y1)) / 2
        title = short_macro_name(name)
        size = min(11.0, (px(x1) - px(x0) - 6) / (0.6 * len(title)), (py(y0) - py(y1) - 4) / 1.9)
        draw += ["fill '#f6f6f6'", "stroke '#404040'",
                 f"rectangle {px(x0):.1f},{py(y1):.1f} {px(x1):.1f},{py(y0):.1f}",
                 "stroke none", "fill '#202020'", f"font-size {size:.1f}", "text-anchor middle",
                 f"text {centre_x:.1f},{centre_y - 0.05 * size:.1f} '{title}'"]
        if geometry:
            draw += ["fill '#707070'", f"font-size {size * 0.8:.1f}",
                     f"text {centre_x:.1f},{centre_y + 0.85 * size:.1f} '{geometry.group(1)} {geometry.group(2)}'"]

    # Pins as ticks outside the die, and one label per group along an edge
    draw += ["stroke none", "fill '#000000'"]
    groups = defaultdict(list)
    for name, x, y in layout.pins:
        if y >= die_y1 - dbu:
            edge, along = "north", x
            draw.append(f"rectangle {px(x) - 0.5:.1f},{top - 6} {px(x) + 0.5:.1f},{top - 1}")
        elif y <= die_y0 + dbu:
            edge, along = "south", x
            draw.append(f"rectangle {px(x) - 0.5:.1f},{top + die_py} {px(x) + 0.5:.1f},{top + die_py + 5}")
        elif x <= die_x0 + dbu:
            edge, along = "west", y
            draw.append(f"rectangle {left - 6},{py(y) - 0.5:.1f} {left - 1},{py(y) + 0.5:.1f}")
        else:
            edge, along = "east", y
            draw.append(f"rectangle {left + die_px},{py(y) - 0.5:.1f} {left + die_px + 5},{py(y) + 0.5:.1f}")
        groups[edge].append((along, pin_label(name)))
    draw.append("font-size 10")
    for edge, members in groups.items():
        members.sort()
        clusters = [[members[0]]]
        for along, text in members[1:]:
            if along - clusters[-1][-1][0] > 40 * dbu:
                clusters.append([])
            clusters[-1].append((along, text))
        for cluster in clusters:
            middle = (cluster[0][0] + cluster[-1][0]) / 2
            named = defaultdict(int)
            for _, text in cluster:
                named[text] += 1
            text = ", ".join(sorted(named, key=lambda t: -named[t]))
            if edge == "north":
                draw += ["text-anchor middle", f"text {px(middle):.1f},{top - 9} '{text}'"]
            elif edge == "south":
                draw += ["text-anchor middle", f"text {px(middle):.1f},{top + die_py + 16} '{text}'"]
            elif edge == "west":
                draw += ["text-anchor end", f"text {left - 9},{py(middle) + 3.5:.1f} '{text}'"]
            else:
                draw += ["text-anchor start", f"text {left + die_px + 8},{py(middle) + 3.5:.1f} '{text}'"]

    # ECO wiring and spare cells on top
    title = f"Coelacanth-INS {run}, standard cells by unit"
    entries = [(name, colour, "#808080", "box") for name, colour in zip(CLASS_NAMES, CLASS_COLOURS)]
    entries.append(("SRAM macro", "#f6f6f6", "#404040", "box"))
    if args.eco:
        spares, nets = read_eco(args.eco)
        placed = {name.replace("\\", "") for name, *_rest in layout.components}
        missing = [name for name, *_rest in spares if name not in placed]
        if missing:
            sys.exit(f"error: spare cells of {args.eco} not in {def_path}: {', '.join(missing)}")
        segments = net_segments(def_path, nets)
        lines = [f"line {px(x0):.1f},{py(y0):.1f} {px(x1):.1f},{py(y1):.1f}"
                 for name in nets for x0, y0, x1, y1 in segments[name]]
        draw += ["fill none", "stroke-linecap round", f"stroke '{HALO}'", "stroke-width 6"] + lines
        draw += [f"stroke '{ECO_WIRE}'", "stroke-width 3"] + lines
        for name in nets:
            length = sum(abs(x1 - x0) + abs(y1 - y0) for x0, y0, x1, y1 in segments[name]) / dbu
            print(f"changed net {name:38s} {len(segments[name]):4d} segments {length:8.1f} um")
            if not segments[name]:
                print(f"warning: net {name} has no wiring in {def_path}", file=sys.stderr)
        for name, master, x0, y0, x1, y1 in spares:
            centre_x, centre_y = px((x0 + x1) / 2 * dbu), py((y0 + y1) / 2 * dbu)
            label = f"spare {master.removeprefix('sg13g2_')}"
            draw += ["fill none", f"stroke '{HALO}'", "stroke-width 5",
                     f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + 9:.1f},{centre_y:.1f}",
                     f"stroke '{ECO_SPARE}'", "stroke-width 2.5",
                     f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + 9:.1f},{centre_y:.1f}",
                     "font-size 11", "text-anchor start", f"stroke '{HALO}'", "stroke-width 3",
                     f"fill '{ECO_SPARE}'", f"text {centre_x + 12:.1f},{centre_y - 8:.1f} '{label}'",
                     "stroke none", f"text {centre_x + 12:.1f},{centre_y - 8:.1f} '{label}'"]
            print(f"used spare  {name:38s} {master} at {x0:.2f} {y0:.2f} um")
        draw += ["stroke none", "stroke-width 1"]
        title += ", ECO changes marked"
        entries += [("changed net wiring", ECO_WIRE, HALO, "line"), ("used spare cell", ECO_SPARE, HALO, "ring")]

    # Title and legend
    draw += ["font-size 12", "fill '#000000'", "text-anchor end",
             f"text {left + die_px},{top - 9} '{title}'"]
    x, y = left, top + die_py + bottom + 12
    for text, fill, stroke, swatch in entries:
        width = 18 + 7.0 * len(text)
        if x + width > left + die_px:
            x, y = left, y + 20
        if swatch == "line":
            draw += [f"stroke '{fill}'", "stroke-width 3", f"line {x},{y + 6} {x + 12},{y + 6}", "stroke-width 1"]
        elif swatch == "ring":
            draw += ["fill none", f"stroke '{fill}'", "stroke-width 2.5",
                     f"circle {x + 6},{y + 6} {x + 11},{y + 6}", "stroke-width 1"]
        else:
            draw += [f"fill '{fill}'", f"stroke '{stroke}'", f"rectangle {x},{y} {x + 12},{y + 12}"]
        draw += ["stroke none", "fill '#000000'", "text-anchor start", f"text {x + 17},{y + 11} '{text}'"]
        x += width + 16
    image = image[:y + 22]

    # Cell counts by class
    for kind, name in enumerate(CLASS_NAMES):
        print(f"{name:30s} {counts[kind]:8d} cells {areas[kind] / 1e6:7.3f} mm2")
    print(f"{'macros':30s} {len(macros):8d}")
    print(f"unnamed cells placed by wiring in {rounds} rounds")

    header = f"P6 {image.shape[1]} {image.shape[0]} 255\n".encode()
    comment = f"Generated by scripts/unit_picture.py from {args.def_file} (run {run})"
    environment = dict(os.environ, MAGICK_THREAD_LIMIT="2")
    subprocess.run(["convert", "ppm:-", "-draw", "\n".join(draw), "+dither", "-colors", "128",
                    "-define", "png:compression-level=9", "-define", "png:exclude-chunks=date,time",
                    "-set", "comment", comment, f"PNG8:{args.png}"],
                   input=header + image.tobytes(), check=True, env=environment)


if __name__ == "__main__":
    main()
