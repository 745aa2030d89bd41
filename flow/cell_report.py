import sys

from flowlib import netlist_masters, platform_lefs, read_lef_sizes, read_settings


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def main():
    settings = read_settings()
    sizes = read_lef_sizes(platform_lefs(settings))
    counts = netlist_masters(sys.argv[1])
    macros = set(settings["MACROS"].split())
    cells = {master: count for master, count in counts.items() if master not in macros}
    total = sum(cells.values())
    buffers = sum(count for master, count in cells.items() if is_buffer(master))
    flops = sum(count for master, count in cells.items() if master.startswith(("DFF", "SDF")))
    slvt = sum(count for master, count in cells.items() if master.endswith("_SL"))
    area = sum(count * sizes[master][0] * sizes[master][1] for master, count in cells.items())
    macro_area = sum(count * sizes[master][0] * sizes[master][1] for master, count in counts.items() if master in macros)
    print(f"cells {total}")
    print(f"cells_without_buffers {total - buffers}")
    print(f"flops {flops}")
    print(f"macros {sum(counts.get(master, 0) for master in macros)}")
    print(f"cell_area_um2 {area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")
    print(f"slvt_share {slvt / total:.3f}")
    limit = float(settings["SLVT_LIMIT"])
    if slvt / total > limit:
        sys.exit(f"SLVT share {slvt / total:.1%} is over {limit:.0%}")


if __name__ == "__main__":
    main()
