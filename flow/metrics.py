import os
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


# entries of a violation report, as the congestion report and the router's checker write them
def count_violations(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("violation type"))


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
    for mode in ("func", "shift"):
        for key, value in read_pairs(os.path.join(build, "reports", f"timing_{mode}.txt")).items():
            print(f"{mode}_{key}", value)
    overflow = count_violations(os.path.join(build, "reports", "6_congestion.rpt"))
    print(f"route_congested_edges {'unknown' if overflow is None else overflow}")
    drc = count_violations(os.path.join(build, "reports", "6_route.drc"))
    print(f"drc_violations {'unknown' if drc is None else drc}")
    for stage in ("1_synth", "2_floorplan", "3_pdn", "4_place", "5_cts", "6_route", "7_gds", "8_report_func",
                  "8_report_shift"):
        seconds = read_pairs(os.path.join(build, "logs", f"{stage}.time")).get("seconds")
        if seconds:
            print(f"runtime_{stage}_s {seconds}")


if __name__ == "__main__":
    main()
