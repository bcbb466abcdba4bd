#!/usr/bin/env python3
# ============================================================================
# logic_eco.py    Register-by-register compare and logic patch of two netlists
# ============================================================================
"""Usage:
  logic_eco.py compare BASE.v NEW.v LIBERTY[,LIBERTY] OUT_DIR [options]
  logic_eco.py patch   BASE.v NEW.v LIBERTY[,LIBERTY] OUT_DIR [options]
  logic_eco.py check   PATCHED.v NEW.v LIBERTY[,LIBERTY] OUT_DIR [options]

Options: --hold PORT=V holds an input port; --ignore PATTERN leaves end points
that match out (scan outputs and lockup latches that only the layout has).

Both netlists are flat and structural. Flip-flop, latch and macro outputs and
input ports are the cut points, named alike in both netlists. The end points
are the next state and clear of every flip-flop, the data of every latch, the
enable of every clock gate (named by the flip-flops that its clock reaches),
every macro input and every output port. Ports given with --hold are constants,
such as scan_en=0 for functional mode.
An end point is named by its kind and its instance or port: D (next state),
C (clear), P (preset), E (clock enable), M (macro input), O (output port).

compare simulates both netlists from the same random cut point values and lists
the end points whose values differ (OUT_DIR/changed.txt). patch copies the
driving cones of the changed end points from NEW into BASE (OUT_DIR/patch.json):
a net of NEW is taken from BASE where a net there carries the same values and
is not constant, else its gate is copied. check proves every end point of
PATCHED equal to NEW with ABC's cec, and exits 1 where one differs.
Exit 2 when the inputs cannot be read.
"""

import fnmatch
import json
import os
import random
import re
import subprocess
import sys
from collections import defaultdict, deque

WIDTH = 8192
MASK = (1 << WIDTH) - 1
SEED = 20261226


def fail(message):
    print(f"logic_eco: cannot run: {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[A-Za-z0-9_.\-+!\'*&|^\[\]:]+|[{}();,:]|\\\n', re.S)


def parse_liberty(path):
    """Cells with pin directions and functions, and their ff, latch or gate."""
    text = open(path).read()
    cells = {}
    stack = []
    tokens = [t for t in LIB_TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    position = 0
    pending = []
    while position < len(tokens):
        token = tokens[position]
        if token == "{":
            name = pending[0] if pending else ""
            args = pending[1:]
            stack.append((name, args, {}))
            pending = []
        elif token == "}":
            name, args, attributes = stack.pop()
            group = {"type": name, "args": args, "attributes": attributes}
            if stack:
                stack[-1][2].setdefault("_groups", []).append(group)
            if name == "cell":
                cells[args[0].strip('"')] = group
            pending = []
        elif token == ";":
            if len(pending) >= 3 and pending[1] == ":":
                stack[-1][2][pending[0]] = " ".join(pending[2:]).strip('"')
            pending = []
        elif token in ("(", ")", ","):
            pass
        else:
            pending.append(token)
        position += 1

    library = {}
    for name, group in cells.items():
        pins = {}
        kind = "comb"
        sequential = {}
        for child in group["attributes"].get("_groups", []):
            if child["type"] == "pin":
                attributes = child["attributes"]
                for pin in child["args"]:
                    pins[pin.strip('"')] = (attributes.get("direction"), attributes.get("function"),
                                            attributes.get("state_function"))
            elif child["type"] == "bus":
                kind = "macro"
                for bus in child["args"]:
                    pins[bus.strip('"')] = (child["attributes"].get("direction"), None, None)
            elif child["type"] in ("ff", "latch"):
                kind = child["type"]
                sequential = dict(child["attributes"])
                sequential["vars"] = [a.strip('"') for a in child["args"]]
        if "clock_gating_integrated_cell" in group["attributes"]:
            kind = "gate"
        library[name] = {"pins": pins, "kind": kind, "seq": sequential}
    return library


EXPR_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&|+^()])")


