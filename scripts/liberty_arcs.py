#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py    Arcs of two timing models that differ
# ============================================================================
"""Usage: liberty_arcs.py OLD.lib NEW.lib [THRESHOLD_NS]

Reads the block's timing model twice, pairs every timing table by pin,
related pin, timing type and table name, and prints the arcs whose values
moved by more than THRESHOLD_NS (default 0.0005), grouped by port and
kind, with the largest change, as an RST table. Pin capacitances are compared
too. Exits 1 when an arc or pin is in one model only, 2 when a file cannot
be read.
"""

import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[^\s{}();:,"]+|[{}();:,]', re.S)


def fail(message):
    print(f"liberty_arcs: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


def parse(path):
    """Groups as (type, args, simple attributes, complex attributes, children)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*")]
    root = ("root", [], {}, defaultdict(list), [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            value = []
            index += 2
            while tokens[index] != ";" and tokens[index] != "}":
                value.append(tokens[index].strip('"'))
                index += 1
            stack[-1][2][token] = " ".join(value)
            if tokens[index] == ";":
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            args = []
            index += 2
            while tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index] == "{":
                group = (token, args, {}, defaultdict(list), [])
                stack[-1][4].append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1][3][token].append(args)
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            continue
        index += 1
    return root


def arcs(path):
    """{(pin, related, type, table): [values]} and {pin: capacitance}."""
    root = parse(path)
    cells = [g for library in root[4] for g in library[4] if g[0] == "cell"]
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    tables = {}
    capacitance = {}

    def visit_pin(pin):
        name = pin[1][0]
        if "capacitance" in pin[2]:
            capacitance[name] = float(pin[2]["capacitance"])
        for timing in pin[4]:
            if timing[0] != "timing":
                continue
            related = timing[2].get("related_pin", "")
            kind = timing[2].get("timing_type", "combinational")
            for table in timing[4]:
                values = [float(v) for row in table[3].get("values", []) for item in row for v in item.split(",")]
                key = (name, related, kind, table[0])
                if key in tables:
                    fail(f"{path}: arc {key} appears twice")
                tables[key] = values

    def visit(group):
        for child in group[4]:
            if child[0] == "pin":
                visit_pin(child)
            elif child[0] == "bus":
                visit(child)

    visit(cells[0])
    if not tables:
        fail(f"{path} has no timing tables")
    return tables, capacitance


def port(pin):
    return pin.split("[")[0]


def main(argv):
    if len(argv) not in (3, 4):
        fail(__doc__)
    threshold = float(argv[3]) if len(argv) == 4 else 0.0005
    old_tables, old_caps = arcs(argv[1])
    new_tables, new_caps = arcs(argv[2])
    status = 0
    for key in sorted(set(old_tables) ^ set(new_tables)):
        print(f"arc in one model only: {key}")
        status = 1
    for key in sorted(set(old_caps) ^ set(new_caps)):
        print(f"pin in one model only: {key}")
        status = 1

    groups = defaultdict(lambda: {"arcs": 0, "moved": 0, "low": 0.0, "high": 0.0})
    for key in sorted(set(old_tables) & set(new_tables)):
        pin, related, kind, table = key
        old, new = old_tables[key], new_tables[key]
        if len(old) != len(new):
            print(f"table sizes differ: {key}")
            status = 1
            continue
        changes = [b - a for a, b in zip(old, new)]
        group = groups[(port(pin), related, kind, table)]
        group["arcs"] += 1
        largest = max(changes, key=abs) if changes else 0.0
        if abs(largest) > threshold:
            group["moved"] += 1
            group["low"] = min(group["low"], min(changes))
            group["high"] = max(group["high"], max(changes))

    moved = {key: group for key, group in groups.items() if group["moved"]}
    total = sum(group["arcs"] for group in groups.values())
    count = sum(group["moved"] for group in groups.values())
    print(f"{argv[2]} against {argv[1]}: {count} of {total} tables moved by more than "
          f"{threshold * 1000:.1f} ps")
    if moved:
        rows = [("Port", "Related", "Type", "Table", "Moved", "Change (ps)")]
        for (name, related, kind, table), group in sorted(moved.items()):
            rows.append((name, related or "-", kind, table, f"{group['moved']} of {group['arcs']}",
                         f"{group['low'] * 1000:+.1f} to {group['high'] * 1000:+.1f}"))
        widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip())
        print(rule)
        for row in rows[1:]:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        print(rule)
    caps = [pin for pin in set(old_caps) & set(new_caps) if abs(old_caps[pin] - new_caps[pin]) > 1e-6]
    print(f"pin capacitances changed: {len(caps)}" + (f" ({', '.join(sorted(caps)[:6])})" if caps else ""))
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
