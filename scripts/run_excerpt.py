#!/usr/bin/env python3
"""Write a short excerpt of a sign-off report (report.json) for a run record in runs/.

It lists the verdict, each check's status with its time, the text of every item that did not pass,
and the key figures. The output says which report it was made from.
"""
import json
import sys
from pathlib import Path

FIGURES = [
    "synth_cells", "placed_cells", "registers", "cell_area_um2", "macro_area_um2", "utilisation_pct",
    "die_width_um", "die_height_um", "die_area_um2", "setup_slack_ns", "hold_slack_ns",
    "setup_slack_func_SS_ns", "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns", "power_mw",
    "leakage_power_mw", "clock_power_mw", "macro_power_mw", "ir_drop_pct", "drc_violations",
    "router_violations", "bench_report_cycles", "lines_percent", "branches_percent", "mutants_percent",
    "control_mutants_percent", "crossings", "wire_length_um",
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: run_excerpt.py REPORT_JSON LABEL")
    path = Path(sys.argv[1])
    report = json.loads(path.read_text())
    out = [f"# excerpt of {sys.argv[2]}, written by scripts/run_excerpt.py from report.json",
           f"signoff {report['version']}: {report['name']} verdict {report['verdict']}"]
    if report.get("not_run"):
        out.append(f"not run: {', '.join(report['not_run'])}")
    for name, check in report["checks"].items():
        out.append(f"{check['status'].upper():6} {name:12} {check['seconds']:8.0f} s")
        for item in check["items"]:
            if item["status"] not in ("pass",):
                out.append(f"        {item['status']} {item['name']}: {item['text'][:300]}")
        if check["status"] == "n/a":
            for note in check.get("notes", []):
                out.append(f"        note: {note[:200]}")
    out.append("figures")
    for key in FIGURES:
        if key in report["figures"]:
            value = report["figures"][key]
            out.append(f"  {key} {value:.6g}" if isinstance(value, float) else f"  {key} {value}")
        else:
            out.append(f"  {key} (not in the report)")
    print("\n".join(out))


if __name__ == "__main__":
    main()
