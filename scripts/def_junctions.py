#!/usr/bin/env python3
"""Chained wire points of a routed DEF that the sign-off extractor can read as opens."""

import argparse
import re
import sys
import time
from collections import defaultdict, namedtuple

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TECH_VIA = re.compile(r"(Top)?Via(\d)")
TOKEN = re.compile(r"[()]|[^\s()]+")
STATEMENT = re.compile(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")
SKIPPED_WORDS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1, "VIRTUAL": 0}

# The extractor joins a statement to the one before it when it starts where
# that one ended. A chained point with three or more further shapes of the net
# on it can then lose its link to one of them.
OTHER_SHAPES = 3

Shape = namedtuple("Shape", "statement first last kind")


def via_layers(name, defined):
    if name in defined:
        return defined[name]
    found = TECH_VIA.match(name)
    if not found:
        raise SystemExit(f"error: via {name} is neither in the DEF's VIAS nor a kit via")
    bottom = int(found.group(2)) - 1 + (4 if found.group(1) else 0)
    return METALS[bottom], METALS[bottom + 1]


def statements(text):
    """(words, DEF text) for each ROUTED or NEW statement of one net."""
    cuts = list(STATEMENT.finditer(text))
    for number, cut in enumerate(cuts):
        end = cuts[number + 1].start() if number + 1 < len(cuts) else len(text)
        body = text[cut.end():end]
        body = re.split(r"\s\+ |;", body, maxsplit=1)[0]
        words = TOKEN.findall(body)
        if words:
            yield words, f"{cut.group(0).removeprefix('+ ')} {' '.join(words)}"


def path(layer, words, vias):
    """Points and edges of one statement: [(x, y, layer)], [(kind, from, to)]."""
    points, edges = [], []
    x = y = None
    index = 1
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            index = close + 1
            if points and points[-1] == (x, y, layer):
                continue
            points.append((x, y, layer))
            if len(points) > 1:
                edges.append(("wire", len(points) - 2, len(points) - 1))
        elif word == "RECT":
            index = words.index(")", index) + 1
        elif word in SKIPPED_WORDS:
            index += 1 + SKIPPED_WORDS[word]
        elif word.isdigit():
            index += 1
        else:
            bottom, top = via_layers(word, vias)
            layer = top if layer == bottom else bottom
            points.append((x, y, layer))
            edges.append(("via", len(points) - 2, len(points) - 1))
            index += 1
    return points, edges


def scan_net(name, text, vias):
    """Chained points of one net with enough other shapes on them."""
    listed = list(statements(text))
    shapes = defaultdict(list)
    tails = []
    for number, (words, _) in enumerate(listed):
        points, edges = path(words[0], words, vias)
        kinds = defaultdict(set)
        for kind, start, end in edges:
            kinds[start].add(kind)
            kinds[end].add(kind)
        first_wire = bool(edges) and edges[0][0] == "wire" and edges[0][1] == 0
        last_wire = bool(edges) and edges[-1][0] == "wire" and edges[-1][2] == len(points) - 1
        tails.append((points[0] if points else None, points[-1] if points else None,
                      first_wire, last_wire))
        for position, point in enumerate(points):
            if kinds[position]:
                shapes[point].append(Shape(number, position == 0, position == len(points) - 1,
                                           "wire" if "wire" in kinds[position] else "via"))

    found = []
    for number in range(1, len(listed)):
        start, _, first_wire, _ = tails[number]
        _, end, _, last_wire = tails[number - 1]
        if start is None or start != end or not (first_wire and last_wire):
            continue

        # The chained pair shares one point, and each other statement that
        # touches the spot brings a point of its own.
        others = [shape for shape in shapes[start]
                  if not (shape.statement == number - 1 and shape.last)
                  and not (shape.statement == number and shape.first)]
        if len(others) < OTHER_SHAPES:
            continue
        wires = sum(1 for shape in others if shape.kind == "wire")
        vias_here = len(others) - wires
        touching = sorted({number - 1, number} | {shape.statement for shape in others})
        found.append({
            "net": name, "point": start, "chained": (number - 1, number),
            "wires": wires + 2, "vias": vias_here,
            "statements": [(n, listed[n][1]) for n in touching],
        })
    return found


def read_nets(path, wanted):
    """Yield (name, wiring text) for each routed net of the DEF, and the DEF's own vias."""
    vias = {}
    section = None
    name, body = None, []
    with open(path) as lines:
        for line in lines:
            if section == "NETS":
                if line.startswith("END NETS"):
                    return
                if line.startswith("    - ") or line.startswith("- "):
                    name, body = line.split()[1], [line]
                elif name is not None:
                    body.append(line)
                if name is not None and line.rstrip().endswith(";"):
                    if wanted is None or name.replace("\\", "") in wanted:
                        text = "".join(body)
                        routed = text.find("+ ROUTED")
                        if routed >= 0:
                            yield name, text[routed:], vias
                    name = None
            elif section == "VIAS":
                if line.startswith("END VIAS"):
                    section = None
                elif line.lstrip().startswith("- "):
                    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", line)
                    if layers:
                        vias[line.split()[1]] = layers.groups()
            elif re.match(r"(VIAS|NETS) \d+ ;", line):
                section = line.split()[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--nets", help="comma-separated net names to scan (default: every net)")
    args = parser.parse_args()
    wanted = {n.replace("\\", "") for n in args.nets.split(",")} if args.nets else None

    began = time.time()
    scanned = 0
    found = []
    seen = set()
    for name, text, vias in read_nets(args.def_file, wanted):
        scanned += 1
        seen.add(name.replace("\\", ""))
        found += scan_net(name, text, vias)
    if wanted:
        for name in sorted(wanted - seen):
            print(f"warning: no routed net {name} in {args.def_file}", file=sys.stderr)

    for hit in found:
        x, y, layer = hit["point"]
        first, second = (n + 1 for n in hit["chained"])
        shape = "the form of _104024_" if hit["vias"] >= 1 and hit["wires"] >= 4 else "another form"
        print(f"{hit['net']} {layer} ( {x} {y} ): statements {first} and {second} chained, "
              f"{hit['wires']} wires and {hit['vias']} via{'' if hit['vias'] == 1 else 's'} meet ({shape})")
        for number, line in hit["statements"]:
            mark = "*" if number + 1 in (first, second) else " "
            print(f"  {mark}{number + 1:4d}  {line}")
    print(f"{scanned} nets scanned, {len(found)} chained points with {OTHER_SHAPES} or more "
          f"other shapes, {time.time() - began:.0f} s")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
