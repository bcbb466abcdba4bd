# ==============================================================================
#  power_breakdown.py       power table by clock stage and unit
# ==============================================================================

# Run under openroad:
#   openroad -python -no_splash -threads 2 scripts/power_breakdown.py \
#       DATABASE INSTANCES_TSV OUTPUT [--activity ACTIVITY_TCL] [--liberty LIB]...

import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict, deque

import openroad


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


# ------------------------------------------------------------------------------
#  Arguments
# ------------------------------------------------------------------------------

platform_lib = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib")
default_libs = [
    os.path.join(platform_lib, "sg13g2_stdcell_typ_1p20V_25C.lib"),
    os.path.join(platform_lib, "RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"),
]

parser = argparse.ArgumentParser(prog="power_breakdown.py")
parser.add_argument("database")
parser.add_argument("table")
parser.add_argument("output")
parser.add_argument("--activity")
parser.add_argument("--liberty", action="append")
arguments = parser.parse_args(sys.argv[1:])
libraries = arguments.liberty or default_libs

for path in [arguments.database, arguments.table, arguments.activity, *libraries]:
    if path is not None and not os.path.isfile(path):
        fail(f"cannot read {path}")

# ------------------------------------------------------------------------------
#  Power table
# ------------------------------------------------------------------------------

header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
power = {}
with open(arguments.table) as handle:
    first = handle.readline().rstrip("\n").split("\t")
    if first != header:
        fail(f"{arguments.table}: header is not {' '.join(header)}")
    for number, line in enumerate(handle, start=2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"{arguments.table}:{number}: {len(fields)} fields, expected 6")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{arguments.table}:{number}: value does not parse")
        if not all(math.isfinite(value) for value in values):
            fail(f"{arguments.table}:{number}: value is not finite")
        if fields[0] in power:
            fail(f"{arguments.table}:{number}: {fields[0]} listed twice")
        power[fields[0]] = (fields[1], *values)
if not power:
    fail(f"{arguments.table} holds no instance")
table_total = sum(row[4] for row in power.values())

# ------------------------------------------------------------------------------
#  Activity
# ------------------------------------------------------------------------------

