"""Registers whose fan-in differs between a frozen netlist and a netlist
synthesized from patched RTL, by the structure and the start points of each
register's input cone. Net and gate names differ between two syntheses, so a
cone is compared by its gates' types and pins, down to registers, macros,
ports and constants, which keep their names.

Only the registers that the patch changes (--register, a name with * as
the wildcard) are analysed. Other cones that differ are counted: flat
synthesis of the whole design restructures some of them, and the proof of
the ECO's netlist against the patched RTL covers them.

  python3 scripts/eco_cones.py FROZEN.v PATCHED.v --register NAME --lib A.lib [--lib B.lib ...] --out REPORT"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


def liberty_pins(paths):
    """{cell: {pin: direction}} from Liberty files, buses by their name."""
    cells = {}
    for path in paths:
        cell = None
        name = None
        with open(path) as lines:
            for line in lines:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found and cell is not None:
                    name = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell is not None and name is not None:
                    cell.setdefault(name, found.group(1))
    return cells


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.driver = {}
        self.inputs = {}
        self.master = {}
        self.ports_in = set()
        self.ports_out = set()
        self.alias = {}
        for kind, decl in re.findall(r"\b(input|output)\s+(?:wire\s+)?([^;]*);", text):
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", decl)
            names = (width.group(3) if width else decl).split(",")
            for name in (n.strip() for n in names):
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.ports_in if kind == "input" else self.ports_out).update(bits)
        for target, source in re.findall(r"\bassign\s+([^=]+?)\s*=\s*([^;]+?)\s*;", text):
            self.alias[self.net(target)] = self.net(source)
        pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            self.master[name] = master
            directions = cells.get(master)
            if directions is None:
                raise SystemExit(f"no Liberty cell for {master} ({name})")
            pins = {}
            for pin, net in re.findall(r"\.([\w\[\]]+)\s*\(\s*([^()]*?)\s*\)", body, re.S):
                if net:
                    pins[pin] = self.net(net)
            self.inputs[name] = {}
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = directions.get(pin, directions.get(base))
                if direction is None:
                    raise SystemExit(f"pin {pin} of {master} has no direction")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.inputs[name][pin] = net
        self.cells = cells

    @staticmethod
    def net(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].split()[0]
        if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", text):
            return "const:" + text.split("'")[1][1:]
        return text

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def reached(self, starts):
        """Register inputs and output ports in the fan-out of start points."""
        loads = defaultdict(list)
        for name, pins in self.inputs.items():
            for pin, net in pins.items():
                loads[self.resolve(net)].append((name, pin))
        for target, source in self.alias.items():
            loads[self.resolve(source)].append((None, target))
        nets = []
        for start in starts:
            if "/" in start:
                name, pin = start.split("/", 1)
                nets += [net for net in self.outputs(name) if self.driver[net][1] == pin]
            else:
                nets.append(start)
        found = set()
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports_out:
                found.add(net)
            for name, pin in loads[net]:
                if name is None:
                    nets.append(pin)
                elif self.sequential(name):
                    found.add(f"{name}/{pin}")
                else:
                    nets += self.outputs(name)
        return found

    def outputs(self, name):
        if not hasattr(self, "_outputs"):
            self._outputs = defaultdict(list)
            for net, (inst, _) in self.driver.items():
                self._outputs[inst].append(net)
        return self._outputs[name]

    def sequential(self, name):
        pins = self.cells[self.master[name]]
        return any(p in pins for p in ("CLK", "GATE", "A_CLK", "B_CLK")) or self.master[name].startswith("RM_IHPSG13_")

    def start(self, net):
        """A start point's name, or None for a net driven by logic."""
        net = self.resolve(net)
        if net.startswith("const:") or net in self.ports_in:
            return net
        if net not in self.driver:
            return "undriven:" + net
        name, pin = self.driver[net]
        master = self.master[name]
        if self.sequential(name):
            return f"{name}/{pin}"
        if master.startswith("sg13g2_tie"):
            return "const:" + ("1" if "HI" in pin else "0")
        return None


