#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

# The sign-off command reads a design file from the project's root and runs at most twelve runs in a bench,
# so the ECO's design file names the patched copy and moves the named base runs to an extra bench.
parser = argparse.ArgumentParser()
parser.add_argument("source", help="design file of the patched copy")
parser.add_argument("--out", required=True)
parser.add_argument("--extra", required=True, help="file for the runs of the extra bench")
parser.add_argument("--move", nargs="+", default=[], help="plusargs of base runs for the extra bench")
args = parser.parse_args()

copy = str(Path(args.source).parent)
design = json.loads(Path(args.source).read_text())
design["files"] = [f"{copy}/{name}" for name in design["files"]]
bench = design["bench"]
bench["files"] = [f"{copy}/{name}" for name in bench["files"]]
bench["inc"] = [copy]
missing = [run for run in args.move if run not in bench["plusargs"]]
if missing:
    raise SystemExit(f"eco_design: no run {missing[0]} in {args.source}")
bench["plusargs"] = [run for run in bench["plusargs"] if run not in args.move]
if len(bench["plusargs"]) > 12:
    raise SystemExit(f"eco_design: {len(bench['plusargs'])} runs left in the bench, more than twelve")
Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
Path(args.extra).write_text(json.dumps(args.move, indent=2) + "\n")
print(f"{len(bench['plusargs'])} runs in the bench, {len(args.move)} in the extra bench")
