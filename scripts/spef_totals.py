#!/usr/bin/env python3
"""Total net capacitance and resistance of SPEF files, each against the first.

usage: spef_totals.py REFERENCE.spef OTHER.spef ...
"""
import sys

CAP_UNITS = {"F": 1e12, "PF": 1.0, "FF": 1e-3, "NF": 1e3, "UF": 1e6}
RES_UNITS = {"OHM": 1.0, "KOHM": 1e3}


def totals(path):
    cap_scale = 1.0
    res_scale = 1.0
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    in_resistors = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * CAP_UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * RES_UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                capacitance += float(line.split()[2])
                nets += 1
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*"):
                in_resistors = False
            elif in_resistors:
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
    if nets == 0:
        raise SystemExit(f"{path}: no nets")
    return nets, capacitance * cap_scale, resistance * res_scale


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__.strip())
    reference = totals(sys.argv[1])
    print(f"{'file':60} {'nets':>7} {'C (pF)':>9} {'R (kohm)':>10} {'C':>7} {'R':>7}")
    for path in sys.argv[1:]:
        nets, capacitance, resistance = totals(path)
        if nets != reference[0]:
            raise SystemExit(f"{path}: {nets} nets against {reference[0]}")
        print(f"{path:60} {nets:7d} {capacitance:9.2f} {resistance / 1e3:10.1f}"
              f" {capacitance / reference[1] - 1:+7.1%} {resistance / reference[2] - 1:+7.1%}")


if __name__ == "__main__":
    main()
