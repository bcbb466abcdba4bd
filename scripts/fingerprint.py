# ==============================================================================
#  fingerprint.py           content fingerprint of a design database
# ==============================================================================

"""Content fingerprint of a design database, for comparing two builds.

Dump (inside OpenROAD's Python):

    openroad -python -exit scripts/fingerprint.py -- dump DB.odb OUT_DIR

writes OUT_DIR/<section>.txt, one sorted line per object, and
OUT_DIR/summary.txt with a SHA-256 and a count for each section. Sections:
header (die, core, rows), insts (master, location, orientation, status),
pins (net, direction, shapes), nets (type, rule, sorted connections, the
decoded wire in wire order, sorted route guides), special (power shapes and
vias), rules (non-default rules), groups (regions, groups and their members),
blockages. Object ids, file bytes and dates play no part, so two databases
that hold the same design give the same summary however the objects were
created.

Table of two builds' fingerprint folders, stage by stage (plain Python):

    python3 scripts/fingerprint.py table FOLDER_A FOLDER_B STAGE...

prints one row a stage (synthesis netlist hash, then each stage's summary hash
in A and B) and exits 1 if any stage differs or is missing.

Compare (plain Python):

    python3 scripts/fingerprint.py compare DIR_A DIR_B

prints each section as equal or different, with the first differing lines,
and exits 1 if any section differs or either dump is incomplete.
"""

import hashlib
import os
import sys

SECTIONS = ("header", "insts", "pins", "nets", "special", "rules", "groups", "blockages")


def box_text(box):
    return f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"


def wire_tokens(odb, wire):
    """The wire's encoding as text, in encoding order."""
    dec = odb.dbWireDecoder()
    dec.begin(wire)
    out = []
    D = odb.dbWireDecoder
    while True:
        op = dec.next()
        if op == D.END_DECODE:
            break
        if op in (D.PATH, D.JUNCTION, D.SHORT, D.VWIRE):
            # getRule() is only valid after a RULE opcode; the raw encoding
            # below holds a path's rule.
            tag = {D.PATH: "path", D.JUNCTION: "junction", D.SHORT: "short", D.VWIRE: "vwire"}[op]
            extra = f" j{dec.getJunctionValue()}" if op != D.PATH else ""
            out.append(f"{tag} {dec.getLayer().getName()} {dec.getWireType()}{extra}")
        elif op == D.POINT:
            x, y = dec.getPoint()
            out.append(f"({x} {y})")
        elif op == D.POINT_EXT:
            x, y, e = dec.getPoint_ext()
            out.append(f"({x} {y} {e})")
        elif op == D.TECH_VIA:
            out.append(f"tvia {dec.getTechVia().getName()}")
        elif op == D.VIA:
            out.append(f"via {dec.getVia().getName()}")
        elif op == D.RECT:
            # The Python binding gives no values of a patch; the raw encoding
            # below carries them.
            out.append("rect")
        elif op == D.ITERM:
            it = dec.getITerm()
            out.append(f"iterm {it.getInst().getName()}/{it.getMTerm().getName()}")
        elif op == D.BTERM:
            out.append(f"bterm {dec.getBTerm().getName()}")
        elif op == D.RULE:
            out.append(f"rule {dec.getRule().getName()}")
        else:
            raise RuntimeError(f"unknown wire opcode {op}")
    raw = hashlib.sha1()
    for index in range(wire.length()):
        raw.update(f"{wire.getOpcode(index)}:{wire.getData(index)};".encode())
    out.append("raw " + raw.hexdigest())
    return out


def dump(db_path, out_dir):
    import odb  # only inside OpenROAD

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()
    os.makedirs(out_dir, exist_ok=True)
    lines = {s: [] for s in SECTIONS}

    lines["header"].append(f"die {box_text(block.getDieArea())}")
    lines["header"].append(f"core {box_text(block.getCoreArea())}")
    for row in block.getRows():
        lines["header"].append(f"row {row.getSite().getName()} {row.getOrigin()} {row.getOrient()} "
                               f"{row.getSiteCount()} {row.getSpacing()}")

    for inst in block.getInsts():
        x, y = inst.getLocation()
        lines["insts"].append(f"{inst.getName()} {inst.getMaster().getName()} {x} {y} "
                              f"{inst.getOrient()} {inst.getPlacementStatus()}")

    for bterm in block.getBTerms():
        net = bterm.getNet()
        shapes = []
        for bpin in bterm.getBPins():
            for bx in bpin.getBoxes():
                shapes.append(f"{bx.getTechLayer().getName()} {box_text(bx)} {bpin.getPlacementStatus()}")
        lines["pins"].append(f"{bterm.getName()} {net.getName() if net else '-'} {bterm.getIoType()} "
                             + " ; ".join(sorted(shapes)))

    for net in block.getNets():
        ndr = net.getNonDefaultRule()
        conns = sorted(f"{it.getInst().getName()}/{it.getMTerm().getName()}" for it in net.getITerms())
        conns += sorted(f"pin:{bt.getName()}" for bt in net.getBTerms())
        head = (f"{net.getName()} {net.getSigType()} {net.getWireType()} "
                f"{ndr.getName() if ndr else '-'} {'dnt' if net.isDoNotTouch() else '-'}")
        wire = net.getWire()
        wtext = " ".join(wire_tokens(odb, wire)) if wire else "-"
        guides = sorted(f"{g.getLayer().getName()} {box_text(g.getBox())}" for g in net.getGuides())
        lines["nets"].append(f"{head} | {' '.join(conns)} | {wtext} | {' ; '.join(guides)}")
        if net.isSpecial():
            for sw in net.getSWires():
                for sb in sw.getWires():
                    if sb.isVia():
                        via = sb.getTechVia() or sb.getBlockVia()
                        what = f"via {via.getName()}"
                    else:
                        what = sb.getTechLayer().getName()
                    lines["special"].append(f"{net.getName()} {sw.getWireType()} {what} "
                                            f"{box_text(sb)} {sb.getWireShapeType()}")

    for rule in list(block.getNonDefaultRules()) + list(db.getTech().getNonDefaultRules()):
        layers = []
        for layer in db.getTech().getLayers():
            lr = rule.getLayerRule(layer)
            if lr:
                layers.append(f"{layer.getName()} {lr.getWidth()} {lr.getSpacing()}")
        lines["rules"].append(f"{rule.getName()} " + " ; ".join(layers))

    for region in block.getRegions():
        boxes = sorted(box_text(b) for b in region.getBoundaries())
        lines["groups"].append(f"region {region.getName()} {region.getRegionType()} " + " ; ".join(boxes))
    for group in block.getGroups():
        members = sorted(i.getName() for i in group.getInsts())
        lines["groups"].append(f"group {group.getName()} {' '.join(members)}")

    for blk in block.getBlockages():
        inst = blk.getInstance()
        lines["blockages"].append(f"placement {box_text(blk.getBBox())} {blk.isSoft()} "
                                  f"{blk.getMaxDensity()} {inst.getName() if inst else '-'}")
    for obs in block.getObstructions():
        inst = obs.getInstance()
        lines["blockages"].append(f"routing {obs.getBBox().getTechLayer().getName()} "
                                  f"{box_text(obs.getBBox())} {inst.getName() if inst else '-'}")

    summary = []
    for section in SECTIONS:
        text = "\n".join(sorted(lines[section])) + "\n"
        with open(os.path.join(out_dir, section + ".txt"), "w") as f:
            f.write(text)
        digest = hashlib.sha256(text.encode()).hexdigest()
        summary.append(f"{section} {len(lines[section])} {digest}")
    with open(os.path.join(out_dir, "summary.txt"), "w") as f:
        f.write("\n".join(summary) + "\n")
    print("\n".join(summary))


