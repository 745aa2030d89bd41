#!/usr/bin/env python3
"""Write a grade's design file: a copy of design.json whose core clock has the period of the grade's constraints.

The bench takes the first clock's period_ns as +period_ns, so the grade's bench, sign-off bench and traces run
at the grade's period, which this script reads from the one constraint file that sets it."""
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file to copy")
    parser.add_argument("--period-sdc", required=True, help="constraint file with 'set core_period PS'")
    parser.add_argument("--flow-sdc", help="the grade's functional constraints, named as the flow's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    found = re.findall(r"^\s*set core_period ([0-9.]+)\s*$", Path(args.period_sdc).read_text(), re.M)
    if len(found) != 1:
        sys.exit(f"grade_design: expected one 'set core_period' in {args.period_sdc}, found {len(found)}")
    period_ns = round(float(found[0]) / 1000, 6)
    design = json.loads(Path(args.design).read_text())
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit("grade_design: clk_core must be the design file's first clock, whose period the bench takes")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    if args.flow_sdc:
        design["flow"]["sdc"] = [args.flow_sdc]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"{args.out}: clk_core at {period_ns} ns from {args.period_sdc}")


if __name__ == "__main__":
    main()
