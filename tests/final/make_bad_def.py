#!/usr/bin/env python3
"""Writes a copy of the routed DEF with a spare group or some filler taken out, for the final check."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--drop-group", metavar="GROUP", help="spare group to remove, e.g. spare_0_0")
parser.add_argument("--drop-filler", type=int, default=0, metavar="COUNT", help="filler cells to remove, spread over the block")
parser.add_argument("--filler-step", type=int, default=997, help="every this many filler cells, one is removed")
args = parser.parse_args()

# Pass 1: components to remove
group = re.compile(re.escape(args.drop_group) + "_") if args.drop_group else None
dropped = set()
fillers = 0
filler_dropped = 0
with open(args.def_in) as source:
    inside = False
    for line in source:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        name = line.split()[1]
        if group and group.match(name):
            dropped.add(name)
        elif name.startswith("FILL_"):
            if fillers % args.filler_step == 0 and filler_dropped < args.drop_filler:
                dropped.add(name)
                filler_dropped += 1
            fillers += 1
if not dropped:
    raise SystemExit("nothing to remove")

# Pass 2: the copy, without their components and their pins on nets
pin = re.compile(r" \( (\S+) \S+ \)")
with open(args.def_in) as source, open(args.def_out, "w") as target:
    section = None
    for line in source:
        if line.startswith("COMPONENTS "):
            section = "components"
            count = int(line.split()[1])
            line = f"COMPONENTS {count - len(dropped)} ;\n"
        elif line.startswith("NETS "):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components" and line.split()[1] in dropped:
            continue
        elif section == "nets" and args.drop_group and args.drop_group in line:
            line = pin.sub(lambda found: "" if found.group(1) in dropped else found.group(0), line)
        target.write(line)

print(f"removed {len(dropped)} components: {filler_dropped} filler, "
      f"{len(dropped) - filler_dropped} of {args.drop_group or 'no spare group'}")
