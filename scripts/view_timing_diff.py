#!/usr/bin/env python3
"""Largest change of each kind of timing table between two Liberty views of
the block: python3 scripts/view_timing_diff.py OLD.lib NEW.lib

Each new table is read at the old table's slews and loads, by bilinear
interpolation; old points outside the new table's range are left out and
counted."""
import bisect
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}


def numbers(arguments):
    return [float(v) for argument in arguments for v in argument.replace(",", " ").split()]


def tables(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = []
    attributes = [{}]
    found = {}
    current = None
    templates = {}
    template = None
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            kind, _ = stack.pop()
            attributes.pop()
            if kind.endswith("template"):
                template = None
            if kind in TABLES and current is not None:
                found.setdefault(current.pop("key"), []).append(current)
                current = None
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                stack.append((word, arguments[0] if arguments else ""))
                attributes.append(dict(attributes[-1]))
                if word.endswith("template") and arguments:
                    template = templates.setdefault(arguments[0], {})
                if word in TABLES:
                    pins = [name for kind, name in stack if kind == "pin"]
                    current = dict(templates.get(arguments[0] if arguments else "", {}))
                    current["key"] = (pins[-1] if pins else "", attributes[-1].get("related_pin", ""),
                                      attributes[-1].get("timing_type", "combinational"), word)
                index = close + 2
                continue
            if current is not None and word in ("index_1", "index_2", "values"):
                current[word] = numbers(arguments)
            elif template is not None and word in ("index_1", "index_2"):
                template[word] = numbers(arguments)
            index = close + 2
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            attributes[-1][word] = tokens[index + 2].strip('"')
            index += 4
            continue
        index += 1
    if stack:
        raise SystemExit(f"{path}: unbalanced groups")
    return found


def axis(points, value):
    """Index below value and the weight of the point above it."""
    if len(points) == 1:
        return 0, 0.0
    low = min(max(bisect.bisect_right(points, value) - 1, 0), len(points) - 2)
    return low, (value - points[low]) / (points[low + 1] - points[low])


def read(table, first, second):
    one = table.get("index_1", [0.0])
    two = table.get("index_2")
    values = table["values"]
    i, a = axis(one, first)
    if not two:
        if len(one) == 1:
            return values[0]
        return values[i] * (1 - a) + values[i + 1] * a
    j, b = axis(two, second)
    width = len(two)

    def at(row, column):
        return values[row * width + column]

    rows = [i] if len(one) == 1 else [i, i + 1]
    weights = [1.0] if len(one) == 1 else [1 - a, a]
    total = 0.0
    for row, weight in zip(rows, weights):
        line = at(row, j) if width == 1 else at(row, j) * (1 - b) + at(row, j + 1) * b
        total += weight * line
    return total


def inside(points, value):
    return points[0] - 1e-9 <= value <= points[-1] + 1e-9


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    if set(old) != set(new):
        print(f"view_timing_diff: tables differ in kind: gone {sorted(set(old) - set(new))[:5]}, "
              f"new {sorted(set(new) - set(old))[:5]}")
        return 1
    kinds = {}
    outside = 0
    compared = 0
    for key in old:
        for before, after in zip(old[key], new[key]):
            one = before.get("index_1", [0.0])
            two = before.get("index_2") or [0.0]
            if len(one) * len(two) != len(before["values"]):
                raise SystemExit(f"view_timing_diff: {key}: {len(before['values'])} values on a "
                                 f"{len(one)} x {len(two)} table")
            for position, value in enumerate(before["values"]):
                first, second = one[position // len(two)], two[position % len(two)]
                if not inside(after.get("index_1", [first]), first) or not inside(after.get("index_2") or [second], second):
                    outside += 1
                    continue
                change = read(after, first, second) - value
                compared += 1
                kind = (key[2], key[3])
                low, high, at_low, at_high = kinds.get(kind, (0.0, 0.0, "", ""))
                if change < low:
                    low, at_low = change, key[0]
                if change > high:
                    high, at_high = change, key[0]
                kinds[kind] = (low, high, at_low, at_high)
    print(f"view_timing_diff: {len(old)} kinds of table, {compared} points compared, {outside} outside the new range")
    for (timing_type, table), (low, high, at_low, at_high) in sorted(kinds.items()):
        print(f"{timing_type:20s} {table:16s} {low:+.3f} ns ({at_low or '-'}) to {high:+.3f} ns ({at_high or '-'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
