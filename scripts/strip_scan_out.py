#!/usr/bin/env python3
"""Copy a gate netlist of the block with its scan outputs made an internal wire.

    strip_scan_out.py NETLIST OUT

The equivalence proofs hold scan_en and scan_mode at 0 and leave the scan
outputs out of the comparison: the RTL ties them low and the layout's chains
drive them. The top module's port list and the declaration of scan_out must
be found, or the script stops with an error.
"""
import re
import sys


def strip(text):
    text, declarations = re.subn(r"output\s+(wire\s+)?\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text)
    if declarations != 1:
        sys.exit(f"strip_scan_out: {declarations} declarations of the 16-bit output scan_out, expected 1")
    head, sep, rest = text.partition(");")
    if not sep:
        sys.exit("strip_scan_out: no end of the top module's port list")
    head, listed = re.subn(r",\s*scan_out\b", "", head)
    if not listed:
        head, listed = re.subn(r"\bscan_out\s*,", "", head)
    if listed != 1:
        sys.exit(f"strip_scan_out: scan_out {listed} times in the port list, expected 1")
    return head + sep + rest


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    with open(sys.argv[1]) as handle:
        text = handle.read()
    with open(sys.argv[2], "w") as handle:
        handle.write(strip(text))


if __name__ == "__main__":
    main()
