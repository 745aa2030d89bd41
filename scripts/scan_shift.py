#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = "tests/scan/csi_scan_tb.sv"
MACRO_MODELS = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv", "tb/macros/fakeram7_64x256.sv"]
CLOCKS = ("clk_core", "clk_ctrl")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
FLOP = re.compile(r"^(SDF|DFF|DHL|DLL)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Failure(Exception):
    pass


def net_name(text):
    return text.strip().lstrip("\\").strip()


def flop_name(text):
    return text.replace("\\", "").strip()


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    drivers = {}
    loads = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        name = flop_name(name)
        pins = {}
        for pin, value in connection.findall(body):
            value = value.strip()
            if not value or value.startswith("{"):
                continue
            net = net_name(value)
            pins[pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        cells[name] = (master, pins)
    if not cells:
        raise Failure(f"no cells read from {path}")
    return cells, drivers, loads


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        index, domain, names = line.split("\t")
        chains[int(index)] = (domain, [flop_name(name) for name in names.split()])
    if not chains:
        raise Failure(f"no chains in {path}")
    return chains


# clock port behind a clock pin, through buffers, inverters and clock gates
def clock_domain(net, cells, drivers):
    for _ in range(200):
        if net in CLOCKS:
            return net
        if net not in drivers:
            return None
        name, _ = drivers[net]
        master, pins = cells[name]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif PASS_THROUGH.match(master):
            net = pins.get("A")
        else:
            return None
    return None


# scan inputs and scan outputs reached from a net through buffers and inverters
def scan_targets(net, cells, loads):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inversions = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", name, inversions))
            elif pin == "A" and PASS_THROUGH.match(master) and "Y" in pins:
                queue.append((pins["Y"], inversions + master.startswith(("INV", "CKINV"))))
    return found


def trace_chains(cells, loads, count):
    traced = {}
    problems = []
    for chain in range(count):
        order = []
        inversions = 0
        net = f"scan_in[{chain}]"
        while True:
            targets = scan_targets(net, cells, loads)
            if len(targets) != 1:
                shown = ", ".join(target[1] for target in targets[:4]) or "nothing"
                problems.append(f"chain {chain}: after {len(order)} flops the scan path reaches {shown}")
                break
            kind, target, links = targets[0]
            inversions += links
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: scan_in[{chain}] ends at {target}")
                break
            if target in order or len(order) > len(cells):
                problems.append(f"chain {chain}: loop at {target}")
                break
            order.append(target)
            net = cells[target][1].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {target} has no QN")
                break
        traced[chain] = (order, inversions)
    return traced, problems


def structure(netlist, chains_file):
    cells, drivers, loads = read_netlist(netlist)
    expected = read_chains(chains_file)
    traced, problems = trace_chains(cells, loads, len(expected))

    # a spare flop drives nothing and is left out of the chains
    flops = {name for name, (master, _) in cells.items() if FLOP.match(master)}
    spares = {name for name in flops if name.startswith("spare_") and not loads.get(cells[name][1].get("QN", ""))}
    owner = {}
    for chain, (order, _) in traced.items():
        for name in order:
            if name in owner:
                problems.append(f"{name} is in chains {owner[name]} and {chain}")
            owner[name] = chain
    missing = sorted(flops - spares - set(owner))
    if missing:
        problems.append(f"{len(missing)} flops are in no chain, first {missing[0]}")

    # one clock domain a chain, and the chain file's order
    for chain, (order, _) in traced.items():
        domain, names = expected[chain]
        seen = {clock_domain(cells[name][1].get("CLK", ""), cells, drivers) for name in order}
        if seen != {domain}:
            problems.append(f"chain {chain}: domains {sorted(str(name) for name in seen)}, chain file says {domain}")
        if len(order) != len(names):
            problems.append(f"chain {chain}: {len(order)} flops in the netlist, {len(names)} in the chain file")
        elif order != names:
            index = next(i for i, (a, b) in enumerate(zip(order, names)) if a != b)
            problems.append(f"chain {chain}: position {index} holds {order[index]}, chain file says {names[index]}")

    print(f"netlist: {len(cells)} cells, {len(flops)} flops, {len(spares)} spare flops outside the chains, "
          f"{len(owner)} flops in {len(traced)} chains")
    return expected, traced, problems


# the kit has models of the RVT cells only, and the LVT and SLVT cells behave alike
def cell_models(build):
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise Failure(f"no cell models in {stdcell}")
    text = "".join(source.read_text() for source in sources)

    models = []
    for flavor in ("R", "L", "SL"):
        target = build / f"cells_{flavor}.v"
        flavored = text if flavor == "R" else re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", text)
        target.write_text(flavored)
        models.append(str(target))
    return models


def simulate(netlist, build, cycles, seed, timeout):
    simulator = os.environ.get("SIM")
    if not simulator:
        raise Failure("SIM is not set (the make include names the simulator)")
    if not shutil.which(shlex.split(simulator)[0]):
        raise Failure(f"simulator {shlex.split(simulator)[0]} not found")

    generator = random.Random(seed)
    pattern = [generator.getrandbits(32) for _ in range(cycles)]
    (build / "pattern.hex").write_text("".join(f"{word:08x}\n" for word in pattern))
    samples = build / "scan_out.txt"
    samples.unlink(missing_ok=True)

    sources = cell_models(build) + [str(Path(netlist).resolve())] + MACRO_MODELS + [BENCH]
    for source in sources:
        if not (ROOT / source).exists():
            raise Failure(f"missing source {source}")
    file_list = build / "files.f"
    file_list.write_text("\n".join(sources) + "\n")
    command = shlex.split(simulator) + ["-f", str(file_list), "--top", "csi_scan_tb", "-nospecify",
                                        f"+pattern={build / 'pattern.hex'}", f"+out={samples}", f"+cycles={cycles}"]
    start = time.time()
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation timed out after {timeout} s")
    log = done.stdout + done.stderr
    (build / "sim.log").write_text(log)
    if done.returncode != 0 or "SCAN SHIFT DONE" not in log:
        raise Failure(f"simulation failed (exit {done.returncode}), see {build / 'sim.log'}")
    print(f"simulation: {cycles} shift cycles in {time.time() - start:.0f} s")
    lines = samples.read_text().split()
    if len(lines) != cycles or any(len(line) != 32 for line in lines):
        raise Failure(f"{samples}: {len(lines)} samples, {cycles} expected")
    return pattern, lines


# After cycle t, scan_out of a chain of n flops shows the bit that went in at cycle t - n + 1, inverted
# once for each flop and inverter on the way.
def find_shift(bits_in, bits_out, least):
    known = [0] * (len(bits_out) + 1)
    for t in range(len(bits_out) - 1, -1, -1):
        known[t] = known[t + 1] + (bits_out[t] in "01")
    for delay in range(len(bits_out)):
        if known[delay] < least:
            break
        for flip in (0, 1):
            if all(bit not in "01" or int(bit) == bits_in[t - delay] ^ flip
                   for t, bit in enumerate(bits_out[delay:], delay)):
                return delay, flip
    return None, None


def shift_results(pattern, lines, expected, traced, least):
    problems = []
    rows = []
    for chain in sorted(expected):
        length = len(expected[chain][1])
        order, inversions = traced.get(chain, ([], 0))
        flip = (len(order) + inversions) % 2 if order else length % 2
        bits_in = [(word >> chain) & 1 for word in pattern]
        bits_out = [line[31 - chain] for line in lines]
        unknown = [t for t, bit in enumerate(bits_out) if bit not in "01"]
        delay, seen = find_shift(bits_in, bits_out, least)
        if delay is None:
            problems.append(f"chain {chain}: the pattern does not come out of scan_out[{chain}]")
            rows.append((chain, length, "-", "-"))
            continue
        rows.append((chain, length, delay + 1, "inverted" if seen else "true"))
        if delay + 1 != length:
            problems.append(f"chain {chain}: {delay + 1} stages shifted, chain file gives {length}")
        if seen != flip:
            problems.append(f"chain {chain}: comes out {'inverted' if seen else 'true'}, "
                            f"{len(order)} flops and {inversions} inverters give the opposite")
        if unknown and unknown[-1] >= delay:
            problems.append(f"chain {chain}: scan_out[{chain}] is x at cycle {unknown[-1]}, after the chain filled")
    return rows, problems


def check(args, build):
    build.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not Path(path).exists():
            raise Failure(f"missing {path}")
    expected, traced, problems = structure(args.netlist, args.chains)
    longest = max(len(names) for _, names in expected.values())
    pattern, lines = simulate(args.netlist, build, longest + args.margin, args.seed, args.timeout)
    rows, shifted = shift_results(pattern, lines, expected, traced, args.margin // 2)
    for chain, length, measured, polarity in rows:
        print(f"chain {chain:2d} {expected[chain][0]} length {length} shifted {measured} {polarity}")
    return problems, shifted


# two flops of unlike clocks trade places, so that each chain runs on into the other
def broken_copy(netlist, chains_file, target):
    chains = read_chains(chains_file)
    by_domain = {}
    for chain, (domain, names) in sorted(chains.items()):
        by_domain.setdefault(domain, (chain, names))
    if len(by_domain) < 2:
        raise Failure("the chain file has one clock domain, so no swap across domains can be made")
    (_, first), (_, second) = list(by_domain.values())[:2]
    swap = {first[len(first) // 2], second[len(second) // 2]}
    text = Path(netlist).read_text()
    statement = re.compile(r"^(\s*\w+\s+)(\\\S+|\w+)(\s*\(.*?\);)\s*$", re.M | re.S)
    spans = {}
    for match in statement.finditer(text):
        name = flop_name(match.group(2))
        if name in swap:
            spans[name] = match
    if len(spans) != 2:
        raise Failure(f"flops to swap not found in {netlist}")
    scan_in = {name: re.search(r"\.SI\(([^()]*)\)", match.group(3)).group(1) for name, match in spans.items()}
    names = list(spans)
    edits = sorted(((spans[a], scan_in[b]) for a, b in zip(names, reversed(names))),
                   key=lambda edit: edit[0].start(), reverse=True)
    for match, net in edits:
        body = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({net})", match.group(3))
        text = text[:match.start(3)] + body + text[match.end(3):]
    target.write_text(text)
    print(f"selftest: scan inputs of {names[0]} and {names[1]} swapped in {target}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", default="build/checks/scan")
    parser.add_argument("--margin", type=int, default=256)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    os.chdir(ROOT)
    build = Path(args.build)

    try:
        if args.selftest:
            build = build / "selftest"
            build.mkdir(parents=True, exist_ok=True)
            broken = build / "broken.v"
            broken_copy(args.netlist, args.chains, broken)
            args.netlist = str(broken)
        found, shifted = check(args, build)
    except Failure as failure:
        print(f"SCAN FAIL: {failure}")
        sys.exit(1)

    problems = found + shifted
    for problem in problems[:40]:
        print(f"scan: {problem}")
    if args.selftest:
        # the netlist trace and the simulation must each see the swap
        if not found or not shifted:
            print(f"SCAN FAIL: swapped flops missed by the {'netlist trace' if not found else 'simulation'}")
            sys.exit(1)
        print(f"SCAN SELFTEST PASS: {len(found)} faults in the netlist trace, {len(shifted)} in the simulation")
        return
    if problems:
        print(f"SCAN FAIL: {len(problems)} faults")
        sys.exit(1)
    print("SCAN PASS")


if __name__ == "__main__":
    main()
