#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from flowlib import Def, PIN_EDGE, component_box, numbers, overlap, platform_lefs, read_lef_sizes, read_settings  # noqa: E402

DEF_ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
PIN_SIDES = [
    (r"est_", "west"),
    (r"rpt_", "east"),
    (r"reg_", "north"),
    (r"scan_", "north"),
    (r"(clk_|rst_)", "south"),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Checker:
    def __init__(self, layout, plan, settings, sizes):
        self.layout = layout
        self.plan = plan
        self.settings = settings
        self.sizes = sizes
        self.units = layout.units
        self.failures = []
        self.passes = []

    def result(self, name, ok, detail):
        (self.passes if ok else self.failures).append(f"{name}: {detail}")

    def um(self, value):
        return value / self.units

    def macros(self):
        names = set(self.settings["MACROS"].split())
        return {name: item for name, item in self.layout.components.items() if item["master"] in names}

    def check_outline(self):
        core = self.plan["core"]
        rows = self.layout.rows
        x0 = min(row["x"] for row in rows)
        y0 = min(row["y"] for row in rows)
        x1 = max(row["x"] + row["count"] * row["step"] for row in rows)
        y1 = max(row["y"] for row in rows) + round(0.27 * self.units)
        inside = (self.um(x0) >= core[0] - 1e-3 and self.um(y0) >= core[1] - 1e-3 and
                  self.um(x1) <= core[2] + 1e-3 and self.um(y1) <= core[3] + 1e-3)
        die = [self.um(value) for value in self.layout.die]
        same_die = all(abs(a - b) < 1e-3 for a, b in zip(die, self.plan["die"]))
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        self.result("outline", inside and same_die and abs(aspect - float(self.settings["FP_ASPECT"])) < 0.01,
                    f"die {die[2]:.2f} x {die[3]:.2f} um, core aspect {aspect:.3f}, rows inside the planned core")

    def check_utilization(self):
        core = self.plan["core"]
        keep_w, keep_h = numbers(self.settings["KEEPOUT_SIZE"])
        free = (core[2] - core[0]) * (core[3] - core[1]) - keep_w * keep_h
        area = 0.0
        for item in self.layout.components.values():
            if item["master"].startswith(("FILLER", "DECAP")) or item["x"] is None:
                continue
            width, height = self.sizes[item["master"]]
            area += width * height
        utilization = area / free
        least = self.plan["utilization"] - 0.005
        most = float(self.settings["FP_UTILIZATION_MAX"])
        self.result("utilization", least <= utilization <= most,
                    f"{utilization:.1%} of the core less the keep-out (outline derived at {self.plan['utilization']:.1%} "
                    f"for a target of {self.plan['target_utilization']:.0%}, at most {most:.0%} allowed)")

    def check_keepout(self):
        core = self.plan["core"]
        keep_w, keep_h = numbers(self.settings["KEEPOUT_SIZE"])
        centre_x, centre_y = numbers(self.settings["KEEPOUT_CENTER"])
        box = [value * self.units for value in self.plan["keepout"]]
        box = tuple(round(value) for value in box)
        width, height = self.um(box[2] - box[0]), self.um(box[3] - box[1])
        want_x = core[0] + centre_x * (core[2] - core[0])
        want_y = core[1] + centre_y * (core[3] - core[1])
        got_x, got_y = self.um(box[0] + box[2]) / 2, self.um(box[1] + box[3]) / 2
        size_ok = abs(width - keep_w) < 1e-3 and abs(height - keep_h) < 1e-3
        centre_ok = abs(got_x - want_x) <= float(self.settings["FP_GRID_X"]) and abs(got_y - want_y) <= 0.27
        self.result("keepout size and centre", size_ok and centre_ok,
                    f"{width:.2f} x {height:.2f} um at ({got_x:.2f}, {got_y:.2f}), wanted centre ({want_x:.2f}, {want_y:.2f})")

        covered = {kind for kind, blockage in self.layout.blockages if blockage[0] <= box[0] and blockage[1] <= box[1]
                   and blockage[2] >= box[2] and blockage[3] >= box[3]}
        missing = {"placement", "M1", "M2", "M3", "M4"} - covered
        self.result("keepout blockages", not missing,
                    "placement and M1 to M4 routing blockages cover it" if not missing else f"missing {sorted(missing)}")

        inside = []
        for name, item in self.layout.components.items():
            if item["x"] is None:
                continue
            if overlap(component_box(item, self.sizes, self.units), box) > 0:
                inside.append(name)
        self.result("keepout cells", not inside, f"{len(inside)} cells inside" + (f", first {inside[0]}" if inside else ""))

        low_metal = [(net, layer) for net, layer, shape in self.layout.special_shapes
                     if layer in ("M1", "M2", "M3", "M4") and overlap(shape, box) > 0]
        self.result("keepout supply", not low_metal,
                    f"{len(low_metal)} rail or strap shapes below M5 inside" if low_metal else "no rail or strap below M5 inside")

    def check_pins(self):
        die = self.layout.die
        wrong = []
        for name, pin in self.layout.pins.items():
            if pin["use"] in ("POWER", "GROUND"):
                continue
            if pin["x"] is None:
                wrong.append(f"{name} unplaced")
                continue
            side = None
            if pin["x"] <= die[0] + self.units * 0.5:
                side = "west"
            elif pin["x"] >= die[2] - self.units * 0.5:
                side = "east"
            elif pin["y"] <= die[1] + self.units * 0.5:
                side = "south"
            elif pin["y"] >= die[3] - self.units * 0.5:
                side = "north"
            want = next((edge for pattern, edge in PIN_SIDES if re.match(pattern, name)), None)
            if want is None:
                wrong.append(f"{name} has no planned side")
            elif side != want:
                wrong.append(f"{name} on the {side} edge, planned {want}")
        width = die[2] - die[0]
        register_x = [pin["x"] for name, pin in self.layout.pins.items() if name.startswith("reg_") and pin["x"] is not None]
        if register_x and min(register_x) < die[0] + 0.5 * width:
            wrong.append(f"reg_ pins start at {self.um(min(register_x)):.1f} um, west of mid-width")
        clock = self.layout.pins.get("clk_core")
        if clock and clock["x"] is not None and abs(clock["x"] - (die[0] + width / 2)) > 0.02 * width:
            wrong.append(f"clk_core at {self.um(clock['x']):.1f} um, not at mid-width")
        self.result("pin sides", not wrong, "; ".join(wrong[:6]) if wrong else
                    f"{sum(pin['use'] == 'SIGNAL' for pin in self.layout.pins.values())} pins on their planned edges, clk_core at mid-width")

    def check_macros(self):
        macros = self.macros()
        boxes = {name: component_box(item, self.sizes, self.units) for name, item in macros.items()}
        core = [round(value * self.units) for value in self.plan["core"]]
        depth = round(float(self.settings["MACRO_PIN_CLEARANCE"]) * self.units)
        wrong = []
        if len(macros) != len(self.plan["macros"]):
            wrong.append(f"{len(macros)} macros placed, {len(self.plan['macros'])} planned")
        for name, item in macros.items():
            if item["status"] not in ("FIXED", "FIRM", "PLACED"):
                wrong.append(f"{name} unplaced")
                continue
            orient = DEF_ORIENT.get(item["orient"])
            if orient is None:
                wrong.append(f"{name} turned {item['orient']}, its pins would leave the M4 edge")
                continue
            box = boxes[name]
            if PIN_EDGE[orient] == "west":
                strip = (box[0] - depth, box[1], box[0], box[3])
            else:
                strip = (box[2], box[1], box[2] + depth, box[3])
            if strip[0] < core[0] or strip[2] > core[2]:
                wrong.append(f"{name} has its pins toward the core edge")
                continue
            blocked = [other for other, other_box in boxes.items() if other != name and overlap(strip, other_box) > 0]
            if blocked:
                wrong.append(f"{name} has its pins against {blocked[0]}")
            if item["master"] == "fakeram_256x128" and PIN_EDGE[orient] != "east":
                wrong.append(f"{name} has its pins away from the logic east of it")
        self.result("macro orientation", not wrong, "; ".join(wrong[:6]) if wrong else
                    f"{len(macros)} macros with a clear {self.settings['MACRO_PIN_CLEARANCE']} um in front of their pin edge")

    def check_chains(self, chains_path):
        chains = []
        with open(chains_path) as handle:
            for line in handle:
                if line.strip():
                    index, domain, names = line.rstrip("\n").split("\t")
                    chains.append((int(index), domain, names.split(" ")))
        flops_path = os.path.join(os.path.dirname(chains_path), "flops.tsv")
        with open(flops_path) as handle:
            flops = {row["name"]: row for row in csv.DictReader(handle, delimiter="\t")}

        pins = {}
        for net, members in self.layout.nets.items():
            for owner, pin in members:
                pins[(owner, pin)] = net
        loads = self.layout.nets
        wrong = []
        count = int(self.settings["SCAN_CHAINS"])
        ctrl = int(self.settings["SCAN_CTRL_CHAIN"])
        if sorted(index for index, _, _ in chains) != list(range(count)):
            wrong.append(f"chain indexes {sorted(index for index, _, _ in chains)[:4]}.. are not 0 to {count - 1}")

        # Repair may put buffers or pairs of inverters into a link of a chain, clock inverters among them
        # (CKINVDC), which setup repair also takes for long data nets.
        def reaches(net, target, depth=0, inverted=False):
            if not inverted and target in loads.get(net, []):
                return True
            if depth > 12:
                return False
            for owner, pin in loads.get(net, []):
                item = self.layout.components.get(owner)
                if not item or pin != "A" or not item["master"].startswith(("BUF", "HB", "INV", "CKINVDC")):
                    continue
                following = pins.get((owner, "Y"))
                flip = inverted != item["master"].startswith(("INV", "CKINVDC"))
                if following and reaches(following, target, depth + 1, flip):
                    return True
            return False

        lengths = {}
        for index, domain, names in chains:
            lengths[index] = len(names)
            if (index == ctrl) != (domain == "clk_ctrl"):
                wrong.append(f"chain {index} holds {domain} flops")
            for name in names:
                if name not in flops or flops[name]["domain"] != domain:
                    wrong.append(f"chain {index} mixes clocks at {name}")
                    break
            if names and flops.get(names[-1], {}).get("first_stage") == "1":
                wrong.append(f"chain {index} ends on the synchronizer stage {names[-1]}")
            source = pins.get(("PIN", f"scan_in[{index}]"))
            if source is None or not reaches(source, (names[0], "SI")):
                wrong.append(f"scan_in[{index}] does not reach {names[0]}/SI")
            for first, second in zip(names, names[1:]):
                net = pins.get((first, "QN"))
                if net is None or not reaches(net, (second, "SI")):
                    wrong.append(f"chain {index} broken between {first} and {second}")
                    break
            last = pins.get((names[-1], "QN"))
            if last is None or not reaches(last, ("PIN", f"scan_out[{index}]")):
                wrong.append(f"{names[-1]} does not reach scan_out[{index}]")
        core_lengths = [length for index, length in lengths.items() if index != ctrl]
        if core_lengths and max(core_lengths) - min(core_lengths) > 1:
            wrong.append(f"clk_core chains from {min(core_lengths)} to {max(core_lengths)} flops")
        self.result("scan chains", not wrong, "; ".join(wrong[:6]) if wrong else
                    f"{len(chains)} chains stitched, clk_core {min(core_lengths)} to {max(core_lengths)} flops, "
                    f"clk_ctrl {lengths.get(ctrl)} flops")

    def check_layers(self):
        top = LAYER_ORDER.index(self.settings["MAX_ROUTING_LAYER"])
        high = [net for net, layers in self.layout.net_layers.items()
                if any(layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top for layer in layers)]
        high += [name for name, pin in self.layout.pins.items() if pin["use"] not in ("POWER", "GROUND")
                 and pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > top]
        routed = sum(1 for layers in self.layout.net_layers.values() if layers)
        # a net of two or more pins with no route; the item judges the routed layout only, so a layout with no
        # routes (a placement) fails it rather than passing with nothing to judge
        signal = {net for net, pins in self.layout.nets.items() if len(pins) >= 2}
        open_nets = sorted(net for net in signal if not self.layout.net_layers.get(net))
        if not routed:
            self.result("routing layers", False, f"no net of the {len(self.layout.nets)} is routed: the item needs "
                        "the routed layout")
            return
        self.result("routing layers", not high,
                    f"{len(high)} signal nets or pins above {self.settings['MAX_ROUTING_LAYER']}" if high else
                    f"no signal net or pin above {self.settings['MAX_ROUTING_LAYER']} ({routed} nets routed)")
        self.result("nets routed", not open_nets,
                    f"{len(signal) - len(open_nets)} of {len(signal)} nets of two or more pins have routes"
                    + (f", first unrouted {open_nets[0]}" if open_nets else ""))


def run_checks(def_path, plan_path, chains_path):
    settings = read_settings()
    sizes = read_lef_sizes(platform_lefs(settings))
    with open(plan_path) as handle:
        plan = json.load(handle)
    layout = Def(def_path)
    if not layout.components or not layout.rows or layout.die is None:
        raise ValueError(f"{def_path} holds no placed design")
    checker = Checker(layout, plan, settings, sizes)
    checker.check_outline()
    checker.check_utilization()
    checker.check_keepout()
    checker.check_pins()
    checker.check_macros()
    checker.check_chains(chains_path)
    checker.check_layers()
    for line in checker.passes:
        print("PASS", line)
    for line in checker.failures:
        print("FAIL", line)
    print(f"{len(checker.passes)} passed, {len(checker.failures)} failed")
    return not checker.failures


def selftest(args):
    os.makedirs(args.scratch, exist_ok=True)
    command = [sys.executable, os.path.abspath(__file__), "--plan", args.plan, "--chains", args.chains]
    outcomes = []

    good = subprocess.run(command + [args.def_file], capture_output=True, text=True)
    outcomes.append(("routed layout passes", good.returncode == 0, good.stdout.strip().splitlines()[-1:]))

    if args.placed:
        placed = subprocess.run(command + [args.placed], capture_output=True, text=True)
        outcomes.append(("placement without routes fails", placed.returncode != 0
                         and "FAIL routing layers" in placed.stdout,
                         [line for line in placed.stdout.splitlines() if line.startswith("FAIL")][:1]))

    # move one estimate pin from the west edge to the north edge
    moved = os.path.join(args.scratch, "moved_pin.def")
    with open(args.def_file) as source, open(moved, "w") as target:
        text = source.read()
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        pattern = re.compile(r"(- est_tdata\[0\] .*?(?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
        text, count = pattern.subn(lambda m: f"{m.group(1)}{int(die.group(3)) // 2} {die.group(4)}{m.group(4)}N", text, 1)
        if count != 1:
            sys.exit("selftest: est_tdata[0] not found in the DEF")
        target.write(text)
    bad = subprocess.run(command + [moved], capture_output=True, text=True)
    outcomes.append(("moved pin fails", bad.returncode != 0 and "FAIL pin sides" in bad.stdout,
                     [line for line in bad.stdout.splitlines() if line.startswith("FAIL")][:1]))

    # take the scan input of the second flop of the first chain off its net
    with open(args.chains) as handle:
        rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    second = rows[0][3] if rows and len(rows[0]) > 3 else None
    cut = os.path.join(args.scratch, "cut_chain.def")
    with open(args.def_file) as source, open(cut, "w") as target:
        text = source.read()
        if second is not None:
            text, count = re.subn(r" \( " + re.escape(second) + r" SI \)", "", text, 1)
        if second is None or count != 1:
            sys.exit("selftest: the first chain's second flop has no SI pin in the DEF")
        target.write(text)
    cut_run = subprocess.run(command + [cut], capture_output=True, text=True)
    outcomes.append(("chain without a link fails", cut_run.returncode != 0 and "FAIL scan chains" in cut_run.stdout,
                     [line for line in cut_run.stdout.splitlines() if line.startswith("FAIL")][:1]))

    broken = os.path.join(args.scratch, "broken.def")
    with open(broken, "w") as handle:
        handle.write("VERSION 5.8 ;\nDESIGN csi_engine ;\nCOMPONENTS 1 ;\n- u_x\n")
    unreadable = subprocess.run(command + [broken], capture_output=True, text=True)
    outcomes.append(("unreadable file fails", unreadable.returncode != 0, unreadable.stderr.strip().splitlines()[-1:]))

    for name, ok, detail in outcomes:
        print("PASS" if ok else "FAIL", name, *detail)
    failed = sum(not ok for _, ok, _ in outcomes)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--placed", help="selftest: a placed layout without routes, which must fail")
    parser.add_argument("--scratch", default="build/csi_engine/selftest")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest(args) else 1
    try:
        return 0 if run_checks(args.def_file, args.plan, args.chains) else 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_floorplan: cannot read the layout: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
