#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from pathlib import Path

CLOCKS = ("clk_core", "clk_ctrl")


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    top = Group("file", "")
    stack = [top]
    statement = ""
    for line in Path(path).read_text().splitlines():
        line = re.sub(r"/\*.*?\*/", "", line).strip()
        if not line:
            continue
        statement += line
        if statement.endswith("\\"):
            statement = statement[:-1]
            continue
        if statement == "}":
            stack.pop()
        elif statement.endswith("{"):
            match = re.match(r"(\w+)\s*\((.*)\)\s*\{$", statement)
            if not match:
                raise ValueError(f"{path}: cannot read group '{statement}'")
            group = Group(match.group(1), match.group(2).strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        else:
            match = re.match(r"(\w+)\s*:\s*(.*?);?$", statement) or re.match(r"(\w+)\s*\((.*)\);?$", statement)
            if match:
                stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
        statement = ""
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    return top


def floats(text):
    return [float(word) for word in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


class Model:
    def __init__(self, path):
        library = read_liberty(path).find("library")
        if not library:
            raise ValueError(f"{path}: no library group")
        self.library = library[0]
        self.templates = {group.name: group for group in self.library.find("lu_table_template")}
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, one expected")
        self.pins = {}
        for group in cells[0].children:
            for pin in [group] if group.kind == "pin" else group.find("pin"):
                self.pins[pin.name] = pin

    def table(self, group):
        """Return (axes {variable: index}, values as rows) of a delay table."""
        template = self.templates.get(group.name)
        axes = {}
        for number in (1, 2):
            index = group.attributes.get(f"index_{number}") or (template and template.attributes.get(f"index_{number}"))
            variable = template and template.attributes.get(f"variable_{number}")
            if index and variable:
                axes[variable] = floats(index)
        values = floats(group.attributes["values"])
        sizes = [len(index) for index in axes.values()]
        if len(values) != (sizes[0] * sizes[1] if len(sizes) == 2 else sizes[0] if sizes else 0):
            raise ValueError(f"table {group.name} has {len(values)} values for indices of {sizes}")
        columns = sizes[-1]
        return axes, [values[start:start + columns] for start in range(0, len(values), columns)]

    def lookup(self, group, transition, load):
        axes, rows = self.table(group)
        names = list(axes)
        if len(names) == 1:
            return interpolate(axes[names[0]], rows[0], transition)
        if names[0].endswith("capacitance"):
            names.reverse()
            rows = [list(column) for column in zip(*rows)]
        column = [interpolate(axes[names[1]], row, load) for row in rows]
        return interpolate(axes[names[0]], column, transition)

    def arcs(self, kind):
        """Yield (pin, related pin, early, timing group) for every timing group of this type."""
        for name, pin in self.pins.items():
            for timing in pin.find("timing"):
                if timing.attributes.get("timing_type") == kind:
                    yield name, timing.attributes.get("related_pin"), "sdf_cond" in timing.attributes, timing


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    at = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    x0, x1 = axis[at - 1], axis[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - x0) / (x1 - x0)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a routed layout.")
    parser.add_argument("views", help="folder that make views writes")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first")
    parser.add_argument("--transition", type=float, default=20.0, help="ps at the clock pin")
    parser.add_argument("--load", type=float, default=5.0, help="fF at each output")
    parser.add_argument("--name", default="csi_engine", help="the views' file name stem, the grade's")
    args = parser.parse_args()

    folder = Path(args.views)
    names = [f"{args.name}{kind}" for kind in (".gds", ".lef", ".v", ".spef")]
    names += [f"{args.name}_{mode}.sdc" for mode in args.modes]
    names += [f"{args.name}_{mode}_{corner}.lib" for mode in args.modes for corner in args.corners]
    failures = []
    for name in names:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} missing or empty")
    for mode in args.modes:
        path = folder / f"{args.name}_{mode}.sdc"
        if path.is_file() and "set_driving_cell" in path.read_text():
            failures.append(f"{path.name} has set_driving_cell")
    if failures:
        print("\n".join(f"VIEWS FAIL: {failure}" for failure in failures))
        return 1

    print(f"at a {args.transition:g} ps clock transition and {args.load:g} fF a port")
    print(f"{'mode':6} {'corner':6} {'clock':9} {'insertion min':>14} {'max':>7} {'clock to output min':>20} {'max':>7} "
          f"{'min period':>11}")
    for mode in args.modes:
        delays = {}
        periods = {}
        for corner in args.corners:
            path = folder / f"{args.name}_{mode}_{corner}.lib"
            try:
                model = Model(path)
                for name, clock, early, timing in model.arcs("rising_edge"):
                    for rise in timing.find("cell_rise"):
                        time = model.lookup(rise, args.transition, args.load)
                        delays.setdefault((name, clock, early), {})[corner] = time
                tree = {}
                for side in ("min", "max"):
                    for name, _, _, timing in model.arcs(f"{side}_clock_tree_path"):
                        tree[name, side] = model.lookup(timing.find("cell_rise")[0], args.transition, 0)
                for name, _, _, timing in model.arcs("minimum_period"):
                    for rise in timing.find("rise_constraint"):
                        periods.setdefault(name, {})[corner] = floats(rise.attributes["values"])[0]
            except (ValueError, KeyError, IndexError) as error:
                print(f"VIEWS FAIL: {path.name}: {error}")
                return 1
            for clock in CLOCKS:
                if (clock, "min") not in tree or (clock, "max") not in tree:
                    failures.append(f"{path.name}: no clock tree path for {clock}")
                    continue
                early = [times[corner] for (_, related, side), times in delays.items()
                         if related == clock and side and corner in times]
                late = [times[corner] for (_, related, side), times in delays.items()
                        if related == clock and not side and corner in times]
                if not early or not late:
                    failures.append(f"{path.name}: no clock-to-output arcs from {clock}")
                    continue
                period = periods.get(clock, {}).get(corner, float("nan"))
                print(f"{mode:6} {corner:6} {clock:9} {tree[clock, 'min']:14.1f} {tree[clock, 'max']:7.1f} "
                      f"{min(early):20.1f} {max(late):7.1f} {period:11.1f}")
        for (name, clock, early), times in sorted(delays.items()):
            side = "early" if early else "late"
            if set(times) != set(args.corners):
                failures.append(f"{mode}: {name} ({side}, {clock}) has arcs at {', '.join(sorted(times))} only")
                continue
            ordered = [times[corner] for corner in args.corners]
            if any(later >= earlier for earlier, later in zip(ordered, ordered[1:])):
                failures.append(f"{mode}: {name} ({side}, {clock}) is not faster at each faster corner: "
                                + ", ".join(f"{corner} {time:.1f}" for corner, time in zip(args.corners, ordered)))
        for clock, times in sorted(periods.items()):
            ordered = [times.get(corner, float("nan")) for corner in args.corners]
            if not all(later < earlier for earlier, later in zip(ordered, ordered[1:])):
                failures.append(f"{mode}: the minimum period of {clock} is not shorter at each faster corner: "
                                + ", ".join(f"{corner} {time:.1f}" for corner, time in zip(args.corners, ordered)))
    if failures:
        for failure in failures[:20]:
            print(f"VIEWS FAIL: {failure}")
        if len(failures) > 20:
            print(f"VIEWS FAIL: and {len(failures) - 20} more")
        return 1
    print(f"VIEWS PASS: {len(names)} files; every clock-to-output arc and minimum period is "
          f"shorter at each faster corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
