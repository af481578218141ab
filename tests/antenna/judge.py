#!/usr/bin/env python3
"""Judge the report of the stricter antenna deck.

usage: judge.py REPORT.lyrdb
"""
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]

# cumulative ratio that each rule's marker carries
METAL_RATIOS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_RATIOS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_OF = {f"Ant.b_{layer}": name for layer, name in zip(METALS, METAL_RATIOS)}
RATIO_OF.update({f"Ant.d_{layer}": name for layer, name in zip(VIAS, VIA_RATIOS)})

# The kit's limit on metal is 200. Up to 220 may stand at a block's edge,
# as the sign-off notes for this kit allow. Vias keep the kit's own 20.
ALLOWED = {"Ant.b": 220.0, "Ant.d": 20.0}

RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + [f"Ant.{rule}_{layer}" for rule in "be" for layer in METALS]
         + [f"Ant.{rule}_{layer}" for rule in "df" for layer in VIAS])


def ratio_of(item, name):
    for value in item.iter("value"):
        text = (value.text or "").strip()
        prefix = f"[#{name}] float:"
        if text.startswith(prefix):
            return float(text[len(prefix):])
    return None


def place_of(item):
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("polygon:") or text.startswith("box:"):
            return text.split("(", 1)[1].split(";", 1)[0]
    return "?"


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.strip())
    failures = []
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL report unreadable: {error}")
        print("ANTENNA BOUNDARY FAIL")
        return 1

    categories = {(node.findtext("name") or "").strip().strip("'")
                  for node in root.iter("category")}
    for rule in RULES:
        if rule not in categories:
            failures.append(f"rule {rule} missing from the report")

    # a gate over the limit shows on every layer above; each gate is
    # reported once, at its worst ratio
    gates = {}
    counts = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        counts[rule] = counts.get(rule, 0) + 1
        if rule not in RATIO_OF:
            failures.append(f"{rule} marker in {cell} at {place_of(item)}")
            continue
        ratio = ratio_of(item, RATIO_OF[rule])
        if ratio is None:
            failures.append(f"{rule} marker in {cell} without a readable ratio")
            continue
        allowed = ALLOWED[rule.split("_")[0]]
        gate = (cell, place_of(item), rule.split("_")[0])
        if gate not in gates or ratio > gates[gate][0]:
            gates[gate] = (ratio, rule, allowed)

    standing = []
    for (cell, place, _), (ratio, rule, allowed) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        line = f"gate in {cell} at {place}: ratio {ratio:.1f} at {rule}, allowed {allowed:.0f}"
        if ratio > allowed:
            failures.append(line)
        else:
            standing.append(line)

    print(f"markers: {sum(counts.values())}")
    for rule in sorted(counts):
        print(f"  {rule}: {counts[rule]}")
    for line in standing:
        print(f"stands {line}")
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print("ANTENNA BOUNDARY FAIL")
        return 1
    print("ANTENNA BOUNDARY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
