# ==============================================================================
#  spef_opens.py            nets whose extracted network leaves a pin apart
# ==============================================================================
#
# python3 scripts/spef_opens.py SPEF
#
# Reads a SPEF written by the extractor and prints, one a line, every net of
# two or more pins whose resistor network does not join all its pins, then
# a count line. The extractor follows the routed shapes, so such a net has a
# gap in its wire. Exits 1 on a file without nets or without a name map,
# and on a line of a net section that it does not read.

import re
import sys


def fail(message):
    print(f"spef_opens: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("give one SPEF")
    names = {}
    opens = []
    nets = 0
    net = None
    section = None
    pins = []
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def close():
        if len(pins) < 2:
            return
        roots = {find(pin) for pin in pins}
        if len(roots) > 1:
            opens.append(net)

    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if net is None:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    net = names.get(fields[1], fields[1])
                    nets += 1
                    section = None
                    pins = []
                    parent = {}
                    continue
                match = re.match(r"^\*(\d+)\s+(\S+)$", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                continue
            if line.startswith("*END"):
                close()
                net = None
            elif line in ("*CONN", "*CAP", "*RES"):
                section = line
            elif not line:
                continue
            elif section == "*CONN" and line.startswith(("*I ", "*P ")):
                pins.append(line.split()[1])
            elif section == "*CONN" and line.startswith(("*C ", "*N ", "*D ")):
                continue
            elif section == "*CAP" and line[:1].isdigit():
                continue
            elif section == "*RES" and line[:1].isdigit():
                fields = line.split()
                if len(fields) < 4:
                    fail(f"line {number}: a resistor needs two nodes and a value")
                parent[find(fields[1])] = find(fields[2])
            else:
                fail(f"line {number}: cannot read '{line}' in net {net}")
    if not names:
        fail(f"{sys.argv[1]} has no name map")
    if nets == 0:
        fail(f"{sys.argv[1]} has no nets")
    for name in opens:
        print(f"open {name}")
    print(f"nets {nets} open {len(opens)}")


main()
