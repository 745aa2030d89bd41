import os
import re
import sys

from flowlib import Def, numbers, platform_lefs, read_lef_sizes, read_settings


def read_pairs(path):
    values = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2:
                    values[words[0]] = words[1]
    return values


# entries of the congestion report
def count_violations(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


def unread(path, number, line):
    print(f"metrics: {path} line {number} not understood: {line.rstrip()}", file=sys.stderr)


# The router's report has an entry for each violation, a "violation type" line with its sources and box
# indented below it. A line of any other form leaves the count unread rather than skipping it.
def count_router_violations(path):
    if not os.path.exists(path):
        return "missing"
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if re.match(r"\s*violation type:\s*\S", line):
                count += 1
            elif not (count and re.match(r"\s+(srcs:|comment:|bbox\s*=)", line)):
                unread(path, number, line)
                return "unparsed"
    return str(count)


# The last routing of the stage wrote the report that holds the layout's violations. Its log tells whether
# a stage routed a second time: the base after hold repair on the extracted wires, the ECO stage after
# sizing the fan-in of late new registers.
def last_router_report(build):
    logs = [stage for stage in ("6_route", "9_eco") if os.path.exists(os.path.join(build, "logs", f"{stage}.log"))]
    if len(logs) != 1:
        print(f"metrics: {build}/logs holds {len(logs)} routing logs, not one", file=sys.stderr)
        return None
    stage = logs[0]
    with open(os.path.join(build, "logs", f"{stage}.log")) as handle:
        lines = handle.read().splitlines()
    if stage == "6_route":
        checked = [line for line in lines if line.startswith("hold on extracted wires: ")]
        repaired = any(line.startswith("hold on extracted wires after the hold buffers") for line in lines)
        if os.environ.get("EXTRACTED_HOLD_MARGIN", "").strip() and not checked:
            print("metrics: the routing log has no hold check on the extracted wires", file=sys.stderr)
            return None
        # A repair that started and did not finish leaves the first report stale. The log rounds the slack to
        # 0.1 ps, so a slack within 0.05 ps of the margin is taken either way.
        if checked:
            match = re.match(r"hold on extracted wires: (-?[\d.]+) ps against a margin of ([\d.]+) ps", checked[-1])
            if not match or (not repaired and float(match[1]) < float(match[2]) - 0.05):
                print(f"metrics: no finished hold repair after: {checked[-1]}", file=sys.stderr)
                return None
        return "6_route_hold.drc" if repaired else "6_route.drc"
    sized = [line.split()[-1] for line in lines if line.startswith("nets of late new registers' fan-in ")]
    if not sized or not sized[-1].isdigit():
        print("metrics: the ECO log does not say whether late registers were routed again", file=sys.stderr)
        return None
    return "9_eco_late.drc" if int(sized[-1]) else "9_eco.drc"


# Pins over the slew, capacitance or fanout limits in a mode, which the report stage lists in its log
# (report_check_types -violators), each on a line that ends in "(VIOLATED)". The stage writes timing_MODE.txt
# after that list, so the count stands only where that report was read.
def count_electrical(build, mode):
    path = os.path.join(build, "logs", f"8_report_{mode}.log")
    if not os.path.exists(path):
        return "missing"
    with open(path) as handle:
        return str(sum(1 for line in handle if line.rstrip().endswith("(VIOLATED)")))


# worst and total slack and failing endpoints of each path group, as the flow's timing reports write them
def read_timing(path):
    if not os.path.exists(path):
        return {}, "missing"
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2 or not re.fullmatch(r"(setup|hold)_(wns|tns|failing)_\w+", words[0]) \
                    or not re.fullmatch(r"-?\d+(\.\d*)?|nan", words[1]):
                unread(path, number, line)
                return values, "unparsed"
            values[words[0]] = words[1]
    return values, "read"


def main():
    build = sys.argv[1]
    settings = read_settings()
    sizes = read_lef_sizes(platform_lefs(settings))
    layout = Def(os.path.join(build, "6_route.def"))
    macros = set(settings["MACROS"].split())
    cells = area = taps = slvt = 0
    macro_area = 0.0
    for item in layout.components.values():
        master = item["master"]
        width, height = sizes[master]
        if master in macros:
            macro_area += width * height
        elif master.startswith(("FILLER", "DECAP")):
            continue
        elif master.startswith("TAPCELL"):
            taps += 1
            area += width * height
        else:
            cells += 1
            area += width * height
            slvt += master.endswith("_SL")
    x0, y0, x1, y1 = (value / layout.units for value in layout.die)
    margin = float(settings["FP_DIE_MARGIN"])
    keep_w, keep_h = numbers(settings["KEEPOUT_SIZE"])
    free = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin) - keep_w * keep_h

    print(f"cells {cells}")
    print(f"taps {taps}")
    print(f"slvt_share {slvt / cells:.3f}")
    print(f"cell_area_um2 {area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")
    print(f"utilization {(area + macro_area) / free:.3f}")

    # timing of each mode on the extracted routes
    for mode in ("func", "shift"):
        values, state = read_timing(os.path.join(build, "reports", f"timing_{mode}.txt"))
        print(f"{mode}_timing_report {state}")
        for key, value in values.items():
            print(f"{mode}_{key}", value)
        print(f"{mode}_electrical_violations {count_electrical(build, mode) if state == 'read' else 'unknown'}")

    overflow = count_violations(os.path.join(build, "reports", "6_congestion.rpt"))
    print(f"route_congested_edges {'unknown' if overflow is None else overflow}")
    report = last_router_report(build)
    print(f"drc_report {report or 'unknown'}")
    print(f"drc_violations {count_router_violations(os.path.join(build, 'reports', report)) if report else 'unknown'}")
    for stage in ("1_synth", "2_floorplan", "3_pdn", "4_place", "5_cts", "6_route", "9_eco", "7_gds", "8_report_func",
                  "8_report_shift"):
        seconds = read_pairs(os.path.join(build, "logs", f"{stage}.time")).get("seconds")
        if seconds:
            print(f"runtime_{stage}_s {seconds}")


if __name__ == "__main__":
    main()
