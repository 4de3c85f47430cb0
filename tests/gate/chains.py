#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist of ins.

Each chain is followed backwards from scan_out[i]: through the output buffer
to the output retiming flop, from flop to flop along the scan data pins, and
through the lockup latch and the input retiming flop to scan_in[i]. Buffers
and inverters between two stages are passed, and inverters are counted.
Every scan flop of the netlist must sit on exactly one chain.

Writes a plusarg file with the chain lengths for the shift testbench and a
report with the order of every chain. Exits 1 on any fault.
"""

import argparse
import re
import sys

CHAINS = 16
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbp")
LATCH = re.compile(r"sg13g2_dllr")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENT + r")\s+(" + IDENT + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Cells by instance and the driver of every net."""
    with open(path) as handle:
        text = handle.read()
    start = text.index(");", text.index("module ins")) + 2
    end = text.rindex("endmodule")
    cells = {}
    drivers = {}
    for statement in text[start:end].split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        kind = match.group(1)
        if kind in ("input", "output", "wire", "inout", "assign"):
            continue
        name = clean(match.group(2))
        pins = {}
        for pin, net in CONNECTION.findall(match.group(3)):
            if net:
                pins[pin] = clean(net)
        cells[name] = (kind, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    return cells, drivers


class TraceError(Exception):
    pass


def source(cells, drivers, net, stop):
    """Walk back from net through buffers and inverters to a cell that
    matches stop. Returns the cell, the port name if the walk ends at a port,
    and the number of inverters passed."""
    inversions = 0
    for _ in range(64):
        if net not in drivers:
            return None, net, inversions
        name, pin = drivers[net]
        kind, pins = cells[name]
        if stop(kind):
            return name, None, inversions
        if BUFFER.match(kind):
            net = pins["A"]
        elif INVERTER.match(kind):
            net = pins["A"]
            inversions += 1
        else:
            raise TraceError(f"net {net} is driven by {name} ({kind})")
    raise TraceError(f"buffer loop behind net {net}")


def trace_chain(cells, drivers, index):
    out_port = f"scan_out[{index}]"
    in_port = f"scan_in[{index}]"
    inversions = 0

    # output retiming flop
    retime_out, port, count = source(cells, drivers, out_port, lambda kind: bool(PLAIN_FLOP.match(kind)))
    inversions += count
    if retime_out is None:
        raise TraceError(f"{out_port} is not driven by a flop")

    # the chain, last flop first
    order = []
    seen = set()
    net = cells[retime_out][1]["D"]
    while True:
        name, port, count = source(cells, drivers, net,
                                   lambda kind: bool(SCAN_FLOP.match(kind) or LATCH.match(kind)))
        inversions += count
        if name is None:
            raise TraceError(f"chain {index} reaches {port} before its lockup latch")
        kind, pins = cells[name]
        if LATCH.match(kind):
            lockup = name
            break
        if name in seen:
            raise TraceError(f"chain {index} loops at {name}")
        seen.add(name)
        order.append(name)
        net = pins["SCD"]
    order.reverse()

    # lockup latch and input retiming flop
    retime_in, port, count = source(cells, drivers, cells[lockup][1]["D"], lambda kind: bool(PLAIN_FLOP.match(kind)))
    inversions += count
    if retime_in is None:
        raise TraceError(f"lockup latch {lockup} of chain {index} is not fed by a flop")
    name, port, count = source(cells, drivers, cells[retime_in][1]["D"], lambda kind: False)
    inversions += count
    if port != in_port:
        raise TraceError(f"chain {index} starts at {port or name}, not at {in_port}")
    return order, retime_in, lockup, retime_out, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--plusargs", help="write +chain_length_<i>=<n> lines here")
    parser.add_argument("--report", help="write the order of every chain here")
    arguments = parser.parse_args()

    cells, drivers = read_netlist(arguments.netlist)
    scan_flops = {name for name, (kind, _) in cells.items() if SCAN_FLOP.match(kind)}
    plain_flops = {name for name, (kind, _) in cells.items() if PLAIN_FLOP.match(kind)}

    faults = []
    chains = []
    owner = {}
    for index in range(CHAINS):
        try:
            order, retime_in, lockup, retime_out, inversions = trace_chain(cells, drivers, index)
        except TraceError as error:
            faults.append(str(error))
            chains.append(None)
            continue
        if inversions % 2:
            faults.append(f"chain {index} inverts its data ({inversions} inverters)")
        for name in order:
            if name in owner:
                faults.append(f"{name} is on chains {owner[name]} and {index}")
            owner[name] = index
        chains.append((order, retime_in, lockup, retime_out))
        print(f"chain {index}: {len(order)} flops, {retime_in} -> {lockup} -> ... -> {retime_out}")

    missing = sorted(scan_flops - set(owner))
    for name in missing[:10]:
        faults.append(f"scan flop {name} is on no chain")
    if len(missing) > 10:
        faults.append(f"{len(missing) - 10} more scan flops are on no chain")
    retiming = {chain[1] for chain in chains if chain} | {chain[3] for chain in chains if chain}
    plain = sorted(plain_flops - retiming)

    print(f"{len(scan_flops)} scan flops, {len(owner)} on chains, {len(plain)} plain flops off the chains")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            for index, chain in enumerate(chains):
                if chain is None:
                    continue
                order, retime_in, lockup, retime_out = chain
                handle.write(f"chain {index} length {len(order)}\n")
                for name in [retime_in, lockup] + order + [retime_out]:
                    handle.write(f"  {name}\n")
            handle.write("plain flops\n")
            for name in plain:
                handle.write(f"  {name}\n")
    if arguments.plusargs and all(chains):
        with open(arguments.plusargs, "w") as handle:
            for index, chain in enumerate(chains):
                handle.write(f"+chain_length_{index}={len(chain[0])}\n")

    for fault in faults:
        print(f"CHAIN FAULT: {fault}")
    if faults:
        print("chain trace: FAIL")
        return 1
    print("chain trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