def read_summary(path):
    fields = {}
    if not os.path.isfile(os.path.join(path, "summary.txt")):
        raise SystemExit(f"fingerprint: no summary.txt in {path}")
    with open(os.path.join(path, "summary.txt")) as f:
        for line in f:
            parts = line.split()
            if len(parts) != 3 or parts[0] not in SECTIONS:
                raise SystemExit(f"fingerprint: unparsed line in {path}/summary.txt: {line.rstrip()}")
            fields[parts[0]] = (int(parts[1]), parts[2])
    missing = [s for s in SECTIONS if s not in fields]
    if missing:
        raise SystemExit(f"fingerprint: {path}/summary.txt lacks {' '.join(missing)}")
    return fields


def compare(dir_a, dir_b, show=3):
    a, b = read_summary(dir_a), read_summary(dir_b)
    differ = 0
    for section in SECTIONS:
        if a[section] == b[section]:
            print(f"{section:10s} equal     {a[section][0]}")
            continue
        differ += 1
        print(f"{section:10s} DIFFERENT {a[section][0]} / {b[section][0]}")
        with open(os.path.join(dir_a, section + ".txt")) as f:
            la = f.read().splitlines()
        with open(os.path.join(dir_b, section + ".txt")) as f:
            lb = f.read().splitlines()
        only_a = sorted(set(la) - set(lb))
        only_b = sorted(set(lb) - set(la))
        print(f"           {len(only_a)} lines only in A, {len(only_b)} only in B")
        for line in only_a[:show]:
            print("    A: " + line[:300])
        for line in only_b[:show]:
            print("    B: " + line[:300])
    print("fingerprint: " + ("EQUAL" if differ == 0 else f"{differ} sections differ"))
    return 1 if differ else 0


def summary_hash(folder, stage):
    path = os.path.join(folder, stage, "summary.txt")
    read_summary(os.path.join(folder, stage))
    with open(path, "rb") as f:
        return hashlib.sha256(f.read()).hexdigest()[:16]


def table(folder_a, folder_b, stages):
    rows = []
    differ = 0
    for name in ("1_synth.sha",):
        values = []
        for folder in (folder_a, folder_b):
            path = os.path.join(folder, name)
            if not os.path.isfile(path):
                raise SystemExit(f"fingerprint: {path} is missing")
            with open(path) as f:
                values.append(f.read().strip()[:16])
        rows.append(("1_synth (netlist)", *values))
    for stage in stages:
        rows.append((stage, summary_hash(folder_a, stage), summary_hash(folder_b, stage)))
    print(f"{'stage':20s} {'A':16s} {'B':16s} result")
    for stage, a, b in rows:
        same = a == b
        differ += not same
        print(f"{stage:20s} {a:16s} {b:16s} {'equal' if same else 'DIFFERENT'}")
    for stage in stages:
        if summary_hash(folder_a, stage) != summary_hash(folder_b, stage):
            print(f"first differing stage: {stage}")
            compare(os.path.join(folder_a, stage), os.path.join(folder_b, stage))
            break
    print("fingerprint table: " + ("all stages equal" if differ == 0 else f"{differ} stages differ"))
    return 1 if differ else 0


if __name__ == "__main__":
    args = [a for a in sys.argv[1:] if a != "--"]
    if len(args) == 3 and args[0] == "dump":
        dump(args[1], args[2])
    elif len(args) >= 3 and args[0] == "table":
        sys.exit(table(args[1], args[2], args[3:]))
    elif len(args) in (3, 4) and args[0] == "compare":
        sys.exit(compare(args[1], args[2], int(args[3]) if len(args) == 4 else 3))
    else:
        raise SystemExit(__doc__)
