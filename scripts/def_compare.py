"""Compares an ECO's DEF with the DEF it started from: cells, their places
and masters, the supply wiring, and each signal net's pins and wiring. The
layers of the wiring that differs are the masks that the ECO changes.
Exits with 1 when a cell differs or a net outside the allowed list does.

  python3 scripts/def_compare.py START.def ECO.def [--nets EDIT.rpt] [--out REPORT]"""

import argparse
import re
import sys
from collections import Counter


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        sys.exit(f"no {name} section")
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def statements(body):
    """Wiring of one net as a multiset of its ROUTED and NEW statements."""
    found = re.split(r"\+ ROUTED|\bNEW\b", body)
    return Counter(" ".join(part.split()).rstrip(" ;") for part in found[1:])


def read(path):
    text = open(path).read()
    components = {}
    for line in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line.group(3))
        components[line.group(1)] = (line.group(2), place.groups() if place else None)
    nets = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section(text, "NETS"), re.M | re.S):
        body = entry.group(2)
        head = body.split("+")[0]
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[entry.group(1)] = (pins, statements(body))
    return components, " ".join(section(text, "SPECIALNETS").split()), nets


def layers(statement):
    """Mask layers of one wiring statement: the wire's metal, or a via's cut
    and both of its metals."""
    words = statement.split()
    found = {words[0]}
    for word in words[1:]:
        via = re.match(r"(Via|TopVia)(\d)", word)
        if via:
            number = int(via.group(2))
            found.add(f"{via.group(1)}{number}")
            if via.group(1) == "Via":
                found.add(f"Metal{number + 1}")
            else:
                found.add("Metal5" if number == 1 else "TopMetal1")
                found.add(f"TopMetal{number}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--nets", help="the ECO's edit report, whose 'net NAME' lines may differ")
    parser.add_argument("--out")
    args = parser.parse_args()

    allowed = set()
    if args.nets:
        allowed = {line.split()[1] for line in open(args.nets) if line.startswith("net ")}
        if not allowed:
            sys.exit(f"no net lines in {args.nets}")
    start_cells, start_supply, start_nets = read(args.start)
    eco_cells, eco_supply, eco_nets = read(args.eco)
    lines = []
    failed = False

    # Cells
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    common = set(start_cells) & set(eco_cells)
    resized = sorted(name for name in common if start_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][1] != eco_cells[name][1])
    lines.append(f"cells: {len(start_cells)} before, {len(eco_cells)} after, {len(added)} added, {len(removed)} removed, "
                 f"{len(moved)} moved, {len(resized)} resized")
    for kind, names in [("added", added), ("removed", removed), ("moved", moved), ("resized", resized)]:
        for name in names[:10]:
            lines.append(f"  cell {kind}: {name}")
    failed |= bool(added or removed or moved or resized)

    # Supply wiring
    same_supply = start_supply == eco_supply
    lines.append(f"supply wiring: {'same' if same_supply else 'differs'}")
    failed |= not same_supply

    # Signal nets
    new_nets = sorted(set(eco_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(eco_nets))
    changed = sorted(name for name in set(start_nets) & set(eco_nets) if start_nets[name] != eco_nets[name])
    lines.append(f"nets: {len(new_nets)} new, {len(gone_nets)} removed, {len(changed)} changed in pins or wiring")
    masks = Counter()
    for name in new_nets + changed:
        old_pins, old_wiring = start_nets.get(name, (frozenset(), Counter()))
        pins, wiring = eco_nets[name]
        difference = (wiring - old_wiring) + (old_wiring - wiring)
        touched = set()
        for statement in difference:
            touched |= layers(statement)
        for layer in touched:
            masks[layer] += 1
        state = "new" if name in new_nets else "changed"
        note = "" if name in allowed else "  NOT IN THE EDIT"
        lines.append(f"  {state} {name}: {len(pins - old_pins)} pins added, {len(old_pins - pins)} removed, "
                     f"{sum((wiring - old_wiring).values())} wiring statements added, "
                     f"{sum((old_wiring - wiring).values())} removed, layers {' '.join(sorted(touched)) or 'none'}{note}")
        if name not in allowed:
            failed = True
    for name in gone_nets:
        lines.append(f"  removed {name}")
        failed |= name not in allowed
    order = {name: index for index, name in enumerate(
        ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"])}
    mask_list = sorted(masks, key=lambda layer: order.get(layer, 99))
    lines.append(f"masks changed: {len(mask_list)} ({', '.join(mask_list) or 'none'})")
    lines.append("DEF COMPARE " + ("FAILED" if failed else "PASSED"))

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as report:
            report.write(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
