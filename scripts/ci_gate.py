#!/usr/bin/env python3
import math
import sys
from pathlib import Path

# figures of every routed layout, base or ECO: the router's violations in the last report of the stage,
# worst slack of each clock in both modes, and pins over the slew, capacitance or fanout limits in each mode
ROUTED = ["drc_violations"] + [f"{mode}_{check}_wns_{clock}_ps" for mode in ("func", "shift")
                               for check in ("setup", "hold") for clock in ("clk_core", "clk_ctrl")]
ELECTRICAL = [f"{mode}_electrical_violations" for mode in ("func", "shift")]


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


def number(value):
    try:
        return float(value)
    except ValueError:
        return None


def main():
    args = [arg for arg in sys.argv[1:] if not arg.startswith(("--slvt-limit=", "--require="))]
    limits = [arg.split("=", 1)[1] for arg in sys.argv[1:] if arg.startswith("--slvt-limit=")]
    requires = [arg.split("=", 1)[1] for arg in sys.argv[1:] if arg.startswith("--require=")]
    if not args or not limits:
        print("GATE FAIL: usage: ci_gate.py METRICS [PENDING] --slvt-limit=SHARE [--require=KEY,KEY]")
        return 1
    slvt_limit = float(limits[0])
    metrics_file = Path(args[0])
    pending = pending_keys(Path(args[1]) if len(args) > 1 else Path("signoff/pending"))
    if not metrics_file.exists():
        print(f"GATE FAIL: no metrics file {metrics_file}")
        return 1
    metrics = {}
    for line in metrics_file.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            print(f"GATE FAIL: unparsed metrics line: {line}")
            return 1
        metrics[fields[0]] = fields[1]

    # A figure from a missing or unreadable report fails whatever the list of open items says, and so does a
    # clock of a routed layout without timed paths (nan).
    unread = [key for key, value in metrics.items() if key.endswith("_timing_report") and value != "read"]
    unread += [key for key, value in metrics.items() if "_wns_" in key and number(value) is None]
    unread += [key for key in ROUTED[1:] if key in metrics and math.isnan(number(metrics[key]) or 0)]
    unread += [key for key in ELECTRICAL if key in metrics and not metrics[key].isdigit()]
    if "drc_violations" in metrics and not metrics["drc_violations"].isdigit():
        unread.append("drc_violations")
    if unread:
        for key in unread:
            print(f"unread {key} {metrics[key]}")
        print(f"GATE FAIL: {len(unread)} figures unread")
        return 1

    # the figures of the whole layout, or those that --require names, as for the ECO layout's cell count;
    # the routed figures are required either way
    required = ["func_setup_wns_clk_core_ps", "func_hold_wns_clk_core_ps", "shift_hold_wns_clk_core_ps",
                "func_setup_wns_clk_ctrl_ps", "drc_violations", "utilization", "slvt_share"]
    if requires:
        required = [key for key in requires[0].split(",") if key]
    required += [key for key in ROUTED + ELECTRICAL if key not in required]
    missing = [key for key in required if key not in metrics]
    if missing:
        print(f"GATE FAIL: metrics lack {' '.join(missing)}")
        return 1

    failures = []
    for key, value in metrics.items():
        if "_wns_" in key and value != "nan" and float(value) < 0:
            failures.append((f"flow_{key}", f"{key} = {value}"))
    for key in ELECTRICAL:
        if int(metrics[key]) != 0:
            failures.append((f"flow_{key}", f"{metrics[key]} pins over the slew, capacitance or fanout limits "
                             f"({key.split('_')[0]} mode)"))
    if int(metrics["drc_violations"]) != 0:
        failures.append(("flow_drc_violations",
                         f"router violations = {metrics['drc_violations']} in {metrics.get('drc_report', '?')}"))

    if "slvt_share" not in required:
        print("GATE FAIL: the SLVT share is not among the required figures")
        return 1
    print(f"slvt_share {metrics['slvt_share']} of {metrics.get('cells', '?')} cells, limit {slvt_limit}")
    if float(metrics["slvt_share"]) > slvt_limit:
        failures.append(("flow_slvt_share", f"SLVT share {metrics['slvt_share']} over {slvt_limit}"))

    open_items = [(key, text) for key, text in failures if key not in pending]
    for key, text in failures:
        print(f"{'listed' if key in pending else 'FAIL  '} {key}: {text}")
    if open_items:
        print(f"GATE FAIL: {len(open_items)} unlisted misses")
        return 1
    print(f"GATE PASS: {len(metrics)} figures read, {len(failures)} listed misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
