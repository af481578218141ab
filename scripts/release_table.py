#!/usr/bin/env python3
"""Prints a before-and-after table of two releases from their sign-off reports.

usage: release_table.py RUN LEVEL BEFORE_LABEL BEFORE_REPORT AFTER_LABEL AFTER_REPORT

The rows are reStructuredText for a run record; RUN names the runs in the
table's title.
"""
import json
import sys

ROWS = [
    ("placed cells", "placed_cells", "{:,.0f}"),
    ("logic cells", "logic_cells", "{:,.0f}"),
    ("cell area (um2)", "cell_area_um2", "{:,.0f}"),
    ("wire length (um)", "wire_length_um", "{:,.0f}"),
    ("power in the workload (mW)", "power_mw", "{:.3f}"),
    ("  clock network", "clock_power_mw", "{:.3f}"),
    ("  sequential", "sequential_power_mw", "{:.3f}"),
    ("  combinational", "combinational_power_mw", "{:.3f}"),
    ("  macros and partitions", "macro_power_mw", "{:.3f}"),
    ("leakage (mW)", "leakage_power_mw", "{:.4f}"),
    ("clk insertion, mean at slow (ns)", "clock_arrival_clk_func_slow_1p08V_125C_ns", "{:.3f}"),
    ("clock skew (ns)", "clock_skew_ns", "{:.3f}"),
    ("clock slew at typical (ps)", "clock_slew_ps", "{:.0f}"),
    ("setup, func, slow (ns)", "setup_slack_func_slow_1p08V_125C_ns", "{:+.3f}"),
    ("hold, func, fast (ns)", "hold_slack_func_fast_1p32V_m40C_ns", "{:+.3f}"),
    ("setup, shift, slow (ns)", "setup_slack_shift_slow_1p08V_125C_ns", "{:+.3f}"),
    ("hold, shift, fast (ns)", "hold_slack_shift_fast_1p32V_m40C_ns", "{:+.3f}"),
    ("static drop (%)", "ir_drop_pct", "{:.3f}"),
]


def figures(path):
    with open(path) as handle:
        return json.load(handle)["figures"]


def main():
    if len(sys.argv) != 7:
        raise SystemExit(__doc__.strip())
    run, level, before_label, before_path, after_label, after_path = sys.argv[1:]
    before, after = figures(before_path), figures(after_path)
    out = [f".. list-table:: ``{level}``, {before_label} against {after_label} ({run})",
           "   :header-rows: 1", "", "   * - figure", f"     - {before_label}", f"     - {after_label}"]
    for label, key, form in ROWS:
        if key not in before or key not in after:
            raise SystemExit(f"release_table: {key} missing from a report")
        out += [f"   * - {label.strip()}", f"     - {form.format(before[key])}", f"     - {form.format(after[key])}"]
    print("\n".join(out))


if __name__ == "__main__":
    main()
