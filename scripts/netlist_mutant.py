#!/usr/bin/env python3
"""Write a copy of a gate netlist in which one output port shows another's value.

    netlist_mutant.py NETLIST OUT PORT OTHER_PORT

The buffer that drives PORT takes its input from the net that feeds the
buffer driving OTHER_PORT. A bad input for the equivalence proof of a
netlist: each port must be driven by exactly one single-input buffer (pins A
and X), or the script stops with an error.
"""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def port_driver(text, port):
    found = []
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if pins.get("X") == port:
            found.append((match, pins))
    if len(found) != 1 or set(found[0][1]) != {"A", "X"}:
        sys.exit(f"netlist_mutant: {len(found)} drivers of {port}, expected one buffer with pins A and X")
    return found[0]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, out, port, other = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    match, pins = port_driver(text, port)
    _, other_pins = port_driver(text, other)
    body = PIN.sub(lambda m: f".A({other_pins['A']})" if m.group(1) == "A" else m.group(0), match.group(3))
    text = text[:match.start(3)] + body + text[match.end(3):]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"netlist_mutant: {match.group(2)} drives {port} from {other_pins['A']} (was {pins['A']})")


if __name__ == "__main__":
    main()
