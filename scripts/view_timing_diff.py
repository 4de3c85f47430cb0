#!/usr/bin/env python3
"""Largest change of each kind of timing table between two Liberty views of
the block, pin by pin: python3 scripts/view_timing_diff.py OLD.lib NEW.lib"""
import re
import sys

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


def tables(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stack = []
    found = {}
    attributes = [{}]
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "}":
            stack.pop()
            attributes.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            arguments = [t.strip('"') for t in tokens[index + 2:close] if t != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ""
            if after == "{":
                stack.append((word, arguments[0] if arguments else ""))
                attributes.append(dict(attributes[-1]))
                index = close + 2
                continue
            if word == "values":
                numbers = [float(v) for argument in arguments for v in argument.replace(",", " ").split()]
                pins = [name for kind, name in stack if kind == "pin"]
                table = stack[-1][0]
                key = (pins[-1] if pins else "", attributes[-1].get("related_pin", ""),
                       attributes[-1].get("timing_type", "combinational"), table)
                found.setdefault(key, []).append(numbers)
            index = close + 2
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = tokens[index + 2].strip('"')
            attributes[-1][word] = value
            index += 4
            continue
        index += 1
    if stack:
        raise SystemExit(f"{path}: unbalanced groups")
    return found


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    if set(old) != set(new):
        gone = sorted(set(old) - set(new))[:5]
        added = sorted(set(new) - set(old))[:5]
        print(f"view_timing_diff: tables differ in kind: gone {gone}, new {added}")
        return 1
    kinds = {}
    resized = []
    for key in old:
        if [len(v) for v in old[key]] != [len(v) for v in new[key]]:
            resized.append(key)
            continue
        changes = [b - a for x, y in zip(old[key], new[key]) for a, b in zip(x, y)]
        kind = (key[2], key[3])
        low, high, pin, largest = kinds.get(kind, (0.0, 0.0, "", 0.0))
        change = max(changes, key=abs)
        if abs(change) > largest:
            pin, largest = f"{key[0]} from {key[1]}", abs(change)
        kinds[kind] = (min(low, min(changes)), max(high, max(changes)), pin, largest)
    print(f"view_timing_diff: {len(old)} tables of the same kinds, {len(resized)} of another size and not compared")
    for key in resized[:10]:
        print(f"view_timing_diff: other size: {key}")
    for (timing_type, table), (low, high, pin, _) in sorted(kinds.items()):
        print(f"{timing_type:22s} {table:18s} change {low:+.3f} to {high:+.3f} ns, largest at {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
