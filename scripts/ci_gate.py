#!/usr/bin/env python3
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                keys.add(fields[0])
    return keys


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

    # the flow's figures of a whole layout; --require names others, as for the ECO layout, whose timing and
    # router checks are sign-off's
    required = ["func_setup_wns_clk_core_ps", "func_hold_wns_clk_core_ps", "shift_hold_wns_clk_core_ps",
                "func_setup_wns_clk_ctrl_ps", "drc_violations", "utilization", "slvt_share"]
    if requires:
        required = [key for key in requires[0].split(",") if key]
    missing = [key for key in required if key not in metrics]
    if missing:
        print(f"GATE FAIL: metrics lack {' '.join(missing)}")
        return 1

    failures = []
    for key, value in metrics.items():
        if "_wns_" in key and value != "nan" and float(value) < 0:
            failures.append((f"flow_{key}", f"{key} = {value}"))
    if "drc_violations" in required and not metrics["drc_violations"].isdigit():
        failures.append(("flow_drc_violations", f"router violations unread ({metrics['drc_violations']})"))
    elif "drc_violations" in required and int(metrics["drc_violations"]) != 0:
        failures.append(("flow_drc_violations", f"router violations = {metrics['drc_violations']}"))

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
