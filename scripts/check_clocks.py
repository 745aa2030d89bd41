#!/usr/bin/env python3
"""Hold the clock trees of the routed layout to the plan's skew and insertion-delay budgets.

Reads the clock reports that flow/clocks.tcl writes, one for each corner, and takes the rising edge's
minimum and maximum insertion delay over all register and macro clock pins of each clock. A report that
lacks a clock, or a line that cannot be read, fails the check.
"""
import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk_core", "clk_ctrl")


def parse(path):
    """Return {clock: (min_latency, max_latency, skew)} for the rise edge."""
    text = Path(path).read_text()
    result = {}
    sections = re.split(r"^corner \S+ clock (\S+)\s*$", text, flags=re.M)
    # sections: [preamble, clock, body, clock, body, ...]
    for clock, body in zip(sections[1::2], sections[2::2]):
        rise = body.split("fall -> fall")[0]
        latency = re.search(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$", rise, flags=re.M)
        skew = re.search(r"^\s*(-?[0-9.]+)\s+skew\s*$", rise, flags=re.M)
        if not latency or not skew:
            raise ValueError(f"{path}: no rise latency or skew line for {clock}")
        result[clock] = (float(latency.group(1)), float(latency.group(2)), float(skew.group(1)))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="CORNER=path of each corner's clock report")
    parser.add_argument("--max-skew", type=float, required=True, help="ps, at every corner")
    parser.add_argument("--max-latency", type=float, required=True, help="ps, at the slow corner")
    parser.add_argument("--slow", default="SS", help="corner whose insertion delay is bounded")
    args = parser.parse_args()

    failures = 0
    print(f"{'corner':6} {'clock':9} {'min ps':>8} {'max ps':>8} {'skew ps':>8}")
    for item in args.reports:
        corner, _, path = item.partition("=")
        if not path or not Path(path).exists():
            print(f"CLOCKS FAIL: no report for corner {corner} ({path})")
            return 1
        try:
            table = parse(path)
        except ValueError as error:
            print(f"CLOCKS FAIL: {error}")
            return 1
        for clock in CLOCKS:
            if clock not in table:
                print(f"CLOCKS FAIL: {path} has no figures for {clock}")
                return 1
            low, high, skew = table[clock]
            notes = []
            if skew > args.max_skew:
                notes.append(f"skew over {args.max_skew:g}")
            if corner == args.slow and high > args.max_latency:
                notes.append(f"insertion over {args.max_latency:g}")
            failures += len(notes)
            print(f"{corner:6} {clock:9} {low:8.1f} {high:8.1f} {skew:8.1f}  {'; '.join(notes) or 'ok'}")
    if failures:
        print(f"CLOCKS FAIL: {failures} budget misses")
        return 1
    print("CLOCKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