# Pin rates in toggles per second, instance and pin names unescaped
rate = {}
if arguments.activity:
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(arguments.activity) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue

            # The file ends with the loop that applies the table in the tool.
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                fail(f"{arguments.activity}:{number}: line does not parse")
            try:
                rate[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                fail(f"{arguments.activity}:{number}: rate does not parse")
    if not rate:
        fail(f"{arguments.activity} holds no activity")


def pin_rate(pin):
    if pin not in rate:
        fail(f"no activity for {pin}")
    return rate[pin]


# ------------------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------------------

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(arguments.database)
block = design.getBlock()
if block is None:
    fail(f"{arguments.database} holds no design")

master_of = {}
outputs = defaultdict(list)
inputs = defaultdict(list)
macros = set()
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    master = inst.getMaster()
    master_of[name] = master.getName()
    if master.isBlock():
        macros.add(name)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        entry = (iterm.getMTerm().getName(), net.getName().replace("\\", ""))
        if iterm.getIoType() == "OUTPUT":
            outputs[name].append(entry)
        else:
            inputs[name].append(entry)

loads = defaultdict(list)
for name, pins in inputs.items():
    for pin, net in pins:
        loads[net].append((name, pin))
output_ports = defaultdict(list)
clock_ports = []
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None:
        continue
    if bterm.getIoType() == "OUTPUT":
        output_ports[net.getName().replace("\\", "")].append(bterm.getName())
    elif bterm.getName() in ("core_clk", "reg_clk"):
        clock_ports.append((bterm.getName(), net.getName().replace("\\", "")))
if len(clock_ports) != 2:
    fail("core_clk and reg_clk ports not both found")

missing = [name for name in master_of if name not in power]
extra = [name for name in power if name not in master_of]
if missing or extra:
    fail(f"table and database differ: {len(missing)} instances not in the table "
         f"(first {missing[:1]}), {len(extra)} not in the database (first {extra[:1]})")

# ------------------------------------------------------------------------------
#  Cell kinds
# ------------------------------------------------------------------------------

sequential_cell = re.compile(r"^sg13g2_(s?df|dl|sdl)")
clock_gate_cell = "sg13g2_slgcp_1"
physical_cell = re.compile(r"^sg13g2_(fill|decap|antenna)")


def is_sequential(name):
    return bool(sequential_cell.match(master_of[name]))


def is_endpoint(name):
    return name in macros or is_sequential(name) or master_of[name] == clock_gate_cell


# ------------------------------------------------------------------------------
#  Clock network
# ------------------------------------------------------------------------------

# Forward from the clock ports through buffers and clock gates, to the
# register, latch and SRAM clock pins.
clock_domain = {}
clock_sinks = []
for port, net in clock_ports:
    queue = deque([net])
    while queue:
        net = queue.popleft()
        for name, pin in loads[net]:
            if name in macros or is_sequential(name):
                clock_sinks.append((name, pin, port))
                continue
            if master_of[name] == clock_gate_cell and pin != "CLK":
                continue
            if name in clock_domain:
                continue
            clock_domain[name] = port
            queue.extend(net_name for _, net_name in outputs[name])

stage_rules = [
    ("root and trunk",     re.compile(r"^(core|reg)_clk_(root|feed_|edge_)")),
    ("junctions",          re.compile(r"^core_clk_junction_")),
    ("tap delay stages",   re.compile(r"^clock_delay_")),
    ("taps",               re.compile(r"^clock_tap_")),
    ("regions",            re.compile(r"^clock_region_")),
    ("clock gates",        None),
    ("stand-ins",          re.compile(r"^clock_stand_in_")),
    ("branch buffers",     re.compile(r"^clock_branch_")),
    ("leaves",             re.compile(r"^clock_leaf_")),
    ("SRAM clock taps",    re.compile(r"u_sram_clock_(tap|drive)")),
    ("reg_clk delay",      re.compile(r"^reg_clk_delay_")),
    ("trim stages",        re.compile(r"_trim_stage")),
    ("others",             None),
]


def clock_stage(name):
    if master_of[name] == clock_gate_cell:
        return "clock gates"
    for stage, rule in stage_rules:
        if rule is not None and rule.search(name):
            return stage
    if name in clock_domain:
        return "others"
    return None


# ------------------------------------------------------------------------------
#  Units by name
# ------------------------------------------------------------------------------

# Synthesis names some registers after the top-level net that they drive
# (bank_data[5]_reg), so those nets are listed with their source unit.
unit_rules = [
    ("aligners",            re.compile(r"^(chips\[\d+\]\.receiver\.links\[\d+\]\.aligner\.|biterr_count\[)")),
    ("deskew",              re.compile(r"^chips\[\d+\]\.receiver\.deskew\.")),
    ("decoder",             re.compile(r"^chips\[\d+\]\.receiver\.decoder\.")),
    ("packers",             re.compile(r"^chips\[\d+\]\.receiver\.packer\.")),
    ("other receiver",      re.compile(r"^chips\[\d+\]\.receiver\.")),
    ("reader",              re.compile(r"^(reader\.|out_)")),
    ("SRAM banks",          re.compile(r"^(banks\[\d+\]\.bank\.|bank_data\[)")),
    ("register file",       re.compile(r"^(regfile\.|config_registers\.|s_axi_|chip_enable\[|clear_\w+_counters_reg)")),
    ("reset synchronizers", re.compile(r"^(core|reg)_reset_sync\.")),
]
unit_order = [unit for unit, _ in unit_rules] + ["clock tree", "unassigned"]


def unit_by_name(name):
    for unit, rule in unit_rules:
        if rule.search(name):
            return unit
    return None


# ------------------------------------------------------------------------------
#  Units by fanout
# ------------------------------------------------------------------------------

# Synthesis leaves some clock gates without hierarchy (_55870_). Such a gate
# takes the unit of most registers that it clocks.
def gate_unit(name):
    votes = Counter()
    queue = deque(net for _, net in outputs[name])
    while queue:
        net = queue.popleft()
        for load, _ in loads[net]:
            if load in macros or is_sequential(load):
                votes[unit_by_name(load) or "unassigned"] += 1
            elif load in clock_domain:
                queue.extend(next_net for _, next_net in outputs[load])
    votes.pop("unassigned", None)
    if not votes:
        return "unassigned"
    best = max(votes.values())
    return next(unit for unit in unit_order if votes.get(unit) == best)


gate_units = {}


def endpoint_unit(name):
    unit = unit_by_name(name)
    if unit is None and master_of[name] == clock_gate_cell:
        if name not in gate_units:
            gate_units[name] = gate_unit(name)
        unit = gate_units[name]
    return unit or "unassigned"


# Each gate goes to the unit that holds most of the endpoints in its fanout
# cone. A clock gate counts as an endpoint of its enable, and the clock
# buffers are left out of every cone.
def cone_unit(name):
    start = [net for _, net in outputs[name]] or [net for _, net in inputs[name]]
    seen_nets = set(start)
    seen_cells = {name}
    votes = Counter()
    queue = deque(start)
    while queue:
        net = queue.popleft()
        for port in output_ports.get(net, []):
            votes[unit_by_name(port) or "unassigned"] += 1
        for load, _ in loads[net]:
            if load in seen_cells:
                continue
            seen_cells.add(load)
            if is_endpoint(load):
                votes[endpoint_unit(load)] += 1
                continue
            if load in clock_domain:
                continue
            for _, next_net in outputs[load]:
                if next_net not in seen_nets:
                    seen_nets.add(next_net)
                    queue.append(next_net)
    votes.pop("unassigned", None)
    if not votes:
        return "unassigned"
    best = max(votes.values())
    return next(unit for unit in unit_order if votes.get(unit) == best)


unit_of = {}
kind_of = {}
stage_of = {}
for name in master_of:
    stage = clock_stage(name)
    if name in macros:
        kind_of[name] = "macro"
    elif is_sequential(name) or master_of[name] == clock_gate_cell:
        kind_of[name] = "sequential"
    elif physical_cell.match(master_of[name]) and not outputs[name] and not inputs[name]:
        kind_of[name] = "physical"
    else:
        kind_of[name] = "combinational"
    if stage:
        stage_of[name] = stage
        unit_of[name] = "clock tree"
    elif kind_of[name] == "physical":
        unit_of[name] = "fill"
    elif kind_of[name] in ("macro", "sequential"):
        unit_of[name] = unit_by_name(name) or "unassigned"
    else:
        unit_of[name] = cone_unit(name)

# ------------------------------------------------------------------------------
#  Clock pins
# ------------------------------------------------------------------------------

# The switching power of a clock net is booked to its driver. The part that
# charges the register and SRAM clock pins is 0.5 C V^2 at the pin rate.
design.evalTclString("set_cmd_units -capacitance pF")
for library in libraries:
    design.evalTclString(f"read_liberty {{{library}}}")
with open(libraries[0]) as handle:
    match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", handle.read(200000))
if not match:
    fail(f"{libraries[0]}: no nom_voltage")
voltage = float(match.group(1))

pin_capacitance = {}
for name, pin, _ in clock_sinks:
    key = (master_of[name], pin)
    if key not in pin_capacitance:
        text = design.evalTclString(f"get_property [get_lib_pins {{*/{key[0]}/{key[1]}}}] capacitance")
        try:
            pin_capacitance[key] = float(text) * 1e-12
        except ValueError:
            fail(f"no capacitance for {key[0]}/{key[1]} in the Liberty files")

port_rate = {}
if rate:
    port_rate = {port: pin_rate(port) for port, _ in clock_ports}

pin_load = {"register": [0, 0.0], "SRAM": [0, 0.0], "latch": [0, 0.0]}
for name, pin, port in clock_sinks:
    group = "SRAM" if name in macros else ("latch" if master_of[name].startswith("sg13g2_dl") else "register")
    pin_load[group][0] += 1
    if rate:
        pin_load[group][1] += 0.5 * pin_capacitance[(master_of[name], pin)] * voltage ** 2 * pin_rate(f"{name}.{pin}")

# ------------------------------------------------------------------------------
#  Flip-flop clock part
# ------------------------------------------------------------------------------

# Internal power of a flip-flop mixes its CLK pin with its D and Q toggles.
# Flip-flops whose D and Q never toggle give the energy per clock toggle of
# each cell, which is then applied to every flip-flop at its own clock rate.
flop_clock = {}
energy_per_toggle = {}
unsplit = Counter()
if rate:
    samples = defaultdict(list)
    for name, pin, _ in clock_sinks:
        if name in macros:
            continue
        clock_rate = pin_rate(f"{name}.{pin}")
        static = all(pin_rate(f"{name}.{other}") == 0.0 for other, _ in outputs[name]) and \
            all(pin_rate(f"{name}.{other}") == 0.0 for other, _ in inputs[name] if other in ("D", "SCD"))
        if static and clock_rate > 0.0:
            samples[master_of[name]].append(power[name][1] / clock_rate)
    for master, values in samples.items():
        energy_per_toggle[master] = (sum(values) / len(values), len(values))
    for name, pin, _ in clock_sinks:
        if name in macros:
            continue
        if master_of[name] not in energy_per_toggle:
            unsplit[master_of[name]] += 1
            continue
        estimate = energy_per_toggle[master_of[name]][0] * pin_rate(f"{name}.{pin}")
        flop_clock[name] = min(estimate, power[name][1])

# ------------------------------------------------------------------------------
#  Sums
# ------------------------------------------------------------------------------


def milliwatt(value):
    return f"{value * 1e3:10.3f}"


lines = []


def title(text):
    lines.extend(["", "=" * 100, f"  {text}", "=" * 100, ""])


def full_rate(name):
    pin = outputs[name][0][0] if outputs[name] else None
    if pin is None or name not in clock_domain:
        return False
    return pin_rate(f"{name}.{pin}") >= 0.999 * port_rate[clock_domain[name]]


lines.append(f"Database     {arguments.database}")
lines.append(f"Power table  {arguments.table}")
lines.append(f"Activity     {arguments.activity or 'not given, full-rate columns and clock split left out'}")
lines.append(f"Liberty      {', '.join(libraries)} (clock pin capacitance, {voltage} V)")

# Clock tree by stage
title("Clock tree by stage (mW)")
heading = f"{'Stage':<18} {'Cells':>6} {'Internal':>10} {'Switching':>10} {'Total':>10}"
if rate:
    heading += f" {'Full-rate':>10} {'cells':>6}"
heading += "  Cell kinds"
lines.append(heading)
lines.append("-" * len(heading))
stage_total = [0, 0.0, 0.0, 0.0, 0.0, 0]
for stage, _ in stage_rules:
    members = [name for name in stage_of if stage_of[name] == stage]
    internal = sum(power[name][1] for name in members)
    switching = sum(power[name][2] for name in members)
    total = sum(power[name][4] for name in members)
    kinds = Counter(master_of[name].replace("sg13g2_", "") for name in members)
    row = f"{stage:<18} {len(members):>6} {milliwatt(internal)} {milliwatt(switching)} {milliwatt(total)}"
    if rate:
        fast = [name for name in members if full_rate(name)]
        fast_total = sum(power[name][4] for name in fast)
        row += f" {milliwatt(fast_total)} {len(fast):>6}"
        stage_total[4] += fast_total
        stage_total[5] += len(fast)
    row += "  " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
    lines.append(row)
    stage_total[0] += len(members)
    stage_total[1] += internal
    stage_total[2] += switching
    stage_total[3] += total
lines.append("-" * len(heading))
row = f"{'Clock tree':<18} {stage_total[0]:>6} {milliwatt(stage_total[1])} {milliwatt(stage_total[2])} {milliwatt(stage_total[3])}"
if rate:
    row += f" {milliwatt(stage_total[4])} {stage_total[5]:>6}"
lines.append(row)
lines.append("")
if rate:
    lines.append(f"Full rate: output pin toggles at the rate of its clock port "
                 f"(core_clk {port_rate['core_clk']:.4g}/s, reg_clk {port_rate['reg_clk']:.4g}/s).")

# Clock pins
title("Clock pins and flip-flops (mW)")
lines.append("The switching power of each clock net is booked to its driver, so the")
lines.append("leaves and SRAM clock drivers carry the charge of the sink clock pins.")
lines.append("")
lines.append(f"{'Clock pins':<34} {'Pins':>6} {'Switching':>10} {'Share of tree':>14}")
for group in ("register", "latch", "SRAM"):
    count, value = pin_load[group]
    share = f"{100 * value / stage_total[3]:13.1f}%" if rate else f"{'n/a':>14}"
    shown = milliwatt(value) if rate else f"{'n/a':>10}"
    lines.append(f"{group + ' clock pins':<34} {count:>6} {shown} {share}")
lines.append("")

flops = [name for name in master_of if is_sequential(name)]
flop_internal = sum(power[name][1] for name in flops)
flop_switching = sum(power[name][2] for name in flops)
flop_leakage = sum(power[name][3] for name in flops)
flop_all = sum(power[name][4] for name in flops)
lines.append(f"{'Flip-flops and latches':<34} {'Cells':>6} {'Power':>10}")
lines.append(f"{'internal':<34} {len(flops):>6} {milliwatt(flop_internal)}")
if rate:
    clock_part = sum(flop_clock.values())
    lines.append(f"{'  of it at CLK (estimate)':<34} {'':>6} {milliwatt(clock_part)}")
    unsplit_internal = sum(power[name][1] for name in flops if master_of[name] in unsplit)
    lines.append(f"{'  of it with D and Q toggles':<34} {'':>6} {milliwatt(flop_internal - clock_part - unsplit_internal)}")
    if unsplit:
        lines.append(f"{'  not split (' + ', '.join(sorted(unsplit)) + ')':<34} {sum(unsplit.values()):>6} {milliwatt(unsplit_internal)}")
lines.append(f"{'switching (Q nets)':<34} {'':>6} {milliwatt(flop_switching)}")
lines.append(f"{'leakage':<34} {'':>6} {milliwatt(flop_leakage)}")
lines.append(f"{'total':<34} {'':>6} {milliwatt(flop_all)}")
lines.append("")
if rate:
    for master, (energy, count) in sorted(energy_per_toggle.items()):
        lines.append(f"CLK energy of {master}: {energy * 1e15:.3f} fJ a toggle, mean of {count} flip-flops "
                     f"whose D, SCD and Q never toggle")
    clock_related = stage_total[3] + clock_part
    lines.append(f"Clock tree plus flip-flop CLK part: {clock_related * 1e3:.3f} mW "
                 f"({100 * clock_related / table_total:.1f}% of the table)")

# Units
title("Power by unit (mW)")
heading = (f"{'Unit':<20} {'Seq':>6} {'Comb':>6} {'Macro':>5} {'Sequential':>10} "
           f"{'Combinat.':>10} {'Macro':>10} {'Total':>10} {'Share':>7}")
lines.append(heading)
lines.append("-" * len(heading))
sums = defaultdict(lambda: {"count": Counter(), "power": Counter()})
for name, unit in unit_of.items():
    sums[unit]["count"][kind_of[name]] += 1
    sums[unit]["power"][kind_of[name]] += power[name][4]
unit_total = 0.0
for unit in unit_order + ["fill"]:
    count = sums[unit]["count"]
    values = sums[unit]["power"]
    total = sum(values.values())
    unit_total += total
    if unit == "fill":
        lines.append(f"{'fill cells':<20} {count['physical']:>6} cells, no signal pins {milliwatt(total)}")
        continue
    lines.append(f"{unit:<20} {count['sequential']:>6} {count['combinational']:>6} {count['macro']:>5} "
                 f"{milliwatt(values['sequential'])} {milliwatt(values['combinational'])} "
                 f"{milliwatt(values['macro'])} {milliwatt(total)} {100 * total / table_total:6.1f}%")
lines.append("-" * len(heading))
lines.append("Clock gates are counted as sequential cells of the clock tree. Gates with no")
lines.append("hierarchy go to the unit that holds most endpoints of their fanout cone.")

# Totals
title("Totals (mW)")
clock_unit = sum(sums["clock tree"]["power"].values())
checks = [
    ("Table", table_total, table_total),
    ("Sum of units", unit_total, table_total),
    ("Sum of clock stages", stage_total[3], clock_unit),
]
failed = []
for label, value, reference in checks:
    error = abs(value - reference) / reference if reference else 0.0
    state = "ok" if error <= 1e-3 else "FAIL"
    if state == "FAIL":
        failed.append(label)
    lines.append(f"{label:<22} {milliwatt(value)}   against {milliwatt(reference)}   {state}")
lines.append(f"{'Instances':<22} {len(power):>10}")

text = "\n".join(lines) + "\n"
sys.stdout.write(text)
with open(arguments.output, "w") as handle:
    handle.write(text)
if failed:
    fail("totals do not add up: " + ", ".join(failed))
print(f"power_breakdown: PASS, written to {arguments.output}")
