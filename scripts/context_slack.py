#!/usr/bin/env python3
"""Table of each partition instance's in-context slack from a flat timing run."""

import argparse
import os
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
BEGIN = ".. in-context slack, generated"
END = ".. end of in-context slack"


class ResultError(Exception):
    pass


def read_result(folder, mode, corner):
    path = os.path.join(folder, f"{mode}-{corner}.result")
    if not os.path.isfile(path):
        raise ResultError(f"missing {path}")
    instances = {}
    timing = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "timing":
            timing = True
            continue
        if words[0] != "boundary":
            raise ResultError(f"unread line in {path}: {line.strip()}")
        fields = {}
        index = 1
        while index < len(words):
            key = words[index]
            value = words[index + 1] if index + 1 < len(words) else None
            if value is None:
                raise ResultError(f"field {key} without a value in {path}")
            if value.startswith("{"):
                while not words[index + 1].endswith("}"):
                    index += 1
                    value += " " + words[index + 1]
            fields[key] = value
            index += 2
        for key in ("mode", "corner", "instance", "setup", "hold", "inside", "outside",
                    "inside_budget", "outside_budget"):
            if key not in fields:
                raise ResultError(f"no {key} in a line of {path}")
        if fields["mode"] != mode or fields["corner"] != corner:
            raise ResultError(f"{path} holds {fields['mode']} {fields['corner']}")
        instances[fields["instance"]] = fields
    if not timing or not instances:
        raise ResultError(f"{path} has no timing or no instance")
    return instances


def build_table(folder, run):
    results = {(mode, corner): read_result(folder, mode, corner) for mode in MODES for corner in CORNERS}
    names = sorted(results[(MODES[0], CORNERS[0])])
    for key, instances in results.items():
        if sorted(instances) != names:
            raise ResultError(f"{key[0]} {key[1]} has instances {sorted(instances)}, not {names}")

    first = results[("func", "slow")][names[0]]
    shift = results[("shift", "slow")][names[0]]
    note = (f"The table below is written by ``scripts/context_slack.py`` from the flat timing "
            f"of {run}. Slack is in ns. Inside and outside are the partition's and the top's "
            f"shares of the worst boundary path at the slow corner, against "
            f"{float(first['inside_budget']):.2f} ns and {float(first['outside_budget']):.2f} ns "
            f"({float(shift['outside_budget']):.2f} ns outside in ``shift``).")
    lines = [BEGIN, "", textwrap.fill(note, width=78, break_long_words=False), "",
             ".. list-table:: In-context slack of each instance",
             "   :header-rows: 1", "",
             "   * - instance", "     - mode",
             "     - setup, slow", "     - hold, slow", "     - setup, fast", "     - hold, fast",
             "     - inside, slow", "     - outside, slow"]
    for name in names:
        for mode in MODES:
            slow = results[(mode, "slow")][name]
            fast = results[(mode, "fast")][name]
            cells = [f"``{name}``", f"``{mode}``",
                     f"{float(slow['setup']):.3f}", f"{float(slow['hold']):.3f}",
                     f"{float(fast['setup']):.3f}", f"{float(fast['hold']):.3f}",
                     f"{float(slow['inside']):.3f}", f"{float(slow['outside']):.3f}"]
            lines.append(f"   * - {cells[0]}")
            lines += [f"     - {cell}" for cell in cells[1:]]
    lines += ["", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="in-context slack of each partition instance")
    parser.add_argument("folder", nargs="?", default="build/checks/flat", help="flat timing results")
    parser.add_argument("--run", required=True, help="the run, as the document names it")
    parser.add_argument("--update", help="document whose generated table is replaced")
    args = parser.parse_args()
    try:
        table = build_table(args.folder, args.run)
        if args.update:
            text = open(args.update).read()
            start = text.find(BEGIN)
            stop = text.find(END)
            if start < 0 or stop < start:
                raise ResultError(f"{args.update} has no generated table to replace")
            text = text[:start] + table + text[stop + len(END) + 1:]
            with open(args.update, "w") as stream:
                stream.write(text)
            print(f"context_slack: updated {args.update}")
        else:
            sys.stdout.write(table)
    except (OSError, ResultError) as error:
        print(f"context_slack: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
