#!/usr/bin/env python3
"""Main figures of two sign-off runs of one level side by side, as an RST list table.

Used for the run record Release 1.0:
    python3 runs/release_table.py LEVEL OLD/report.json NEW/report.json
A figure missing from either report stops it with exit status 1.
"""
import json
import sys

FIGURES = [  # (report figure, label, scale, format)
    ("setup_slack_func_SS_ns", "setup slack, func SS (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_SS_ns", "hold slack, func SS (ps)", 1000, "{:+.1f}"),
    ("hold_slack_func_FF_ns", "hold slack, func FF (ps)", 1000, "{:+.1f}"),
    ("setup_slack_shift_SS_ns", "setup slack, shift SS (ps)", 1000, "{:+.1f}"),
    ("clock_skew_ns", "clock skew (ps)", 1000, "{:.1f}"),
    ("port_skew_ns", "port skew (ps)", 1000, "{:.1f}"),
    ("power_mw", "power (mW)", 1, "{:.1f}"),
    ("ir_drop_pct", "static drop, VDD (% of VDD)", 1, "{:.2f}"),
    ("synth_cells", "synthesized cells", 1, "{:,.0f}"),
    ("placed_cells", "placed cells", 1, "{:,.0f}"),
    ("cell_area_um2", "cell area (um2)", 1, "{:,.1f}"),
    ("wire_length_um", "wire length (um)", 1, "{:,.0f}"),
    ("mutants_percent", "mutants caught (%)", 1, "{:.1f}"),
    ("drc_violations", "DRC violations", 1, "{:.0f}"),
]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: release_table.py LEVEL OLD_REPORT NEW_REPORT")
    level, old_path, new_path = sys.argv[1:]
    old = json.load(open(old_path))["figures"]
    new = json.load(open(new_path))["figures"]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print(f"   * - ``{level}``")
    print("     - 993ea19 run")
    print("     - release run")
    for key, label, scale, fmt in FIGURES:
        if key not in old or key not in new:
            sys.exit(f"release_table: {key} missing from a report")
        print(f"   * - {label}")
        print(f"     - {fmt.format(old[key] * scale)}")
        print(f"     - {fmt.format(new[key] * scale)}")


if __name__ == "__main__":
    main()
