#!/usr/bin/env python3
# ==============================================================================
#  antenna_report.py        summary of the strict antenna deck's report
# ==============================================================================
#
#   python3 scripts/antenna_report.py antenna.lyrdb
#
# Reads the report database that scripts/antenna_strict.sh writes, prints the
# markers of each rule with the cumulative ratio that broke it and the gate
# where it was measured, and exits 1 when any rule has a marker. A report that
# lacks one of the deck's 31 rules, or a marker whose ratio cannot be read,
# also fails.
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# The rule whose markers carry a cumulative ratio, and the value that holds it.
RATIO_TAG = {}
for metal, tag in zip(METALS, METAL_TAGS):
    RATIO_TAG["Ant.b_" + metal] = tag
    RATIO_TAG["Ant.e_" + metal] = tag
for via, tag in zip(VIAS, VIA_TAGS):
    RATIO_TAG["Ant.d_" + via] = tag
    RATIO_TAG["Ant.f_" + via] = tag
EXPECTED = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | set(RATIO_TAG)


def fail(message):
    print(f"antenna_report: FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 2:
    sys.exit("usage: antenna_report.py antenna.lyrdb")
try:
    root = ET.parse(sys.argv[1]).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"cannot read {sys.argv[1]}: {error}")

categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    fail("the report has no categories or no items section")
names = {category.findtext("name") for category in categories}
missing = sorted(EXPECTED - names)
if missing:
    fail(f"the report lacks the rules {', '.join(missing)}")

value_pattern = re.compile(r"^\[#(\w+)\] float: (\S+)$")
polygon_pattern = re.compile(r"^polygon: \((.*)\)$")
markers = []
for item in items:
    rule = item.findtext("category", "").strip("'")
    if rule not in names:
        fail(f"a marker names the unknown rule {rule!r}")
    values = {}
    where = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        match = value_pattern.match(text)
        if match:
            values[match.group(1)] = float(match.group(2))
            continue
        match = polygon_pattern.match(text)
        if match:
            points = [tuple(float(v) for v in point.split(",")) for point in match.group(1).split(";")]
            where = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            continue
        fail(f"cannot read the value {text!r} of a marker of {rule}")
    ratio = None
    if rule in RATIO_TAG:
        ratio = values.get(RATIO_TAG[rule])
        if ratio is None:
            fail(f"a marker of {rule} has no {RATIO_TAG[rule]}")
    markers.append((rule, ratio, where))

print(f"antenna_report: {sys.argv[1]}: {len(names)} rules, {len(markers)} markers")
counts = {}
for rule, ratio, where in markers:
    counts.setdefault(rule, []).append(ratio)
for rule in sorted(counts):
    ratios = [r for r in counts[rule] if r is not None]
    worst = f", worst ratio {max(ratios):.1f}" if ratios else ""
    print(f"  {rule}: {len(counts[rule])} markers{worst}")
ranked = sorted(markers, key=lambda m: -(m[1] or 0))
for rule, ratio, where in ranked[:40]:
    at = f"gate at ({where[0]:.2f}, {where[1]:.2f}) um" if where else "no place"
    shown = f"ratio {ratio:.1f}" if ratio is not None else "no ratio"
    print(f"  marker {rule}: {shown}, {at}")
if markers:
    print(f"antenna_report: FAIL: {len(markers)} markers")
    sys.exit(1)
print("antenna_report: PASS")
