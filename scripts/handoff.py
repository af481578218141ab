#!/usr/bin/env python3
"""Collect the hand-off views of both levels, with a manifest.

usage: handoff.py OUT RELEASE TOP TOP_BUILD TOP_RUN BLOCK BLOCK_BUILD BLOCK_RUN "BLOCK_SRAMS"

TOP_BUILD and BLOCK_BUILD are the folders of the levels' layouts, TOP_RUN
and BLOCK_RUN the sign-off run folders whose parasitics are handed off.
"""
import csv
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MODES = ["func", "shift"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 10:
        raise SystemExit(__doc__.strip())
    out, release, top, top_build, top_run, block, block_build, block_run, block_srams = sys.argv[1:]
    block_srams = block_srams.split()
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
    for level in levels:
        if not os.path.isfile(f"constraints/{level}.sdc"):
            failures.append(f"missing constraints/{level}.sdc")
    if failures:
        for failure in failures:
            print(f"handoff: {failure}")
        return 1

    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for name, source, _, _, _ in rows:
        shutil.copyfile(source, os.path.join(out, name))

    # constraints of each mode, read from the project's root
    for level in levels:
        for mode in MODES:
            name = f"{level}_{mode}.sdc"
            with open(os.path.join(out, name), "w") as handle:
                handle.write(f"set SIGNOFF_MODE {mode}\nsource constraints/{level}.sdc\n")
            rows.append((name, f"constraints/{level}.sdc", "SDC", f"constraints of {level} in mode {mode}", "no"))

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
