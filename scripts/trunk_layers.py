# ==============================================================================
#  trunk_layers.py          routed length of the clock trunk by layer
# ==============================================================================
#
# openroad -python -no_splash -exit scripts/trunk_layers.py -- ODB [RULE]
#
# Sums the routed wire of every net that carries the trunk rule (default
# clock_trunk), by layer, from the database's wire encoding, and prints the
# share on Metal4 and Metal5. Fails on a database without such nets, on a
# trunk net without wire, and on an opcode that it does not read.

import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"trunk_layers: {message}")
    sys.exit(1)


def wire_lengths(wire):
    """Length of each layer's segments of a wire, in database units."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    D = odb.dbWireDecoder
    lengths = {}
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op in (D.POINT, D.POINT_EXT):
            point = decoder.getPoint() if op == D.POINT else decoder.getPoint_ext()[:2]
            if last is not None and layer is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        elif op in (D.TECH_VIA, D.VIA):
            via = decoder.getTechVia() if op == D.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer().getName() if layer == via.getBottomLayer().getName() \
                else via.getBottomLayer().getName()
        elif op in (D.RECT, D.ITERM, D.BTERM, D.RULE):
            continue
        else:
            fail(f"unknown wire opcode {op}")
    return lengths


def main():
    args = [arg for arg in sys.argv[1:] if arg != "--"]
    if not args:
        fail("give the database")
    rule = args[1] if len(args) > 1 else "clock_trunk"
    tech = Tech()
    design = Design(tech)
    design.readDb(args[0])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    totals = {}
    nets = 0
    for net in block.getNets():
        ndr = net.getNonDefaultRule()
        if ndr is None or ndr.getName() != rule:
            continue
        nets += 1
        wire = net.getWire()
        if wire is None:
            fail(f"trunk net {net.getName()} has no wire")
        for layer, length in wire_lengths(wire).items():
            totals[layer] = totals.get(layer, 0) + length
    if nets == 0:
        fail(f"no net carries the rule {rule}")
    total = sum(totals.values())
    if total <= 0:
        fail("the trunk nets have no routed length")
    print(f"trunk nets {nets}")
    for layer in sorted(totals):
        print(f"{layer:<10s} {totals[layer] / dbu:10.1f} um {100.0 * totals[layer] / total:6.1f}%")
    upper = sum(totals.get(layer, 0) for layer in ("Metal4", "Metal5"))
    print(f"FIGURE trunk_um {total / dbu:.1f}")
    print(f"FIGURE trunk_metal4_metal5_pct {100.0 * upper / total:.1f}")


main()
