#!/usr/bin/env python3
"""Collect the hand-off views of both levels, with a manifest.

usage: handoff.py OUT RELEASE TOP TOP_BUILD TOP_RUN BLOCK BLOCK_BUILD BLOCK_RUN "BLOCK_SRAMS"
                  --sdc SDC_DIR --flat FLAT_DIR --flat-run NAME

TOP_BUILD and BLOCK_BUILD are the folders of the levels' layouts, TOP_RUN
and BLOCK_RUN the sign-off run folders whose parasitics are handed off.
SDC_DIR holds the release's SDC views, FLAT_DIR the flat timing that the
in-context slack is read from, and NAME names that run in the table.
"""
import argparse
import csv
import glob
import hashlib
import json
import os
import shutil
import subprocess
import sys

from context_slack import ResultError, build_table

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


checksums = {}


def checksum(path):
    if path not in checksums:
        checksums[path] = sha256(path)
    return checksums[path]


def stale_view(view, needed):
    """Why an SDC view does not describe its inputs as they are now, or None.

    Each view lists the files that it was resolved from, with their
    checksums, in VIEW.inputs, and must name every file in needed.
    """
    listed = {}
    try:
        with open(f"{view}.inputs") as handle:
            for line in handle:
                digest, path = line.rstrip("\n").split("  ", 1)
                listed[path] = digest
    except (OSError, ValueError) as error:
        return f"no readable list of inputs beside {view}: {error}"
    for path in needed:
        if path not in listed:
            return f"{view} was not resolved from {path}"
    for path, digest in listed.items():
        if not os.path.isfile(path):
            return f"{view} was resolved from {path}, which is missing"
        if checksum(path) != digest:
            return f"{view} is older than its input {path}"
    return None


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip())
    parser.add_argument("out")
    parser.add_argument("release")
    parser.add_argument("top")
    parser.add_argument("top_build")
    parser.add_argument("top_run")
    parser.add_argument("block")
    parser.add_argument("block_build")
    parser.add_argument("block_run")
    parser.add_argument("block_srams")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--flat-run", required=True)
    args = parser.parse_args()
    out, release, top, top_build, top_run = args.out, args.release, args.top, args.top_build, args.top_run
    block, block_build, block_run = args.block, args.block_build, args.block_run
    block_srams = args.block_srams.split()
    levels = [block, top]
    run_of = {top: top_run, block: block_run}
    sram_libs = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], check=True,
                            capture_output=True, text=True).stdout.strip()

    # each row: hand-off name, source, view, made by, estimate
    build_of = {top: top_build, block: block_build}
    stage_of = {"spares": "spare stage (flow/spares.tcl)", "eco1": "ECO stage (flow/eco.tcl)"}
    rows = [(f"{top}.gds", f"{top_build}/final.gds", "GDS",
             f"GDS merge of {top} with its {block} instances and SRAMs (flow/merge_gds.py)", "no")]
    for level in levels:
        folders = build_of[level].split("/")
        stage = next((stage_of[folder] for folder in folders if folder in stage_of), "fill stage (flow/fill.tcl)")
        rows.append((f"{level}.v", f"{build_of[level]}/final.v", "netlist", stage, "no"))
    rows.append((f"{block}.lef", f"{block_build}/views/{block}.lef", "LEF", "abstract stage (flow/abstract_lef.tcl)", "no"))

    # A view rests on an estimate where an SRAM inside it has no Liberty of
    # that corner in the kit.
    for corner in CORNERS:
        missing = [sram for sram in block_srams
                   if not os.path.isfile(os.path.join(sram_libs, f"{sram}_{SRAM_CORNERS[corner]}.lib"))]
        estimate = f"yes, no {corner} Liberty for {' '.join(missing)}" if missing else "no"
        rows.append((f"{block}_{corner}.lib", f"{block_build}/views/{block}_{corner}.lib", "Liberty",
                     f"timing view at {corner}, from that corner's extraction (flow/timing_model.tcl)", estimate))

    failures = []
    runs = {}
    for level in levels:
        run = run_of[level]
        try:
            with open(f"{run}/report.json") as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            failures.append(f"no readable sign-off report for {level}: {error}")
            continue
        runs[level] = report
        for corner, name in CORNERS.items():
            rows.append((f"{level}_{corner}.spef", f"{run}/parasitics/{name}.spef", "SPEF",
                         f"sign-off run {run} (SIGNOFF {report.get('verdict', '?')}), {name}", "no"))

    # the sign-off runs must describe the layouts and views handed off
    checked = {top: [f"{top_build}/final.def", f"{top_build}/final.gds", f"{block_build}/views/{block}.lef"]
               + [f"{block_build}/views/{block}_{corner}.lib" for corner in CORNERS],
               block: [f"{block_build}/final.def"]}
    for level, paths in checked.items():
        if level not in runs:
            continue
        inputs = runs[level].get("inputs", {})
        for path in paths:
            if path not in inputs:
                failures.append(f"sign-off run of {level} did not read {path}")
            elif not os.path.isfile(path) or inputs[path] != sha256(path):
                failures.append(f"{path} differs from what the sign-off run of {level} read; run make signoff")

    for _, source, _, _, _ in rows:
        if not os.path.isfile(source):
            failures.append(f"missing {source}")

    # SDC views, resolved at each corner from the sign-off run handed off
    for level in levels:
        for mode in MODES:
            for corner, name in CORNERS.items():
                view = f"{args.sdc}/{level}_{mode}_{corner}.sdc"
                if not os.path.isfile(view):
                    failures.append(f"missing {view}; run make sdc-{release}")
                    continue
                needed = [f"constraints/{level}.sdc", f"{run_of[level]}/layout/final.v",
                          f"{run_of[level]}/parasitics/{name}.spef"]
                reason = stale_view(view, needed)
                if reason:
                    failures.append(f"{reason}; run make sdc-{release}")
                    continue
                rows.append((f"{level}_{mode}_{corner}.sdc", view, "SDC",
                             f"constraints of {level} in {mode} at {corner}, resolved in the timing of "
                             f"sign-off run {run_of[level]} (flow/sdc_view.tcl)", "no"))

    # in-context slack of each instance, from flat timing of the runs handed off
    context = None
    try:
        context = build_table(args.flat, args.flat_run)
    except (OSError, ResultError) as error:
        failures.append(f"no in-context slack: {error}")
    else:
        newest = max((os.path.getmtime(f"{run}/parasitics/{name}.spef")
                      for run in run_of.values() for name in CORNERS.values()
                      if os.path.isfile(f"{run}/parasitics/{name}.spef")), default=0)
        for path in glob.glob(f"{args.flat}/*.result"):
            if os.path.getmtime(path) < newest:
                failures.append(f"{path} is older than the parasitics of the sign-off runs; run the flat timing again")
    if failures:
        for failure in failures:
            print(f"handoff: {failure}")
        return 1

    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for name, source, _, _, _ in rows:
        shutil.copyfile(source, os.path.join(out, name))

    title = f"In-context slack of release {release}"
    with open(os.path.join(out, "in_context_slack.rst"), "w") as handle:
        handle.write(f"{title}\n{'=' * len(title)}\n\n{context}")
    rows.append(("in_context_slack.rst", args.flat, "in-context slack",
                 "flat timing (tests/flat/flat_timing.tcl), table by scripts/context_slack.py", "no"))

    with open(os.path.join(out, "manifest.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "release", "view", "made by", "source", "commit", "sha256", "estimate"])
        for name, source, view, made_by, estimate in rows:
            writer.writerow([name, release, view, made_by, source, commit, sha256(os.path.join(out, name)), estimate])

    for name, *_ in rows:
        print(f"{out}/{name}")
    print(f"{out}/manifest.csv: release {release}, {len(rows)} files at {commit}")
    for level in levels:
        verdict = runs[level].get("verdict", "?")
        if verdict != "PASS":
            print(f"{out}: release {release} is not signed off: the sign-off run of {level} ended SIGNOFF {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
