#!/usr/bin/env python3
"""Power of a final layout by group, unit and register group, as RST tables."""

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w", "clock_network", "register"]
GROUPS = [
    "clock tree buffers and inverters",
    "clock gates",
    "clock muxes",
    "other clock network cells",
    "registers",
    "combinational logic",
    "macros",
]
REPORT_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CLOCK_PINS = ["CLK", "GATE", "GATE_N"]
UNIT_NAME = re.compile(r"(u_[a-z0-9_]+)(?:[.\[]|$)")
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


Instance = collections.namedtuple("Instance", "name cell internal switching leakage total clock register")


def read_instances(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    instances = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or fields[6] not in "01" or fields[7] not in "01":
                    raise ValueError
                powers = [float(field) for field in fields[2:6]]
                if not all(math.isfinite(value) for value in powers):
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
            instances.append(Instance(fields[0], fields[1], *powers, fields[6] == "1", fields[7] == "1"))
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_signoff_instances(path, instances):
    """Sign-off's own per-instance powers, in the order of this run's instances."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    powers = {}
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != COLUMNS[:6]:
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                powers[fields[0]] = [float(field) for field in fields[2:6]]
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}") from None
    names = {instance.name for instance in instances}
    if names != set(powers):
        raise InputError(f"{path}: {len(names - set(powers))} instances of this run missing, "
                         f"{len(set(powers) - names)} not in this run")
    return [powers[instance.name] for instance in instances]


def read_clock_loads(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    loads = collections.defaultdict(list)
    with open(path) as table:
        if table.readline().rstrip("\n") != "driver\tload":
            raise InputError(f"{path}:1: unexpected header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not all(fields):
                raise InputError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            loads[fields[0]].append(fields[1])
    return loads


def read_report_power(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in REPORT_GROUPS:
            try:
                groups[fields[0]] = [float(field) for field in fields[1:5]]
            except (ValueError, IndexError):
                raise InputError(f"{path}: cannot parse {line!r}") from None
    if "Total" not in groups:
        raise InputError(f"{path}: no Total row")
    return groups


def read_activity(path, wanted):
    """Density (transitions per second) of the wanted pins and ports."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    density = {}
    with open(path) as activity:
        for line in activity:
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                raise InputError(f"{path}: cannot parse {line.rstrip()!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in wanted:
                density[name] = float(match.group(2))
    return density


def group_of(instance):
    cell = instance.cell
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if instance.clock:
        if "lgcp" in cell:
            return "clock gates"
        if "mux" in cell:
            return "clock muxes"
        if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            return "clock tree buffers and inverters"
        return "other clock network cells"
    if instance.register:
        return "registers"
    return "combinational logic"


def named_unit(name):
    if name.startswith("spare_"):
        return "spares"
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


def clock_units(instances, loads):
    """Unit of each clock network cell without one in its name: that of most of its sinks."""
    clock_names = {instance.name for instance in instances if instance.clock}
    sinks = {}

    def count(name, path):
        if name in sinks:
            return sinks[name]
        if name in path:
            raise InputError(f"clock network loop through {name}")
        counts = collections.Counter()
        for load in loads.get(name, []):
            if load in clock_names:
                counts.update(count(load, path | {name}))
            else:
                counts[named_unit(load) or "other"] += 1
        sinks[name] = counts
        return counts

    units = {}
    for name in clock_names:
        if named_unit(name):
            continue
        counts = count(name, frozenset())
        units[name] = counts.most_common(1)[0][0] if counts else "clock tree"
    return units


def register_group(name):
    if name.startswith("spare_"):
        return "spares"
    base = name.split("$", 1)[0]
    stripped = re.sub(r"(\[\d+\])+$", "", base)
    if stripped == base and "$" not in name:
        stripped = re.sub(r"_\d+$", "", base)
    return stripped


def list_table(title, header, rows, widths=None):
    lines = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def mw(watts):
    return f"{watts * 1e3:.2f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "0.0"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder of flow/power_breakdown.tcl's output")
    parser.add_argument("--activity", type=Path, required=True, help="sign-off's activity file")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off run folder, for report.json")
    parser.add_argument("--config", type=Path, required=True, help="sign-off configuration, for the added macro power")
    parser.add_argument("--rst", type=Path, required=True)
    parser.add_argument("--registers", type=int, default=30, help="register groups listed")
    args = parser.parse_args()

    instances = read_instances(args.dir / "instances.tsv")
    loads = read_clock_loads(args.dir / "clock_loads.tsv")
    reported = read_report_power(args.dir / "power.rpt")
    reported_clocks = read_report_power(args.dir / "power_clocks.rpt")
    report_path = args.signoff / "report.json"
    if not report_path.is_file():
        raise InputError(f"{report_path}: missing")
    figures = json.loads(report_path.read_text())["figures"]
    if not args.config.is_file():
        raise InputError(f"{args.config}: missing")
    macro_mw = tomllib.loads(args.config.read_text())["power"]["macro_mw"]

    total = sum(instance.total for instance in instances)
    parts = sum(instance.internal + instance.switching + instance.leakage for instance in instances)
    if not math.isclose(total, parts, rel_tol=1e-6):
        raise InputError(f"instance totals {total} differ from their parts {parts}")

    # Groups
    by_group = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for instance in instances:
        row = by_group[group_of(instance)]
        row[0] += 1
        row[1] += instance.internal
        row[2] += instance.switching
        row[3] += instance.leakage
        row[4] += instance.total
    rows = []
    for group in GROUPS:
        count, internal, switching, leakage, power = by_group[group]
        if group == "other clock network cells" and not count:
            continue
        rows.append([group, str(count), mw(internal), mw(switching), mw(leakage), mw(power), share(power, total)])
    sums = [sum(row[index] for row in by_group.values()) for index in range(5)]
    rows.append(["total", str(sums[0]), mw(sums[1]), mw(sums[2]), mw(sums[3]), mw(sums[4]), "100.0"])
    text = list_table("By group", ["group", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)",
                                   "share (%)"], rows)

    # Units
    tree_units = clock_units(instances, loads)
    unit_columns = ["clock network", "registers", "combinational logic", "macros"]
    by_unit = collections.defaultdict(lambda: {"cells": 0, **{column: 0.0 for column in unit_columns}})
    for instance in instances:
        unit = named_unit(instance.name) or tree_units.get(instance.name, "other")
        group = group_of(instance)
        column = "clock network" if instance.clock and group != "macros" else group
        by_unit[unit]["cells"] += 1
        by_unit[unit][column] += instance.total
    order = sorted(by_unit, key=lambda unit: -sum(by_unit[unit][column] for column in unit_columns))
    rows = []
    for unit in order:
        entry = by_unit[unit]
        power = sum(entry[column] for column in unit_columns)
        rows.append([unit, str(entry["cells"])] + [mw(entry[column]) for column in unit_columns]
                    + [mw(power), share(power, total)])
    unit_sum = sum(sum(entry[column] for column in unit_columns) for entry in by_unit.values())
    rows.append(["total", str(sum(entry["cells"] for entry in by_unit.values()))]
                + [mw(sum(entry[column] for entry in by_unit.values())) for column in unit_columns]
                + [mw(unit_sum), "100.0"])
    text += list_table("By unit", ["unit", "cells"] + [f"{column} (mW)" for column in unit_columns]
                       + ["total (mW)", "share (%)"], rows)

    # Register groups, with the clock's rate from its port
    registers = [instance for instance in instances if group_of(instance) == "registers"]
    wanted = {"clk"}
    for instance in registers:
        wanted.update(f"{instance.name}.{pin}" for pin in CLOCK_PINS + ["Q"])
    density = read_activity(args.activity, wanted)
    if "clk" not in density:
        raise InputError(f"{args.activity}: no activity for port clk")
    clock_hz = density["clk"] / 2
    by_register = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for instance in registers:
        clock_pin = next((f"{instance.name}.{pin}" for pin in CLOCK_PINS if f"{instance.name}.{pin}" in density), None)
        output = f"{instance.name}.Q"
        if clock_pin is None or output not in density:
            raise InputError(f"{args.activity}: no clock or Q activity for {instance.name} ({instance.cell})")
        entry = by_register[register_group(instance.name)]
        entry[0] += 1
        entry[1] += instance.total
        entry[2] += density[clock_pin] / 2 / clock_hz
        entry[3] += density[output] / clock_hz
    register_total = sum(entry[1] for entry in by_register.values())
    top = sorted(by_register.items(), key=lambda item: -item[1][1])[:args.registers]
    rows = []
    for name, (count, power, edges, toggles) in top:
        rows.append([f"``{name}``", str(count), mw(power), f"{edges / count:.3f}", f"{toggles / count:.3f}"])
    top_power = sum(entry[1] for _, entry in top)
    top_count = sum(entry[0] for _, entry in top)
    rows.append([f"these {len(top)} groups", str(top_count), mw(top_power), "", ""])
    rows.append(["all registers", str(len(registers)), mw(register_total), "", ""])
    text += list_table(f"Register groups, the {len(top)} of most power",
                       ["register group", "flops", "total (mW)", "clock edges per cycle", "Q toggles per cycle"], rows)

    # Sign-off's figures, with its added macro power taken off
    macro_counts = collections.Counter(instance.cell for instance in instances if group_of(instance) == "macros")
    missing = sorted(set(macro_counts) - set(macro_mw))
    if missing:
        raise InputError(f"{args.config}: no macro_mw for {', '.join(missing)}")
    added = sum(count * macro_mw[cell] for cell, count in macro_counts.items()) * 1e-3
    signoff_powers = read_signoff_instances(args.signoff / "power" / "instances.tsv", instances)
    ours = collections.Counter()
    theirs = collections.Counter()
    for instance, powers in zip(instances, signoff_powers):
        group = group_of(instance)
        group = "clock network" if group.startswith("clock") or group.startswith("other clock") else group
        for key, mine, other in zip(["internal", "switching", "leakage", "total"],
                                    [instance.internal, instance.switching, instance.leakage, instance.total], powers):
            ours[key] += mine
            theirs[key] += other
        ours[group] += instance.total
        theirs[group] += powers[3]
    compare = [
        ("total", figures["power_mw"] - added * 1e3, "total"),
        ("internal", figures["internal_power_mw"], "internal"),
        ("switching", figures["switching_power_mw"], "switching"),
        ("leakage", figures["leakage_power_mw"], "leakage"),
        ("clock network", figures["clock_power_mw"], "clock network"),
        ("registers", figures["sequential_power_mw"], "registers"),
        ("combinational logic", figures["combinational_power_mw"], "combinational logic"),
        ("macros", figures["macro_power_mw"] - added * 1e3, "macros"),
    ]
    rows = [[name, f"{signoff:.2f}", mw(theirs[key]), mw(ours[key]), f"{(ours[key] - theirs[key]) * 1e3:+.2f}"]
            for name, signoff, key in compare]
    text += list_table("Against sign-off",
                       ["figure", "sign-off's report (mW)", "sign-off's instances, grouped here (mW)",
                        "this run (mW)", "this run less sign-off's instances (mW)"], rows)

    args.rst.write_text("\n".join(text))

    print(f"power_breakdown: {len(instances)} instances, {total * 1e3:.2f} mW")
    for group in GROUPS:
        print(f"power_breakdown: group {group}: {by_group[group][4] * 1e3:.2f} mW")
    print(f"power_breakdown: report_power total {reported['Total'][3] * 1e3:.2f} mW without clocks, "
          f"{reported_clocks['Total'][3] * 1e3:.2f} mW with them (clock group "
          f"{reported_clocks.get('Clock', [0, 0, 0, 0])[3] * 1e3:.2f} mW)")
    print(f"power_breakdown: sign-off {figures['power_mw']:.2f} mW less {added * 1e3:.2f} mW added "
          f"= {figures['power_mw'] - added * 1e3:.2f} mW simulated; this run {total * 1e3:.2f} mW, "
          f"difference {(total - figures['power_mw'] * 1e-3 + added) * 1e3:+.2f} mW")
    for name, signoff, key in compare[1:]:
        print(f"power_breakdown: {name}: sign-off's report {signoff:.2f} mW, its instances {theirs[key] * 1e3:.2f} mW, "
              f"this run {ours[key] * 1e3:.2f} mW")
    if abs(sums[4] - total) > 1e-9 or abs(unit_sum - total) > 1e-9:
        raise InputError("group or unit sums differ from the total")


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"power_breakdown: {error}")
