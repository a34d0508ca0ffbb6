#!/usr/bin/env python3
"""Gates over an antenna limit in a KLayout report: antenna_report.py LYRDB [ALLOWED]"""
import re
import sys
import xml.etree.ElementTree as ElementTree

# the ratio that each cumulative rule compares, by category
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {}
for rules, layers, sums in (("be", METALS, METAL_SUMS), ("df", VIAS, VIA_SUMS)):
    for rule in rules:
        for layer, name in zip(layers, sums):
            RATIO_OF[f"Ant.{rule}_{layer}"] = name
# rules whose markers carry no ratio
PLAIN = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
SHOWN = 20


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    allowed = float(sys.argv[2]) if len(sys.argv) == 3 else 0.0
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")

    names = {element.text for element in root.iter("name")}
    missing = sorted((set(RATIO_OF) | PLAIN) - names)
    if missing:
        fail(f"report has no category {', '.join(missing)}")

    gates = {}
    counts = {}
    items = root.find("items")
    if items is None:
        fail("report has no item list")
    for item in items.iter("item"):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        values = [value.text or "" for value in item.iter("value")]
        shape = next((v for v in values if v.startswith("polygon:") or v.startswith("box:")), None)
        if category not in RATIO_OF and category not in PLAIN:
            fail(f"unknown category {category}")
        if shape is None:
            fail(f"{category} marker without a shape")
        ratio = None
        if category in RATIO_OF:
            pattern = re.compile(rf"\[#{RATIO_OF[category]}\] float: (\S+)$")
            for value in values:
                match = pattern.match(value)
                if match:
                    ratio = float(match.group(1))
            if ratio is None:
                fail(f"{category} marker without its ratio {RATIO_OF[category]}")
        counts[category] = counts.get(category, 0) + 1
        key = (cell, shape)
        worst = gates.get(key)
        if worst is None or (ratio or 0) > (worst[1] or 0):
            gates[key] = (category, ratio)

    for category in sorted(counts):
        print(f"{category}: {counts[category]} markers")
    print(f"{len(gates)} gates over a limit")
    ranked = sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0))
    failing = 0
    for rank, ((cell, shape), (category, ratio)) in enumerate(ranked):
        standing = ratio is not None and ratio <= allowed
        if not standing:
            failing += 1
        if rank < SHOWN:
            shown = "-" if ratio is None else f"{ratio:.1f}"
            verdict = "stands" if standing else "fails"
            print(f"  {category:18} {shown:>9}  {verdict:6}  {cell} {shape}")
    if len(ranked) > SHOWN:
        print(f"  ... {len(ranked) - SHOWN} more")
    if allowed:
        print(f"{failing} gates over {allowed:g}, {len(ranked) - failing} at or under it")
    sys.exit(1 if failing else 0)


main()