def compile_function(expression):
    """A liberty function as a Python expression over names in v[] on WIDTH bits."""
    tokens = EXPR_TOKEN.findall(expression.replace('"', ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = disjunction()
            take()
            result = f"({inner})"
        elif token == "!":
            result = f"(M ^ {primary()})"
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        else:
            result = f"v[{token!r}]"
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        result = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                result = f"({result} & {primary()})"
            elif token is not None and token not in ("+", "|", "^", ")"):
                result = f"({result} & {primary()})"
            else:
                return result

    def exclusive():
        result = conjunction()
        while peek() == "^":
            take()
            result = f"({result} ^ {conjunction()})"
        return result

    def disjunction():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = disjunction()
    names = sorted(set(re.findall(r"v\['([^']+)'\]", body)))
    return body, names


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def bit_name(name, index=None):
    name = name[1:] if name.startswith("\\") else name
    return name if index is None else f"{name}[{index}]"


class Netlist:
    def __init__(self, path):
        self.ports = {}          # port bit -> direction
        self.instances = {}      # name -> (master, {pin bit: net bit or const})
        self.assigns = []        # (left bit, right bit or const)
        self.ranges = {}
        self.parse(path)

    def expand(self, name, msb=None, lsb=None):
        if msb is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [bit_name(name, i) for i in range(high, low + step, step)]
            return [bit_name(name)]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, i) for i in range(msb, lsb + step, step)]

    def parse(self, path):
        text = open(path).read()
        tokens = [t for t in VERILOG_TOKEN.findall(text) if not t.startswith(("/*", "//"))]
        position = 0
        count = len(tokens)

        def expression(at):
            """One connection expression; returns (bits MSB first, next position)."""
            token = tokens[at]
            if token == "{":
                bits = []
                at += 1
                while tokens[at] != "}":
                    if tokens[at] == ",":
                        at += 1
                        continue
                    part, at = expression(at)
                    bits.extend(part)
                return bits, at + 1
            if re.match(r"\d+'", token):
                width, value = token.split("'")
                base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
                number = int(value[1:].replace("_", "").replace("x", "0").replace("z", "0"), base)
                return [f"'{(number >> i) & 1}" for i in range(int(width) - 1, -1, -1)], at + 1
            name = token
            at += 1
            if at < count and tokens[at] == "[":
                msb = int(tokens[at + 1])
                if tokens[at + 2] == ":":
                    lsb = int(tokens[at + 3])
                    return self.expand(name, msb, lsb), at + 5
                return [bit_name(name, msb)], at + 3
            return self.expand(name), at

        while position < count:
            token = tokens[position]
            if token in ("input", "output", "wire", "inout"):
                position += 1
                msb = lsb = None
                if tokens[position] == "[":
                    msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if msb is not None:
                            self.ranges[name] = (msb, lsb)
                        if token in ("input", "output", "inout"):
                            for bit in self.expand(name):
                                self.ports[bit] = token
                    position += 1
                position += 1
            elif token == "assign":
                left, position = expression(position + 1)
                position += 1
                right, position = expression(position)
                position += 1
                for l_bit, r_bit in zip(left, right):
                    self.assigns.append((l_bit, r_bit))
            elif token in ("module", "endmodule"):
                if token == "module":
                    while tokens[position] != ";":
                        position += 1
                position += 1
            elif position + 2 < count and tokens[position + 2] == "(" and tokens[position + 1] not in ("(",):
                master = token
                name = bit_name(tokens[position + 1])
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] == ".":
                        pin = tokens[position + 1]
                        position += 3
                        if tokens[position] == ")":
                            position += 1
                            continue
                        bits, position = expression(position)
                        position += 1
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for index, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    else:
                        position += 1
                position += 2
                self.instances[name] = (master, pins)
            else:
                position += 1


# ----------------------------------------------------------------------------
# Model: gates, cut points and end points
# ----------------------------------------------------------------------------