class Cones:
    """Structural hash and start points of the cone behind each net.
    Buffers and inverter pairs are kept, since both syntheses see them."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.hashes = {}
        self.supports = {}

    def hash(self, net):
        net = self.netlist.resolve(net)
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.hashes:
                stack.pop()
                continue
            start = self.netlist.start(top)
            if start is not None:
                self.hashes[top] = hashlib.sha1(("S" + start).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = self.netlist.driver[top]
            inputs = sorted(self.netlist.inputs[name].items())
            missing = [self.netlist.resolve(n) for _, n in inputs if self.netlist.resolve(n) not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            parts = [self.netlist.master[name], pin] + [f"{p}={self.hashes[self.netlist.resolve(n)]}" for p, n in inputs]
            self.hashes[top] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def support(self, net):
        net = self.netlist.resolve(net)
        found = set()
        seen = set()
        stack = [net]
        while stack:
            top = stack.pop()
            if top in seen:
                continue
            seen.add(top)
            start = self.netlist.start(top)
            if start is not None:
                found.add(start)
                continue
            name, _ = self.netlist.driver[top]
            stack.extend(self.netlist.resolve(n) for n in self.netlist.inputs[name].values())
        return found


def endpoints(netlist):
    """Every register input (clock aside) and every output port, by name."""
    points = {}
    for name in netlist.master:
        if netlist.sequential(name):
            for pin, net in netlist.inputs[name].items():
                if pin not in ("CLK", "GATE", "A_CLK", "B_CLK"):
                    points[f"{name}/{pin}"] = net
    for port in netlist.ports_out:
        points[port] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen")
    parser.add_argument("patched")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells = liberty_pins(args.lib)
    frozen = Netlist(args.frozen, cells)
    patched = Netlist(args.patched, cells)
    frozen_cones, patched_cones = Cones(frozen), Cones(patched)
    frozen_points, patched_points = endpoints(frozen), endpoints(patched)

    lines = [f"frozen netlist {args.frozen}: {len(frozen.master)} cells, {len(frozen_points)} register inputs and outputs",
             f"patched netlist {args.patched}: {len(patched.master)} cells, {len(patched_points)} register inputs and outputs"]
    only_frozen = sorted(set(frozen_points) - set(patched_points))
    only_patched = sorted(set(patched_points) - set(frozen_points))
    # Scan retiming flops, spares and other cells that the layout adds
    # have no partner in a synthesized netlist
    for side, points in [("frozen", only_frozen), ("patched", only_patched)]:
        lines.append(f"only in the {side} netlist: {len(points)} register inputs and outputs"
                     + (f", first {', '.join(points[:4])}" if points else ""))

    changed = [point for point in sorted(set(frozen_points) & set(patched_points))
               if frozen_cones.hash(frozen_points[point]) != patched_cones.hash(patched_points[point])]
    named = [point for point in changed
             if any(fnmatch.fnmatchcase(point.split("/")[0], pattern) for pattern in args.register)]
    others = [point for point in changed if point not in named]
    other_moved = sum(frozen_cones.support(frozen_points[p]) != patched_cones.support(patched_points[p]) for p in others)
    lines.append(f"cones that differ in structure: {len(changed)}, {len(named)} of them of the patched registers")
    lines.append(f"other cones that differ: {len(others)}, {other_moved} of them with other start points")

    # Start points of each changed cone, and the frozen cones that the new
    # start points come from
    by_support = {}
    for point in named:
        old = frozen_cones.support(frozen_points[point])
        new = patched_cones.support(patched_points[point])
        if old == new:
            lines.append(f"  {point}: same {len(old)} start points, other gates")
            continue
        added = sorted(new - old)
        removed = sorted(old - new)
        lines.append(f"  {point}: fan-in changed, {len(old)} start points before, {len(new)} after, "
                     f"{len(added)} added, {len(removed)} removed")
        for start in added[:8]:
            lines.append(f"      + {start}")
        if len(added) > 8:
            lines.append(f"      + {len(added) - 8} more")
        for start in removed[:8]:
            lines.append(f"      - {start}")
        by_support[point] = (old, new)
    moved = list(by_support)

    # A changed cone that equals its old cone joined with another register's
    # frozen cone is taken from the two frozen nets
    edits = []
    for point, (old, new) in by_support.items():
        for other in sorted(frozen.reached(new - old) & set(frozen_points)):
            if other == point or not other.endswith("/D"):
                continue
            net = frozen_points[other]
            if (old | frozen_cones.support(net)) == new:
                edits.append((point, other, frozen_points[point], net))
    lines.append(f"registers whose fan-in changed: {len(moved)}")
    for point, other, own_net, other_net in edits:
        lines.append(f"edit: {point} takes its frozen cone (net {own_net}) joined with the frozen cone of "
                     f"{other} (net {other_net})")
    if moved and len(edits) < len(moved):
        lines.append("some changed cones are not a join of frozen cones")

    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not named:
        sys.exit("no cone of the patched registers differs")
    if len(edits) < len(moved):
        sys.exit(1)


if __name__ == "__main__":
    main()
