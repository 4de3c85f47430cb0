#!/usr/bin/env python3
"""Compare the outside of two LEF views of the block: size, pins and
obstructions must match shape for shape; antenna figures are listed apart."""
import argparse
import re
import sys


def read_lef(path):
    macro = None
    pins = {}
    obstructions = []
    antenna = {}
    size = None
    pin = None
    in_obs = False
    layer = None
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        key = words[0]
        if key == "MACRO":
            macro = words[1]
        elif macro is None:
            continue
        elif key == "SIZE":
            size = (words[1], words[3])
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"shapes": [], "direction": None, "use": None}
        elif key == "OBS":
            in_obs = True
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
        elif key == "END" and len(words) > 1 and words[1] == macro:
            break
        elif key == "END":
            if in_obs and pin is None:
                in_obs = False
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            shape = (layer, tuple(words[1:5]))
            if pin is not None:
                pins[pin]["shapes"].append(shape)
            elif in_obs:
                obstructions.append(shape)
            else:
                raise SystemExit(f"{path}:{number}: RECT outside a pin or OBS")
        elif key.startswith("ANTENNA"):
            if pin is None:
                raise SystemExit(f"{path}:{number}: antenna figure outside a pin")
            antenna.setdefault(pin, []).append(" ".join(words))
        elif key == "DIRECTION" and pin is not None:
            pins[pin]["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pins[pin]["use"] = words[1]
        elif key in ("CLASS", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE", "PORT", "SHAPE", "VERSION",
                     "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "PROPERTY"):
            continue
        else:
            raise SystemExit(f"{path}:{number}: unparsed line: {line}")
    if macro is None or size is None:
        raise SystemExit(f"{path}: no macro with a size")
    return macro, size, pins, sorted(obstructions), antenna


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old = read_lef(args.old)
    new = read_lef(args.new)
    problems = []
    if old[0] != new[0]:
        problems.append(f"macro {old[0]} against {new[0]}")
    if old[1] != new[1]:
        problems.append(f"size {old[1]} against {new[1]}")
    for name in sorted(set(old[2]) | set(new[2])):
        if name not in new[2]:
            problems.append(f"pin {name} is gone")
        elif name not in old[2]:
            problems.append(f"pin {name} is new")
        elif old[2][name] != new[2][name]:
            problems.append(f"pin {name}: {old[2][name]} against {new[2][name]}")
    if old[3] != new[3]:
        problems.append(f"obstructions: {len(old[3])} shapes against {len(new[3])}, not the same")
    changed = [name for name in sorted(set(old[4]) | set(new[4])) if old[4].get(name) != new[4].get(name)]
    print(f"lef_compare: {len(old[2])} pins, {len(old[3])} obstruction shapes compared")
    print(f"lef_compare: antenna figures differ on {len(changed)} of {len(set(old[4]) | set(new[4]))} pins that have them")
    for line in problems[:20]:
        print(f"lef_compare: differs: {line}")
    if problems:
        print(f"lef_compare: FAIL, {len(problems)} differences outside the antenna figures")
        return 1
    print("lef_compare: PASS, size, pins and obstructions equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
