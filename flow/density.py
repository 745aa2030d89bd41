import argparse
import json
import sys

from flowlib import Def, component_box, overlap, platform_lefs, read_lef_sizes, read_settings

BIN = 20.0


def regions(plan):
    x0, y0, x1, y1 = plan["core"]
    macros = plan["macros"]
    raw_east = max(m["x"] + m["w"] for m in macros if m["kind"] == "raw")
    coef = [m for m in macros if m["kind"] == "coef"]
    coef_west = min(m["x"] for m in coef)
    coef_east = max(m["x"] + m["w"] for m in coef)
    coef_height = coef[0]["h"]
    energy_east = max(m["x"] + m["w"] for m in macros if m["kind"] == "energy")
    kx0, ky0, kx1, ky1 = plan["keepout"]
    margin = 25.0
    return {
        "raw buffers (west)": (x0, y0, coef_west, y1),
        "lanes (between coefficient rows)": (coef_west, y0 + coef_height, coef_east, y1 - coef_height),
        "pursuit (around keep-out)": (kx0 - margin, ky0 - margin, kx1 + margin, ky1 + margin),
        "energy channel": (coef_east, y0, energy_east, y1),
        "east (quantizer, report, registers)": (energy_east, y0, x1, y1),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("plan")
    args = parser.parse_args()

    settings = read_settings()
    sizes = read_lef_sizes(platform_lefs(settings))
    layout = Def(args.def_file)
    with open(args.plan) as handle:
        plan = json.load(handle)
    units = layout.units
    macros = set(settings["MACROS"].split())

    cells = []
    for name, component in layout.components.items():
        if component["master"] in macros or component["x"] is None:
            continue
        if component["master"].startswith(("FILLER", "DECAP")):
            continue
        cells.append(component_box(component, sizes, units))
    rows = []
    for row in layout.rows:
        height = round(0.27 * units)
        rows.append((row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + height))

    def utilization(box):
        box = tuple(round(value * units) for value in box)
        free = sum(overlap(row, box) for row in rows)
        used = sum(overlap(cell, box) for cell in cells)
        return used, free

    # the map counts each cell in the bin of its centre
    x0, y0, x1, y1 = plan["core"]
    columns = int((x1 - x0) // BIN) + 1
    bin_rows = int((y1 - y0) // BIN) + 1
    used_map = [[0] * columns for _ in range(bin_rows)]
    for cell in cells:
        column = int(((cell[0] + cell[2]) / 2 / units - x0) // BIN)
        row = int(((cell[1] + cell[3]) / 2 / units - y0) // BIN)
        if 0 <= column < columns and 0 <= row < bin_rows:
            used_map[row][column] += (cell[2] - cell[0]) * (cell[3] - cell[1])
    lines = [f"placement density, {BIN:.0f} um bins, percent of row area (.. no rows), north at the top"]
    for row in range(bin_rows - 1, -1, -1):
        text = []
        for column in range(columns):
            box = tuple(round(value * units) for value in
                        (x0 + column * BIN, y0 + row * BIN, x0 + (column + 1) * BIN, y0 + (row + 1) * BIN))
            free = sum(overlap(item, box) for item in rows)
            text.append(" .." if free < units else f"{min(999, 100 * used_map[row][column] / free):3.0f}")
        lines.append(" ".join(text))
    lines.append("")
    lines.append(f"{'region':40s} {'cells um2':>10s} {'rows um2':>10s} {'util':>6s}")
    for name, box in regions(plan).items():
        used, free = utilization(box)
        share = used / free if free else 0.0
        lines.append(f"{name:40s} {used / units ** 2:10.1f} {free / units ** 2:10.1f} {share:6.1%}")
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
