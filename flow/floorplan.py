import argparse
import json
import math
import sys

from flowlib import (MACRO_PATTERNS, netlist_masters, numbers, platform_lefs, read_lef_sizes,
                     read_settings, snap_down, snap_up)


PIN_PLAN = [
    ("est_tvalid est_tready est_tdata* est_tlast", "left", None, None),
    ("rpt_tvalid rpt_tready rpt_tdata* rpt_tlast", "right", None, None),
    ("reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*", "top", 0.62, 0.97),
    ("scan_en scan_mode scan_in* scan_out*", "top", 0.05, 0.58),
    ("clk_ctrl rst_core_n rst_ctrl_n", "bottom", 0.40, 0.60),
]


def derive(settings, counts, sizes):
    grid_x = float(settings["FP_GRID_X"])
    grid_y = float(settings["FP_GRID_Y"])
    macros = settings["MACROS"].split()

    cell_area = 0.0
    macro_area = 0.0
    flops = {}
    for master, count in counts.items():
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master}")
        width, height = sizes[master]
        if master in macros:
            macro_area += count * width * height
        else:
            cell_area += count * width * height
        if master.startswith("DFFHQN"):
            flops[master] = count

    # scan swap: each DFFHQNxN becomes SDFHxN of the same drive
    scan_growth = 0.0
    for master, count in flops.items():
        twin = master.replace("DFFHQN", "SDFH")
        scan_growth += count * (sizes[twin][0] - sizes[master][0]) * sizes[master][1]

    utilization = float(settings["FP_UTILIZATION"])
    aspect = float(settings["FP_ASPECT"])
    keepout_w, keepout_h = numbers(settings["KEEPOUT_SIZE"])
    keepout_area = keepout_w * keepout_h
    core_area = (cell_area + scan_growth + macro_area) / utilization + keepout_area
    height = math.sqrt(core_area / aspect)
    width = aspect * height

    raw_w, raw_h = sizes["fakeram_256x128"]
    coef_w, coef_h = sizes["fakeram_256x64"]
    energy_w, energy_h = sizes["fakeram7_64x256"]
    notes = []

    # two raw buffers stacked in each column must fit between the north and south edges
    least_height = 2 * snap_up(raw_h, grid_y) + float(settings["RAW_STACK_GAP"])
    if height < least_height:
        notes.append(f"core height raised from {height:.2f} to {least_height:.2f} um for the stacked raw buffers")
        height = least_height
        width = aspect * height
    # the grid step nearest the target, never below the least height
    candidates = [snap_down(height, grid_y), snap_up(height, grid_y)]
    candidates = [value for value in candidates if value >= least_height - 1e-6] or [snap_up(least_height, grid_y)]
    height = min(candidates, key=lambda value: abs(
        (cell_area + scan_growth + macro_area) / (value * snap_up(aspect * value, grid_x) - keepout_area) - utilization))
    width = snap_up(aspect * height, grid_x)
    # a grade that keeps another grade's outline gives its core size, which then stands for the derived one
    fixed = numbers(settings.get("FP_CORE_SIZE", ""))
    if fixed:
        notes.append(f"core fixed at {fixed[0]} x {fixed[1]} um by FP_CORE_SIZE, in place of {width:.2f} x {height:.2f} um")
        width, height = fixed
        if height < least_height:
            sys.exit(f"floorplan: FP_CORE_SIZE height {height} is below the stacked raw buffers' {least_height:.2f} um")

    placements = []

    def place(kind, point, antenna, x, y, orient):
        master = MACRO_PATTERNS[kind][0]
        size = sizes[master]
        placements.append({"kind": kind, "master": master, "point": point, "antenna": antenna,
                           "x": round(x, 4), "y": round(y, 4), "w": size[0], "h": size[1],
                           "orient": orient})

    # raw buffers: two columns at the west edge, pins east
    column_x = [snap_up(float(settings["RAW_WEST_MARGIN"]), grid_x)]
    column_x.append(snap_up(column_x[0] + raw_w + float(settings["RAW_CHANNEL"]), grid_x))
    north_y = snap_down(height - raw_h, grid_y)
    for point, (column, north) in enumerate([(0, True), (1, True), (0, False), (1, False)]):
        place("raw", point, None, column_x[column], north_y if north else 0.0, "MY")
    raw_east = column_x[1] + raw_w

    # coefficient banks: a row of eight along each edge, pairs facing a shared pin channel
    band_start, band_end = numbers(settings["COEF_BAND"])
    coef_x0 = snap_up(max(band_start * width, raw_east + float(settings["RAW_CHANNEL"])), grid_x)
    coef_x1 = band_end * width
    channel = snap_down((coef_x1 - coef_x0 - 8 * coef_w) / 4, grid_x)
    if channel < 2.0:
        notes.append(f"coefficient pin channels only {channel:.2f} um wide")
    pair_pitch = snap_up(2 * coef_w + channel, grid_x)
    for row, points in (("north", (0, 1)), ("south", (2, 3))):
        y = snap_down(height - coef_h, grid_y) if row == "north" else 0.0
        for slot in range(8):
            point = points[slot // 4]
            antenna = slot % 4
            pair, side = divmod(slot, 2)
            x = coef_x0 + pair * pair_pitch
            if side:
                x = snap_up(x + coef_w + channel, grid_x)
            orient = "R0" if side else "MY"
            place("coef", point, antenna, x, y, orient)
    coef_east = coef_x0 + 3 * pair_pitch + 2 * coef_w + channel

    # energy stores: a pair at each edge beyond the coefficient rows, pins facing a shared channel
    energy_x0 = snap_up(max(float(settings["ENERGY_BAND"].split()[0]) * width,
                            coef_east + float(settings["ENERGY_GAP"])), grid_x)
    energy_x1 = snap_up(energy_x0 + energy_w + float(settings["ENERGY_CHANNEL"]), grid_x)
    for point, (north, right) in enumerate([(True, False), (True, True), (False, False), (False, True)]):
        y = snap_down(height - energy_h, grid_y) if north else 0.0
        if right:
            place("energy", point, None, energy_x1, y, "R0")
        else:
            place("energy", point, None, energy_x0, y, "MY")
    energy_east = energy_x1 + energy_w
    energy_band = numbers(settings["ENERGY_BAND"])
    if energy_x0 > energy_band[0] * width + 1e-3 or energy_east > energy_band[1] * width:
        notes.append(f"energy stores span {energy_x0 / width:.1%} to {energy_east / width:.1%} of the width")

    centre_x, centre_y = numbers(settings["KEEPOUT_CENTER"])
    keepout_x = snap_down(centre_x * width - keepout_w / 2, grid_x)
    keepout_y = snap_down(centre_y * height - keepout_h / 2, float(settings["FP_GRID_Y"]) / 8)
    keepout = [keepout_x, keepout_y, keepout_x + keepout_w, keepout_y + keepout_h]

    for item in placements:
        box = (item["x"], item["y"], item["x"] + item["w"], item["y"] + item["h"])
        if box[2] > width + 1e-6 or box[3] > height + 1e-6:
            sys.exit(f"floorplan: {item['kind']} {item['point']} leaves the core")
        if box[0] < keepout[2] and box[2] > keepout[0] and box[1] < keepout[3] and box[3] > keepout[1]:
            sys.exit(f"floorplan: {item['kind']} {item['point']} overlaps the keep-out")

    margin = float(settings["FP_DIE_MARGIN"])
    die_width = width + 2 * margin
    pins = []
    for names, edge, start, end in PIN_PLAN:
        pins.append({"names": names, "edge": edge,
                     "span": [round(start * die_width, 3), round(end * die_width, 3)] if start is not None else None})
    clock_x = snap_down(die_width / 2, grid_x) + 0.024
    free_area = width * height - keepout_area
    return {
        "cell_area_um2": round(cell_area, 3),
        "scan_growth_um2": round(scan_growth, 3),
        "flops": sum(flops.values()),
        "macro_area_um2": round(macro_area, 3),
        "target_utilization": utilization,
        "core": [margin, margin, round(margin + width, 4), round(margin + height, 4)],
        "die": [0.0, 0.0, round(2 * margin + width, 4), round(2 * margin + height, 4)],
        "core_width_um": round(width, 4),
        "core_height_um": round(height, 4),
        "utilization": round((cell_area + scan_growth + macro_area) / free_area, 4),
        "keepout": [round(margin + value, 4) for value in keepout],
        "coef_channel_um": round(channel, 4),
        "pins": pins,
        "clock_pin": ["clk_core", round(clock_x, 4), 0.0],
        "macros": [dict(item, x=round(margin + item["x"], 4), y=round(margin + item["y"], 4)) for item in placements],
        "notes": notes,
    }


def write_tcl(plan, path):
    with open(path, "w") as handle:
        handle.write(f"set die_area {{{' '.join(map(str, plan['die']))}}}\n")
        handle.write(f"set core_area {{{' '.join(map(str, plan['core']))}}}\n")
        handle.write(f"set keepout {{{' '.join(map(str, plan['keepout']))}}}\n")
        handle.write("set pin_regions {\n")
        for pin in plan["pins"]:
            span = "*" if pin["span"] is None else f"{pin['span'][0]}-{pin['span'][1]}"
            handle.write(f"    {{{{{pin['names']}}} {pin['edge']}:{span}}}\n")
        handle.write("}\n")
        handle.write(f"set clock_pin {{{' '.join(map(str, plan['clock_pin']))}}}\n")
        handle.write("set macro_patterns {\n")
        for kind, (master, pattern) in MACRO_PATTERNS.items():
            handle.write(f"    {kind} {{{master} {{{pattern}}}}}\n")
        handle.write("}\n")
        handle.write("set macro_places {\n")
        for item in plan["macros"]:
            antenna = "-" if item["antenna"] is None else item["antenna"]
            handle.write(f"    {{{item['kind']} {item['point']} {antenna} {item['x']} {item['y']} {item['orient']}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("json_out")
    parser.add_argument("tcl_out")
    args = parser.parse_args()

    settings = read_settings()
    sizes = read_lef_sizes(platform_lefs(settings))
    plan = derive(settings, netlist_masters(args.netlist), sizes)
    with open(args.json_out, "w") as handle:
        json.dump(plan, handle, indent=1)
    write_tcl(plan, args.tcl_out)
    print(f"core {plan['core_width_um']} x {plan['core_height_um']} um, utilization {plan['utilization']:.1%}, "
          f"cells {plan['cell_area_um2']} um2 + scan {plan['scan_growth_um2']} um2, macros {plan['macro_area_um2']} um2")
    for note in plan["notes"]:
        print("note:", note)


if __name__ == "__main__":
    main()
