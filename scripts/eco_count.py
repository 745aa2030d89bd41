#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    found = {}
    inside = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                found[match.group(1)] = (match.group(2), match.group(3), match.group(4), match.group(5))
    if not found:
        sys.exit(f"eco_count: no placed components in {path}")
    return found


parser = argparse.ArgumentParser()
parser.add_argument("base", help="routed DEF of the base revision")
parser.add_argument("eco", help="routed DEF of the ECO revision")
parser.add_argument("--limit", type=int, default=400)
args = parser.parse_args()

base = components(args.base)
eco = components(args.eco)
logic = lambda cells: {name: value for name, value in cells.items() if not PHYSICAL.match(value[0])}
base_logic, eco_logic = logic(base), logic(eco)
added = [name for name in eco_logic if name not in base_logic]
removed = [name for name in base_logic if name not in eco_logic]
resized = [name for name in eco_logic if name in base_logic and eco_logic[name][0] != base_logic[name][0]]
moved = [name for name in eco_logic if name in base_logic and eco_logic[name][1:] != base_logic[name][1:]]
total = len(added) + len(resized) + len(moved)
print(f"cells_added {len(added)}")
print(f"cells_removed {len(removed)}")
print(f"cells_resized {len(resized)}")
print(f"cells_moved {len(moved)}")
print(f"eco_cells {total} (limit {args.limit})")
print(f"fill_cells_base {len(base) - len(base_logic)} fill_cells_eco {len(eco) - len(eco_logic)}")
if total > args.limit or removed:
    print("ECO COUNT FAIL")
    sys.exit(1)
print("ECO COUNT PASS")
