"""Reads the report of the strict antenna deck (make antenna_strict) and fails on any item.

The deck is the kit's antenna deck with its diode rule made strict at run time (see
tests/antenna/antenna.mk): a diode or driver counts only from the metal layer at which it joins the
gate, so a layer's area counts in the cumulative ratio until then. Every item is a gate whose
cumulative ratio broke a rule on some layer, given by its gate polygon (a flop input can have several).
A polygon is listed once, with every rule that it broke and its worst cumulative ratio. A missing or
unreadable report, or a log without the deck's last rule, fails.

Usage: strict_report.py REPORT.lyrdb DECK_LOG
"""
import re
import sys
import xml.etree.ElementTree as ET

report, log = sys.argv[1:3]
try:
    with open(log) as stream:
        log_text = stream.read()
except OSError as error:
    sys.exit(f"FAIL: no deck log: {error}")
if "Executing rule Ant.i" not in log_text:
    sys.exit(f"FAIL: {log} does not reach the deck's last rule (Ant.i)")
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    sys.exit(f"FAIL: {report}: {error}")
items = root.find("items")
if items is None:
    sys.exit(f"FAIL: {report} has no items section")

gates = {}
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = [value.text or "" for value in item.iter("value")]
    polygons = [v for v in values if v.startswith("polygon:")]
    if not category or len(polygons) != 1:
        sys.exit(f"FAIL: unparsed item in {report}: {category} {values[:2]}")
    ratios = {}
    for value in values:
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    sums = [ratio for name, ratio in ratios.items() if name.startswith("sum_") or name == "m1_ratio"]
    worst = max(sums) if sums else float("nan")
    key = (cell, polygons[0])
    if key not in gates:
        gates[key] = [{category}, worst, 1]
    else:
        gates[key][0].add(category)
        gates[key][1] = max(gates[key][1], worst)
        gates[key][2] += 1

by_category = {}
for categories, _, _ in gates.values():
    for category in categories:
        by_category[category] = by_category.get(category, 0) + 1
print(f"{report}: {len(gates)} gate polygons break a rule ({sum(g[2] for g in gates.values())} items)")
for category, count in sorted(by_category.items()):
    print(f"  gate polygons breaking {category}: {count}")
for (cell, polygon), (categories, worst, count) in sorted(gates.items(), key=lambda g: -g[1][1]):
    print(f"  {', '.join(sorted(categories))} in {cell}: worst cumulative ratio {worst:.1f}, gate {polygon[9:]}")
if gates:
    print("FAIL strict antenna")
    sys.exit(1)
print("PASS strict antenna: no gate polygon breaks a rule")
