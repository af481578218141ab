#!/usr/bin/env python3
"""Writes runs/paths.rst from the timing reports of both levels' sign-off runs."""

import argparse
import json
import os
import re
import sys
import textwrap

LEVELS = ("baq_part", "baq_top")
MODES = ("func", "shift")
CHECKS = (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C"))
STAGE_COUNT = 3
CHAIN_LENGTH = 3

POINT = re.compile(
    r"^\s*(?:(\d+)\s+([\d.]+)\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)(?:\s+\((\S+)\))?\s*$")
ADJUST = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(.+?)\s*$")
OTHER = re.compile(r"^(\s*|-+|Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description|\s+\(.*\)|\s+-?[\d.]+\s+data (arrival|required) time)$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def read_paths(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split()[1], "lines": [], "file": path}
            paths.append(current)
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        else:
            match = SLACK.match(line)
            if match:
                current["slack"] = float(match.group(1))
            else:
                current["lines"].append(line.rstrip("\n"))
    if not paths:
        raise ReportError(f"no path in {path}")
    for entry in paths:
        for key in ("end", "group", "type", "slack"):
            if key not in entry:
                raise ReportError(f"path from {entry['start']} in {path} has no {key}")
        parse_path(entry)
    return paths


def parse_path(entry):
    # arrival part, up to "data arrival time", then the required part
    lines = entry["lines"]
    try:
        split = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    except StopIteration:
        raise ReportError(f"path to {entry['end']} in {entry['file']} has no arrival time")
    for line in lines:
        if not (POINT.match(line) or ADJUST.match(line) or OTHER.match(line)):
            raise ReportError(f"unread line in the path to {entry['end']} in {entry['file']}: {line.strip()}")
    arrival = [POINT.match(line) for line in lines[:split]]
    arrival = [m for m in arrival if m]
    start = entry["start"]
    begin = next((i for i, m in enumerate(arrival)
                  if m.group(7) == start or m.group(7).startswith(start + "/")), None)
    if begin is None:
        raise ReportError(f"start point {start} not found in its path in {entry['file']}")
    entry["launch"] = float(arrival[begin].group(5)) if "/" in arrival[begin].group(7) else 0.0
    entry["stages"] = [
        {"pin": m.group(7), "cell": m.group(8) or "", "delay": float(m.group(4)),
         "fanout": int(m.group(1)) if m.group(1) else 0}
        for m in arrival[begin + 1:]]
    entry["arrival"] = float(arrival[-1].group(5))

    entry["end_cell"] = arrival[-1].group(8) or ""

    # a port's input delay counts from the clock at its reference pin
    entry["input_delay"] = None
    for line in lines[:split]:
        adjust = ADJUST.match(line)
        if adjust and adjust.group(3).endswith("input external delay"):
            entry["input_delay"] = float(adjust.group(1))
            entry["input_reference"] = float(adjust.group(2)) - float(adjust.group(1))

    # the capture clock is the last clock pin of the required part
    required = lines[split + 1:]
    entry["capture"] = None
    entry["library"] = 0.0
    entry["external"] = 0.0
    for line in required:
        point = POINT.match(line)
        if point:
            if "/" in point.group(7):
                entry["capture"] = float(point.group(5))
            continue
        adjust = ADJUST.match(line)
        if not adjust:
            continue
        label = adjust.group(3)
        if label.startswith("library"):
            entry["library"] = float(adjust.group(1))
        elif label.startswith("output external delay"):
            entry["external"] = float(adjust.group(1))
        elif label.startswith("clock uncertainty"):
            entry["uncertainty"] = float(adjust.group(1))


def worst(paths):
    return min(paths, key=lambda entry: entry["slack"])


def is_buffer(stage):
    return re.match(r"sg13g2_(buf|inv|dlygate)", stage["cell"]) is not None


def is_port(name):
    return "/" not in name and "." not in name and "$" not in name


def buffer_chain(entry):
    """The longest run of buffers in series in the data path, as a list of stages."""
    longest, current = [], []
    for stage in entry["stages"]:
        if re.match(r"sg13g2_buf_", stage["cell"]):
            current.append(stage)
            if len(current) > len(longest):
                longest = list(current)
        else:
            current = []
    return longest if len(longest) >= CHAIN_LENGTH else []


def partition_latency(folder):
    """Sign-off's clock latency of a partition run, in ns."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path) as stream:
        figures = json.load(stream)["checks"]["clocks"]["figures"]
    if "clock_latency_ns" not in figures:
        raise ReportError(f"no clock_latency_ns in {path}")
    return figures["clock_latency_ns"]["value"]


def next_step(mode, check, entry, latencies=None):
    stages = entry["stages"]
    data = sum(stage["delay"] for stage in stages)
    buffers = sum(stage["delay"] for stage in stages if is_buffer(stage))
    largest = max(stages, key=lambda stage: stage["delay"]) if stages else None
    if check == "setup" and entry["slack"] > 10.0:
        return (f"Nothing is planned for this path, which has {entry['slack']:.1f} ns to spare at "
                f"the period of {mode}.")
    if check == "hold":
        if entry["end_cell"].startswith("RM_"):
            return ("The end is a memory input, whose hold time and later clock take up most of the "
                    "path's delay, so the next step is a hold margin of its own for the memory "
                    "inputs in the repair on the extracted routes.")
        if is_port(entry["start"]) and entry["end_cell"] == "baq_part" and entry["input_delay"] is not None:
            text = (f"The port's minimum input delay is {entry['input_delay']:.3f} ns from the clock at its "
                    f"reference register, which arrives at {entry['input_reference']:.3f} ns. The partition's "
                    f"timing view asks {entry['library']:.3f} ns of hold at its pin, behind its clock pin at "
                    f"{entry['capture']:.3f} ns, and that hold time carries the partition's own clock tree "
                    "up to its input register.")
            if latencies:
                text += (f" Sign-off reads a partition clock latency of {latencies[0]:.3f} ns at the slow "
                         f"corner, against {latencies[1]:.3f} ns in {latencies[2]}, so the deeper "
                         "tree sets this margin together with the port's minimum delay.")
            return text + (" The next step is a hold margin at the partition's input pins in the top's "
                           "last repair stage, or a larger minimum input delay granted by the chip.")
        if is_port(entry["start"]) or is_port(entry["end"]):
            return ("The path runs through a port with a zero minimum delay, so the next step is a "
                    "larger hold margin at the port buffer in the last repair stage.")
        return ("The path is a short hop between registers, so the next step is to raise the hold "
                "margin of the repair on the extracted routes, which adds delay only where a path "
                "falls below it.")
    if entry["group"] == "asynchronous":
        return ("Most of the delay is a chain of repair buffers on the synchronized reset, so the "
                "next step is to build that net as a buffer tree from its synchronizer before "
                "placement repair, instead of leaving it to slew repair.")
    if largest and largest["cell"].startswith("RM_"):
        return ("The memory's access time is most of the path, so the next step is to place the "
                "read-data registers against the macro's pin edge and size the gates between them.")
    chain = buffer_chain(entry)
    if check == "setup" and chain:
        driver = entry["stages"][entry["stages"].index(chain[0]) - 1]["pin"].split("/")[0]
        return (f"A chain of {len(chain)} buffers in series carries one net from ``{driver}`` and adds "
                f"{sum(stage['delay'] for stage in chain):.3f} ns, each also driving some of "
                "the net's loads on its way. The next step is to rebuild that net as a balanced "
                "tree of two buffer levels from its driver, or to clone the driver and give the "
                "loads on this path a copy of their own, and then to resize the logic stages "
                "that remain.")
    if data > 0 and buffers > 0.5 * data:
        return ("Most of the delay is repeaters along a long wire, so the next step is to route "
                "the net on the upper layers with fewer, larger repeaters, or to place its ends "
                "closer together.")
    if is_port(entry["start"]) or is_port(entry["end"]):
        return ("The path is set by the port's external delay, so the next step is to place its "
                "register against the pin and take the port buffer out of the path.")
    return ("The path is logic between two registers, so the next step is to resize its largest "
            "stages and, where that is not enough, to restructure the logic in synthesis.")


def describe(check, entry):
    rows = []
    stages = sorted(entry["stages"], key=lambda stage: -stage["delay"])[:STAGE_COUNT]
    for stage in stages:
        cell = f" ({stage['cell']})" if stage["cell"] else ""
        rows.append((f"``{stage['pin']}``{cell}", f"{stage['delay']:.3f}"))
    if not is_port(entry["start"]):
        rows.append(("launch clock at the start point", f"{entry['launch']:.3f}"))
    elif entry["input_delay"] is not None:
        rows.append(("clock at the input's reference register", f"{entry['input_reference']:.3f}"))
        rows.append(("input external delay", f"{entry['input_delay']:.3f}"))
    if entry["capture"] is not None:
        rows.append(("capture clock", f"{entry['capture']:.3f}"))
    if entry["library"]:
        name = "library setup or recovery time" if check == "setup" else "library hold or removal time"
        rows.append((name, f"{entry['library']:.3f}"))
    if entry["external"]:
        rows.append(("output external delay", f"{entry['external']:.3f}"))
    return rows


def wrap(text):
    return textwrap.fill(text, width=78, break_long_words=False, break_on_hyphens=False)


def table(title, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", "",
           "   * - stage or term", "     - ns"]
    for name, value in rows:
        out += [f"   * - {name}", f"     - {value}"]
    return out


def level_sections(folders, release, underline, latencies=None):
    out = []
    for level in LEVELS:
        heading = f"``{level}``" + (f" of release {release}" if release else "")
        out += ["", heading, underline * len(heading)]
        for mode in MODES:
            for check, corner in CHECKS:
                report = os.path.join(folders[level], "timing", mode, corner, f"{check}.rpt")
                entry = worst(read_paths(report))
                title = f"{mode}, {check} at {corner.split('_')[0]}"
                out += ["", title, "~" * len(title), "",
                        wrap(f"From ``{entry['start']}`` to ``{entry['end']}`` "
                             f"(group {entry['group']}), slack {entry['slack']:.3f} ns."), ""]
                name = f"{level} {release}" if release else level
                out += table(f"{name}, {mode}, worst {check} path", describe(check, entry))
                chain = buffer_chain(entry)
                if chain:
                    out += ["", wrap(f"The path passes {len(chain)} buffers in series, "
                                     f"{sum(stage['delay'] for stage in chain):.3f} ns in all:"), ""]
                    out += [f".. list-table:: {name}, {mode}, buffer chain of the worst {check} path",
                            "   :header-rows: 1", "", "   * - buffer output", "     - cell",
                            "     - fanout", "     - ns"]
                    for stage in chain:
                        out += [f"   * - ``{stage['pin']}``", f"     - {stage['cell']}",
                                f"     - {stage['fanout']}", f"     - {stage['delay']:.3f}"]
                elif check == "setup" and mode == "func" and release:
                    out += ["", wrap(f"No {CHAIN_LENGTH} or more buffers in series carry one net "
                                     "on this path.")]
                out += ["", wrap(next_step(mode, check, entry, latencies if level == "baq_top" else None))]
    return out


def main():
    parser = argparse.ArgumentParser(description="worst paths of the sign-off timing reports")
    parser.add_argument("--run", required=True, help="the run, as the file names it")
    parser.add_argument("--part", default="build/signoff/baq_part")
    parser.add_argument("--top", default="build/signoff/baq_top")
    parser.add_argument("--release", help="a later release whose runs follow, as NAME")
    parser.add_argument("--release-part", help="that release's partition run")
    parser.add_argument("--release-top", help="that release's top run")
    parser.add_argument("--name", help="the release of --part and --top, as NAME")
    parser.add_argument("--previous-part", help="an earlier release's partition run, for its clock latency")
    parser.add_argument("--previous-name", default="the earlier release", help="that release, as NAME")
    parser.add_argument("-o", "--output", default="runs/paths.rst")
    args = parser.parse_args()

    out = ["Worst paths of each level and mode", "=" * 34, "",
           wrap(f"This file is generated by ``scripts/path_excerpts.py`` from the sign-off "
                f"timing reports of {args.run}. Setup is taken at the slow corner and hold at "
                "the fast corner, each over every path group. The stages are the three that add "
                "most to the arrival time, each with the wire to its pin. Clock arrivals count "
                "from the clock port, and the capture clock of a setup path includes the "
                "period of the mode.")]
    try:
        latencies = None
        if args.previous_part:
            latencies = (partition_latency(args.part), partition_latency(args.previous_part),
                         f"release {args.previous_name}" if args.previous_name[0].isdigit() else args.previous_name)
        out += level_sections({"baq_part": args.part, "baq_top": args.top}, args.name or "", "-", latencies)
        if args.release:
            heading = f"Release {args.release}"
            out += ["", heading, "-" * len(heading), "",
                    wrap(f"The layouts of release {args.release}, from the sign-off runs "
                         f"``{os.path.basename(args.release_part)}`` and "
                         f"``{os.path.basename(args.release_top)}`` of {args.run}.")]
            out += level_sections({"baq_part": args.release_part, "baq_top": args.release_top},
                                  args.release, "^")
    except ReportError as error:
        print(f"path_excerpts: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as stream:
        stream.write("\n".join(out) + "\n")
    print(f"path_excerpts: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
