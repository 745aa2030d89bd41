#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FLOP = re.compile(r"^(DFFHQN|SDFH)x\d_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICGx\d")


def fail(message):
    print(f"ECO FAIL: {message}")
    sys.exit(1)


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    ports = set()
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", Path(path).read_text()), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire", "assign")):
            if statement.startswith("assign"):
                fail(f"assign statements are not read: {statement[:60]}")
            continue
        if statement.startswith(("input", "output", "inout")):
            for word in re.sub(r"\[[^\]]*\]", " ", statement).split()[1:]:
                ports.add(unescape(word.rstrip(",")))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"statement not understood: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)):
            if net:
                pins[pin] = unescape(net)
        cells[unescape(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail(f"no cells read from {path}")
    return cells, ports


def drivers(cells):
    found = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                found[net] = (name, pin)
    return found


def function(master):
    match = re.match(r"^(.*?)x\d", master)
    return match.group(1) if match else master


# Nets of two netlists with the same structure down to registers, gates, macros and ports carry the same
# value, so a cone of the patched netlist is cut wherever the layout already has its net.
class Structure:
    def __init__(self):
        self.ids = {}

    def intern(self, key):
        if key not in self.ids:
            self.ids[key] = len(self.ids)
        return self.ids[key]

    def net_ids(self, cells, ports, driver, nets, memo=None):
        memo = {} if memo is None else memo
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if net not in driver:
                    memo[net] = self.intern(("port", net) if port_of(net, ports) else ("open", net))
                    stack.pop()
                    continue
                inst, pin = driver[net]
                master, pins = cells[inst]
                kind = function(master)
                if FLOP.match(master) or GATE.match(master) or master.startswith("fakeram"):
                    memo[net] = self.intern(("leaf", inst, pin))
                    stack.pop()
                    continue
                inputs = sorted((p, n) for p, n in pins.items() if p not in OUTPUT_PINS)
                waiting = [n for _, n in inputs if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                if kind in ("BUF", "HB1", "HB2", "HB3", "HB4") and len(inputs) == 1:
                    memo[net] = memo[inputs[0][1]]
                else:
                    memo[net] = self.intern((kind, pin) + tuple((p, memo[n]) for p, n in inputs))
                stack.pop()
        return memo


def port_of(net, ports):
    base = net.split("[")[0]
    return base in ports


def registers(cells):
    return {name for name, (master, _) in cells.items() if FLOP.match(master)}


class Patch:
    def __init__(self, cells, ports, tag, structure=None, table=None):
        self.cells = cells
        self.ports = ports
        self.tag = tag
        self.driver = drivers(cells)
        self.copied = {}
        self.nets = {}
        self.structure = structure
        self.table = table or {}
        self.ids = {}
        self.reused = set()
        self.siblings = None
        self.rename = {}

    # net of the layout that carries a net of this netlist
    def outside(self, net, existing, new_flops):
        if net in self.nets:
            return self.nets[net]
        if port_of(net, self.ports) and net not in self.driver:
            return f"port:{net}"
        if net not in self.driver:
            fail(f"net {net} of the {self.tag} netlist has no driver")
        inst, pin = self.driver[net]
        master = self.cells[inst][0]
        if FLOP.match(master):
            inst = self.rename.get(inst, inst)
            if inst not in existing and inst not in new_flops:
                fail(f"register {inst} is neither in the layout nor new")
            return f"q:{layout_name(inst)}"
        if GATE.match(master) or pin == "rd_out" or master.startswith("fakeram"):
            return f"pin:{layout_name(inst)}/{pin}"
        if self.structure is not None:
            if net not in self.ids:
                self.structure.net_ids(self.cells, self.ports, self.driver, [net], self.ids)
            if self.ids[net] in self.table:
                self.reused.add(self.table[self.ids[net]])
                return f"net:{layout_name(self.table[self.ids[net]])}"
            sibling = self.sibling_net(net)
            if sibling is not None:
                self.reused.add(sibling)
                return f"net:{layout_name(sibling)}"
        return None

    # A net that also drives the same pin of the first gate before an unchanged register (a load enable,
    # say) is taken from that gate in the layout, where the gate's other pins agree register by register.
    def sibling_net(self, net):
        if self.siblings is None:
            return None
        found = set()
        for cell, pin in self.siblings.loads.get(net, []):
            register = self.siblings.root_register.get(cell)
            if register is None or register not in self.siblings.base_root:
                continue
            twin = self.siblings.base_root[register]
            master, pins = self.cells[cell]
            twin_master, twin_pins = self.siblings.base[twin]
            if function(master) != function(twin_master) or pin not in twin_pins:
                continue
            agree = True
            for other, other_net in pins.items():
                if other == pin or other in OUTPUT_PINS:
                    continue
                if other_net not in self.ids:
                    self.structure.net_ids(self.cells, self.ports, self.driver, [other_net], self.ids)
                twin_net = twin_pins.get(other)
                if twin_net is None or self.siblings.base_ids.get(twin_net) != self.ids[other_net]:
                    agree = False
                    break
            if agree:
                found.add(twin_pins[pin])
        return found.pop() if len(found) == 1 else None

    def cone(self, net, existing, new_flops):
        mapped = self.outside(net, existing, new_flops)
        if mapped is not None:
            return mapped
        inst, pin = self.driver[net]
        if inst not in self.copied:
            master, pins = self.cells[inst]
            self.copied[inst] = None
            connections = []
            for cell_pin, cell_net in sorted(pins.items()):
                if cell_pin in OUTPUT_PINS:
                    connections.append((cell_pin, self.new_net(cell_net)))
                else:
                    connections.append((cell_pin, self.cone(cell_net, existing, new_flops)))
            self.copied[inst] = (master, connections)
        return self.new_net(net)

    def new_net(self, net):
        if net not in self.nets:
            self.nets[net] = f"new:eco_{self.tag}_{len(self.nets)}"
        return self.nets[net]


def read_map(path):
    mapping = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("q", "dnet", "dpin", "port", "clock", "register", "mask"):
            fail(f"map line not understood: {line}")
        name, kind, target = fields
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", name)
        if not bus:
            mapping[name] = (kind, target)
            continue
        high, low = int(bus.group(2)), int(bus.group(3))
        for index in range(low, high + 1):
            expanded = re.sub(r"\{i([+-]\d+)?\}", lambda m: str(index + int(m.group(1) or 0)), target)
            mapping[f"{bus.group(1)}[{index}]"] = (kind, expanded)
    return mapping


def tcl_list(items):
    return "{" + " ".join("{" + str(item) + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--ref", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--delta", required=True, help="netlist of the changes to existing registers")
    parser.add_argument("--map", required=True, help="ports of the delta netlist and what they join")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, base_ports = read_netlist(args.base)
    ref, ref_ports = read_netlist(args.ref)
    delta, delta_ports = read_netlist(args.delta)
    existing = registers(base)
    mapping = read_map(args.map)
    by_delta = {target: name for name, (kind, target) in mapping.items() if kind == "register"}
    new_flops = sorted(registers(ref) - existing)
    missing = sorted(set(by_delta) - set(new_flops))
    if missing:
        fail(f"{len(missing)} registers of the map are not new in the patched netlist, e.g. {missing[0]}")
    dropped = sorted(name for name in existing - registers(ref) if not name.startswith("spare_"))
    if dropped:
        fail(f"{len(dropped)} registers of the base are gone from the patched netlist, e.g. {dropped[0]}")
    if not new_flops:
        fail("the patched netlist has no new register")

    # nets of the layout by structure, buffers passed through, spares left out
    structure = Structure()
    base_driver = drivers(base)
    base_ids = structure.net_ids(base, base_ports, base_driver, list(base_driver))
    table = {}
    for net, number in base_ids.items():
        # a port is reached through its input buffer, never on its own net
        if net not in base_driver:
            continue
        inst = base_driver[net][0]
        if inst.startswith("spare_") or net.startswith("spare_"):
            continue
        buffered = function(base[inst][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4") if inst else False
        if number not in table or not buffered:
            table.setdefault(number, net)
            if not buffered:
                table[number] = net

    # first gate ahead of each register's D pin, past buffers, in both netlists
    class Siblings:
        pass
    def root(cells, driver, register):
        net = cells[register][1].get("D")
        while net in driver:
            cell = driver[net][0]
            if function(cells[cell][0]) in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                net = next(n for p, n in cells[cell][1].items() if p not in OUTPUT_PINS)
                continue
            return cell
        return None
    siblings = Siblings()
    siblings.base = base
    siblings.base_ids = base_ids
    siblings.base_root = {}
    for register in existing:
        cell = root(base, base_driver, register)
        if cell is not None:
            siblings.base_root[register] = cell
    ref_driver = drivers(ref)
    siblings.root_register = {}
    for register in registers(ref) & existing:
        cell = root(ref, ref_driver, register)
        if cell is not None:
            siblings.root_register[cell] = register
    siblings.loads = {}
    for inst, (master, pins) in ref.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                siblings.loads.setdefault(net, []).append((inst, pin))

    # new registers, each with the cone of its D pin copied from the patched netlist
    patch = Patch(ref, ref_ports, "ref", structure, table)
    patch.siblings = siblings
    flop_lines = []
    for name in new_flops:
        if name in by_delta:
            continue
        master, pins = ref[name]
        clock = patch.outside(pins["CLK"], existing, new_flops)
        if clock is None or not (clock.startswith("pin:") or clock.startswith("port:")):
            fail(f"new register {name} has no gate or clock port behind its clock pin")
        data = patch.cone(pins["D"], existing, new_flops)
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        if not drive:
            fail(f"new register {name} is a {master}")
        flop_lines.append(f"eco_flop {{{layout_name(name)}}} SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)} "
                          f"{{{data}}} {{{clock}}}")

    # existing registers and gates that read a new register must be named in the delta map
    loads = {}
    for inst, (master, pins) in ref.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(inst)
    reached = set()
    seen = set()
    frontier = [ref[name][1]["QN"] for name in new_flops]
    while frontier:
        net = frontier.pop()
        for inst in loads.get(net, []):
            if inst in seen:
                continue
            seen.add(inst)
            master, pins = ref[inst]
            if FLOP.match(master) or GATE.match(master) or master.startswith("fakeram"):
                if inst in existing or GATE.match(master):
                    reached.add(inst)
                continue
            frontier.extend(net for pin, net in pins.items() if pin in OUTPUT_PINS)

    # delta netlist: its ports join existing pins as the map says
    mapping = read_map(args.map)
    changed = {target.split("/")[0] for kind, target in mapping.values() if kind in ("dpin", "mask")}
    missed = sorted(inst for inst in reached if inst not in changed)
    if missed:
        fail(f"{len(missed)} existing registers read a new one but the delta map leaves them, e.g. {missed[0]}")

    delta_patch = Patch(delta, delta_ports, "delta", structure, table)
    base_pins = {}
    for inst, (master, pins) in base.items():
        for pin, net in pins.items():
            base_pins[f"{inst}/{pin}"] = net
    for port, (kind, target) in mapping.items():
        if kind == "q":
            delta_patch.ids[port] = structure.intern(("leaf", target, "QN"))
        elif kind == "port":
            delta_patch.ids[port] = structure.intern(("port", target))
        elif kind == "dnet":
            if target not in base_pins:
                fail(f"no pin {target} in the layout")
            delta_patch.ids[port] = base_ids[base_pins[target]]
    for port, (kind, target) in mapping.items():
        if kind == "q":
            delta_patch.nets[port] = f"q:{layout_name(target)}"
        elif kind in ("dnet", "port"):
            delta_patch.nets[port] = f"pin:{layout_name(target)}" if kind == "dnet" else f"port:{target}"
    # new registers written in the delta, under the patched netlist's names
    for inst, (master, pins) in delta.items():
        if not FLOP.match(master):
            continue
        key = inst.split("$")[0]
        if key not in mapping or mapping[key][0] != "register":
            fail(f"delta register {inst} has no register line in the map")
        delta_patch.rename[inst] = mapping[key][1]
    if sorted(delta_patch.rename.values()) != sorted(by_delta):
        fail("the map names registers that the delta does not have")
    for inst, target in sorted(delta_patch.rename.items(), key=lambda item: item[1]):
        master, pins = delta[inst]
        clock_port = pins["CLK"]
        if clock_port not in mapping or mapping[clock_port][0] != "clock":
            fail(f"delta register {inst} is clocked by {clock_port}, which has no clock line")
        data = delta_patch.cone(pins["D"], existing | set(new_flops), new_flops)
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
        flop_lines.append(f"eco_flop {{{layout_name(target)}}} SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)} "
                          f"{{{data}}} {{{mapping[clock_port][1]}}}")

    delta_driver = drivers(delta)
    drive_lines = []
    for port, (kind, target) in mapping.items():
        if kind == "mask":
            net = delta_patch.cone(port, existing | set(new_flops), new_flops)
            inst, pin = target.rsplit("/", 1)
            drive_lines.append(f"eco_mask {{{layout_name(inst)}}} {pin} {{{net}}}")
            continue
        if kind != "dpin":
            continue
        if port not in delta_driver and port not in delta_patch.nets:
            fail(f"delta output {port} has no driver")
        net = delta_patch.cone(port, existing | set(new_flops), new_flops)
        inst, pin = target.rsplit("/", 1)
        drive_lines.append(f"eco_drive {{{layout_name(inst)}}} {pin} {{{net}}}")
    unmapped = sorted(p for p in delta_ports if p.split("[")[0] not in {k.split("[")[0] for k in mapping})
    if unmapped:
        fail(f"delta ports without a map line: {', '.join(unmapped[:4])}")

    out = Path(args.out)
    lines = ["# generated by scripts/eco_patch.py; do not edit"]
    for source in (patch, delta_patch):
        for inst, (master, connections) in source.copied.items():
            lines.append(f"eco_cell {{{source.tag}_{inst}}} {master} {tcl_list(p + ' ' + n for p, n in connections)}")
    lines += flop_lines + drive_lines
    out.write_text("\n".join(lines) + "\n")
    cells = sum(len(source.copied) for source in (patch, delta_patch))
    print(f"new registers {len(new_flops)}")
    print(f"copied cells {len(patch.copied)} for new registers, {len(delta_patch.copied)} for changed ones")
    print(f"nets of the layout reused {len(patch.reused)}")
    print(f"changed pins {len(drive_lines)}")
    print(f"cells added before placement {cells + len(new_flops)}")


if __name__ == "__main__":
    main()
