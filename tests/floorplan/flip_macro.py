#!/usr/bin/env python3
"""Writes a copy of a placed DEF with one macro mirrored, for the floorplan check."""

import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("--macro", default="u_fft*1024_a*", help="instance name pattern, first match is flipped")
args = parser.parse_args()

pattern = re.compile(re.escape(args.macro).replace(r"\*", ".*"))
flipped = None


def flip(match):
    global flipped
    name, orient = match.group(1), match.group(3)
    if flipped or not pattern.fullmatch(name.replace("\\", "")):
        return match.group(0)
    flipped = name
    return match.group(0)[: -len(orient) - 2] + ("FS" if orient == "N" else "N") + " ;"


text = open(args.def_in).read()
text = re.sub(r"- (\S+) (RM_IHPSG13_\S+) .*?\(\s*-?\d+\s+-?\d+\s*\)\s*(\S+) ;", flip, text)
if not flipped:
    raise SystemExit(f"no macro matches {args.macro}")
open(args.def_out, "w").write(text)
print(f"mirrored {flipped}")