class Model:
    def __init__(self, netlist, library, holds):
        self.netlist = netlist
        self.library = library
        self.holds = holds
        self.drivers = {}        # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        self.gates = {}          # instance -> list of (output pin, net, function, input pins)
        self.cuts = {}           # variable -> net
        self.ends = {}           # end point -> (function body, {name: net})
        self.alias = {}
        self.build()

    def canonical(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def build(self):
        netlist = self.netlist
        for left, right in netlist.assigns:
            if left != right:
                self.alias[left] = right
        for bit, direction in netlist.ports.items():
            if direction == "input":
                self.cuts[f"P:{bit}"] = bit
                self.drivers[bit] = ("port", bit)
            elif direction == "output":
                self.ends[f"O:{bit}"] = ("v['x']", {"x": bit})
        for name, (master, pins) in netlist.instances.items():
            pins = {pin: self.canonical(net) for pin, net in pins.items()}
            cell = self.library.get(master)
            if cell is None or cell["kind"] == "macro":
                # A macro: every connected output is a cut point, every input an end
                if cell is None:
                    fail(f"no Liberty view of {master} ({name})")
                for pin, net in pins.items():
                    base_pin = pin.split("[")[0]
                    direction = cell["pins"].get(pin, cell["pins"].get(base_pin, (None,)))[0]
                    if direction not in ("input", "output"):
                        fail(f"pin {pin} of {master} has no direction")
                    if direction == "output":
                        self.cuts[f"M:{name}/{pin}"] = net
                        self.drivers[net] = (name, pin)
                    else:
                        self.ends[f"M:{name}/{pin}"] = ("v['x']", {"x": net})
                        self.loads[net].append((name, pin))
                continue
            kind = cell["kind"]
            inputs = {pin: net for pin, net in pins.items() if cell["pins"].get(pin, (None,))[0] == "input"}
            outputs = {pin: net for pin, net in pins.items() if cell["pins"].get(pin, (None,))[0] == "output"}
            for pin, net in inputs.items():
                self.loads[net].append((name, pin))
            if kind == "comb":
                entries = []
                for pin, net in outputs.items():
                    function = cell["pins"][pin][1]
                    if function is None:
                        continue
                    body, names = compile_function(function)
                    entries.append((pin, net, body, names))
                    self.drivers[net] = (name, pin)
                if entries:
                    self.gates[name] = (master, entries, inputs)
            elif kind in ("ff", "latch"):
                for pin, net in outputs.items():
                    self.cuts[f"Q:{name}/{pin}"] = net
                    self.drivers[net] = (name, pin)
                seq = cell["seq"]
                key = "next_state" if kind == "ff" else "data_in"
                body, names = compile_function(seq[key])
                self.ends[f"D:{name}"] = (body, {n: inputs.get(n) for n in names})
                for attribute in ("clear", "preset"):
                    if attribute in seq:
                        body, names = compile_function(seq[attribute])
                        self.ends[f"{attribute[0].upper()}:{name}"] = (body, {n: inputs.get(n) for n in names})
            elif kind == "gate":
                # The gated clock is a cut point of its own, which no data end
                # point should read
                for pin, net in outputs.items():
                    self.drivers[net] = (name, pin)
                    self.cuts[f"K:{name}/{pin}"] = net
                enable = [pin for pin in inputs if pin not in ("CLK",)]
                body = " | ".join(f"v[{pin!r}]" for pin in sorted(enable)) or "0"
                self.ends[f"G:{name}"] = (body, {pin: inputs[pin] for pin in enable})

        # Each flip-flop's clock enable: the enable of the clock gate that its
        # clock passes, traced back through the tree's buffers and inverters
        gate_ends = {}
        for name in list(self.ends):
            if name.startswith("G:"):
                gate_ends[name[2:]] = self.ends.pop(name)
        for name, (master, pins) in netlist.instances.items():
            cell = self.library.get(master)
            if cell is None or cell["kind"] != "ff":
                continue
            net = self.canonical(pins.get(cell["seq"]["clocked_on"], ""))
            for step in range(200):
                driver = self.drivers.get(net)
                if driver is None or driver[0] == "port":
                    self.ends[f"E:{name}"] = ("M", {})
                    break
                if driver[0] in gate_ends:
                    self.ends[f"E:{name}"] = gate_ends[driver[0]]
                    break
                if driver[0] in self.gates and len(self.gates[driver[0]][2]) == 1:
                    net = list(self.gates[driver[0]][2].values())[0]
                    continue
                fail(f"clock of {name} comes from {driver[0]}, neither a port, a buffer nor a clock gate")

    def simulate(self, values_of_cuts):
        values = {}
        for variable, net in self.cuts.items():
            values[net] = values_of_cuts(variable)
        for port, value in self.holds.items():
            values[port] = MASK if value else 0
        values["'0"] = 0
        values["'1"] = MASK
        # Kahn order over the gates
        waiting = {}
        ready = deque()
        users = defaultdict(list)
        for name, (master, entries, inputs) in self.gates.items():
            missing = {net for net in inputs.values() if net not in values}
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(name)
            if not missing:
                ready.append(name)
        done = 0
        while ready:
            name = ready.popleft()
            done += 1
            master, entries, inputs = self.gates[name]
            env = {pin: values.get(net, 0) for pin, net in inputs.items()}
            for pin, net, body, names in entries:
                value = eval(body, {"M": MASK, "v": env})
                if net not in values:
                    values[net] = value
                    for user in users.pop(net, []):
                        waiting[user] -= 1
                        if waiting[user] == 0:
                            ready.append(user)
        self.unevaluated = len(self.gates) - done
        self.values = values
        return values

    def end_value(self, end):
        body, nets = self.ends[end]
        env = {}
        for name, net in nets.items():
            if net is None:
                return None
            if net not in self.values:
                return None
            env[name] = self.values[net]
        return eval(body, {"M": MASK, "v": env})


def random_cuts():
    cache = {}

    def value(variable):
        if variable not in cache:
            generator = random.Random(f"{SEED}:{variable}")
            cache[variable] = generator.getrandbits(WIDTH)
        return cache[variable]
    return value


def load(args):
    if len(args) < 4:
        fail(__doc__)
    base_path, new_path, liberty, out_dir = args[:4]
    holds = {}
    places = None
    ignore = []
    rest = args[4:]
    while rest:
        flag = rest.pop(0)
        if flag == "--hold":
            port, value = rest.pop(0).split("=")
            holds[port] = int(value)
        elif flag == "--places":
            places = rest.pop(0)
        elif flag == "--ignore":
            ignore.append(rest.pop(0))
        else:
            fail(f"unknown argument {flag}")
    for path in [base_path, new_path] + liberty.split(","):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(out_dir, exist_ok=True)
    library = {}
    for path in liberty.split(","):
        library.update(parse_liberty(path))
    base = Model(Netlist(base_path), library, holds)
    new = Model(Netlist(new_path), library, holds)
    for model in (base, new):
        for end in list(model.ends):
            if any(fnmatch.fnmatchcase(end, pattern) for pattern in ignore):
                del model.ends[end]
    return base, new, out_dir, places


# ----------------------------------------------------------------------------
# compare
# ----------------------------------------------------------------------------

def compare(base, new, out_dir):
    cuts = random_cuts()
    base.simulate(cuts)
    new.simulate(cuts)
    if base.unevaluated or new.unevaluated:
        fail(f"{base.unevaluated} base and {new.unevaluated} new gates were not evaluated (a loop or an unknown cell)")
    changed, unread, only_base, only_new = [], [], [], []
    for end in sorted(set(base.ends) | set(new.ends)):
        if end not in new.ends:
            only_base.append(end)
            continue
        if end not in base.ends:
            only_new.append(end)
            continue
        old_value, new_value = base.end_value(end), new.end_value(end)
        if old_value is None or new_value is None:
            unread.append(end)
        elif old_value != new_value:
            changed.append(end)
    with open(f"{out_dir}/changed.txt", "w") as handle:
        handle.write("# Generated by eco/logic_eco.py compare: end points whose values differ\n")
        for end in changed:
            handle.write(f"changed   {end}\n")
        for end in only_base:
            handle.write(f"base only {end}\n")
        for end in only_new:
            handle.write(f"new only  {end}\n")
        for end in unread:
            handle.write(f"unread    {end}\n")
    summary = (f"end points: {len(base.ends)} base, {len(new.ends)} new; changed {len(changed)}, "
               f"base only {len(only_base)}, new only {len(only_new)}, unread {len(unread)}")
    print(summary)
    for end in changed:
        print(f"  changed {end}")
    return changed, only_base, only_new, unread


# ----------------------------------------------------------------------------
# patch
# ----------------------------------------------------------------------------

def patch(base, new, out_dir, places_path):
    changed, only_base, only_new, unread = compare(base, new, out_dir)
    flops_new = [end for end in only_new if end.startswith(("D:", "C:", "P:"))]
    if flops_new:
        fail(f"new registers are not handled: {flops_new[:4]}")
    if unread:
        fail(f"end points not read: {unread[:4]}")

    # Base nets by value, preferring a net of the same name, then one not driven by a buffer
    by_value = defaultdict(list)
    for net, value in base.values.items():
        if net.startswith("'") or value in (0, MASK):
            continue
        by_value[value].append(net)

    def base_driver_master(net):
        driver = base.drivers.get(net)
        if driver and driver[0] in base.gates:
            return base.gates[driver[0]][0]
        return ""

    def pick(net):
        value = new.values.get(net)
        if value is None or value in (0, MASK):
            return None
        candidates = by_value.get(value, [])
        if not candidates:
            return None
        if net in candidates:
            return net
        plain = [c for c in candidates if not base_driver_master(c).startswith(("sg13g2_buf", "sg13g2_dlygate"))]
        return sorted(plain or candidates)[0]

    cut_net_of = {}
    for variable, net in new.cuts.items():
        if variable.startswith("K:"):
            continue
        if variable in base.cuts:
            cut_net_of[net] = base.cuts[variable]
        elif variable.startswith("P:") and variable[2:] in base.holds:
            pass
        else:
            fail(f"cut point {variable} of the new netlist is missing in the base")

    mapping = {}
    gates = []
    reused = []
    copied = set()

    def resolve(net):
        if net in mapping:
            return mapping[net]
        if net.startswith("'"):
            mapping[net] = {"const": int(net[1])}
            return mapping[net]
        if net in cut_net_of:
            mapping[net] = {"base": cut_net_of[net]}
            return mapping[net]
        if net[len(net) - len(net.lstrip()):] in new.holds or net in new.holds:
            mapping[net] = {"const": new.holds[net]}
            return mapping[net]
        candidate = pick(net)
        if candidate is not None:
            mapping[net] = {"base": candidate}
            reused.append((net, candidate))
            return mapping[net]
        driver = new.drivers.get(net)
        if driver is None or driver[0] not in new.gates:
            fail(f"net {net} of the new netlist has no gate driver")
        name = driver[0]
        master, entries, inputs = new.gates[name]
        index = len(gates)
        mapping[net] = {"new": f"eco_net_{index}"}
        gate = {"name": f"eco_cell_{index}", "master": master, "source": name, "pins": {}}
        gates.append(gate)
        copied.add(name)
        for pin, output_net, body, names in entries:
            if output_net == net:
                gate["pins"][pin] = mapping[net]
        for pin, input_net in inputs.items():
            gate["pins"][pin] = resolve(input_net)
        return mapping[net]

    connects = []
    for end in changed:
        kind, rest = end.split(":", 1)
        body, nets = new.ends[end]
        base_body, base_nets = base.ends[end]
        if kind in ("D", "C", "P", "E", "M"):
            # The end point's pins in the base take the new driving nets
            if kind == "E":
                fail(f"changed clock enables are not handled: {end}")
            instance = rest.split("/")[0] if kind == "M" else rest
            if kind == "M":
                pin_map = {"x": rest.split("/", 1)[1]}
            else:
                master = new.netlist.instances[instance][0]
                seq = base.library[master]["seq"]
                if kind == "D":
                    # The new netlist's own D pin; the base cell may be its scan twin
                    pin_map = {name: name for name in nets}
                else:
                    pin_map = {name: name for name in nets}
            for name, net in nets.items():
                target = resolve(net)
                pin = pin_map[name]
                old = base.netlist.instances[instance][1].get(pin)
                if old is not None and base.canonical(old) == target.get("base"):
                    continue
                connects.append({"inst": instance, "pin": pin, "net": target,
                                 "old": base.canonical(old) if old else None})
        elif kind == "O":
            fail(f"changed output ports are not handled: {end}")

    result = {"changed": changed, "gates": gates, "connects": connects,
              "reused": [{"new": n, "base": b} for n, b in reused]}
    with open(f"{out_dir}/patch.json", "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"patch: {len(gates)} gates copied, {len(reused)} nets taken from the base, "
          f"{len(connects)} pins reconnected")
    for gate in gates:
        pins = ", ".join(f"{p}={list(v.values())[0]}" for p, v in sorted(gate["pins"].items()))
        print(f"  {gate['name']} {gate['master']} ({gate['source']}): {pins}")
    for connect in connects:
        print(f"  {connect['inst']}/{connect['pin']}: {connect['old']} -> {list(connect['net'].values())[0]}")


# ----------------------------------------------------------------------------
# check
# ----------------------------------------------------------------------------

def blif_name(text):
    return re.sub(r"[^A-Za-z0-9_.\[\]$/]", "_", text)


def write_blif(model, path, inputs, outputs):
    """Cut points as inputs and end points as outputs, gates as covers."""
    lines = [".model top", ".inputs " + " ".join(blif_name(v) for v in inputs),
             ".outputs " + " ".join(blif_name(e) for e in outputs)]
    net_names = {}

    def name(net):
        if net not in net_names:
            net_names[net] = f"n{len(net_names)}"
        return net_names[net]

    for variable in inputs:
        if variable in model.cuts:
            lines.append(f".names {blif_name(variable)} {name(model.cuts[variable])}\n1 1")
    for port, value in model.holds.items():
        lines.append(f".names {name(port)}" + ("\n1" if value else ""))
    lines.append(f".names {name(chr(39) + '0')}")
    lines.append(f".names {name(chr(39) + '1')}\n1")

    def cover(body, names, nets, output):
        rows = []
        for minterm in range(1 << len(names)):
            env = {n: (MASK if (minterm >> i) & 1 else 0) for i, n in enumerate(names)}
            if eval(body, {"M": MASK, "v": env}) & 1:
                rows.append("".join("1" if (minterm >> i) & 1 else "0" for i in range(len(names))))
        header = ".names " + " ".join(name(nets[n]) for n in names) + f" {output}"
        if not names:
            return header + ("\n1" if rows else "")
        return header + "".join(f"\n{row} 1" for row in rows)

    for gate, (master, entries, inputs_of) in model.gates.items():
        for pin, net, body, names in entries:
            lines.append(cover(body, names, inputs_of, name(net)))
    for end in outputs:
        body, nets = model.ends[end]
        names = sorted(nets)
        if any(nets[n] is None for n in names):
            fail(f"end point {end} has an open pin")
        lines.append(cover(body, names, nets, blif_name(end)))
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(patched, new, out_dir):
    inputs = sorted(set(patched.cuts) | set(new.cuts))
    inputs = [v for v in inputs if not (v.startswith("P:") and v[2:] in patched.holds)]
    common = sorted(set(patched.ends) & set(new.ends))
    missing = sorted(set(new.ends) - set(patched.ends))
    if missing:
        print(f"check: {len(missing)} end points of the new netlist are missing, such as {missing[0]}")
        return 1
    for model, tag in ((patched, "patched"), (new, "new")):
        for variable in inputs:
            if variable not in model.cuts:
                model.cuts.setdefault(variable, f"__free_{variable}")
        write_blif(model, f"{out_dir}/{tag}.blif", inputs, common)
    script = f"read_blif {out_dir}/patched.blif; strash; write_aiger {out_dir}/patched.aig; " \
             f"read_blif {out_dir}/new.blif; strash; write_aiger {out_dir}/new.aig; " \
             f"cec -n {out_dir}/patched.aig {out_dir}/new.aig"
    result = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    open(f"{out_dir}/cec.log", "w").write(result.stdout + result.stderr)
    if "Networks are equivalent" in result.stdout:
        print(f"check: {len(common)} end points of the patched netlist equal the new netlist (ABC cec)")
        return 0
    if "NOT EQUIVALENT" in result.stdout.upper():
        print(f"check: FAIL, the patched netlist differs from the new netlist, see {out_dir}/cec.log")
        for index in sorted(set(int(n) for n in re.findall(r"Output po(\d+):", result.stdout))):
            print(f"  differs: {common[index]}")
        return 1
    fail(f"ABC gave no verdict, see {out_dir}/cec.log")


def main(argv):
    if len(argv) < 2 or argv[1] not in ("compare", "patch", "check"):
        fail(__doc__)
    base, new, out_dir, places = load(argv[2:])
    if argv[1] == "compare":
        compare(base, new, out_dir)
        return 0
    if argv[1] == "patch":
        patch(base, new, out_dir, places)
        return 0
    return check(base, new, out_dir)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
