import argparse
import csv
import sys

from flowlib import read_settings


# down the strip in bands, alternating direction
def serpentine(flops, bands):
    if not flops:
        return []
    top = max(flop["y"] for flop in flops)
    bottom = min(flop["y"] for flop in flops)
    band = max((top - bottom) / max(bands, 1), 2.0)
    rows = {}
    for flop in flops:
        rows.setdefault(int((top - flop["y"]) / band), []).append(flop)
    order = []
    for index, key in enumerate(sorted(rows)):
        order += sorted(rows[key], key=lambda flop: flop["x"], reverse=bool(index % 2))
    return order


# no chain may end on the first stage of a synchronizer
def end_clear(chain):
    for index in range(len(chain) - 1, -1, -1):
        if not chain[index]["first"]:
            chain.append(chain.pop(index))
            return chain
    sys.exit("scan: a chain holds only synchronizer first stages")


def build(flops, ports, chains, ctrl_chain):
    core = [flop for flop in flops if flop["domain"] == "clk_core"]
    ctrl = [flop for flop in flops if flop["domain"] == "clk_ctrl"]
    strips = chains - 1

    # equal strips of core flops from west to east
    core.sort(key=lambda flop: (flop["x"], flop["y"]))
    base, extra = divmod(len(core), strips)
    groups = []
    start = 0
    for index in range(strips):
        size = base + (1 if index < extra else 0)
        groups.append(core[start:start + size])
        start += size

    # the strips take the core scan ports in the order of their place along the north edge
    indexes = sorted((i for i in range(chains) if i != ctrl_chain), key=lambda i: ports[f"scan_in[{i}]"][0])
    result = {}
    for index, group in zip(indexes, groups):
        result[index] = end_clear(by_gate(group))
    result[ctrl_chain] = end_clear(by_gate(ctrl))
    return result


# flops behind one clock gate stay together, so that few links of a chain cross between tree branches
def by_gate(flops):
    order = []
    gates = {}
    for flop in flops:
        gates.setdefault(flop["gate"], []).append(flop)
    for gate in sorted(gates, key=lambda name: (name != "-", name)):
        members = gates[gate]
        order += serpentine(members, max(1, len(members) // 40))
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flops")
    parser.add_argument("ports")
    parser.add_argument("chains_out")
    args = parser.parse_args()

    settings = read_settings()
    chains = int(settings["SCAN_CHAINS"])
    ctrl_chain = int(settings["SCAN_CTRL_CHAIN"])
    with open(args.flops) as handle:
        flops = [dict(row, x=float(row["x"]), y=float(row["y"]), first=row["first_stage"] == "1")
                 for row in csv.DictReader(handle, delimiter="\t")]
    with open(args.ports) as handle:
        ports = {row["name"]: (float(row["x"]), float(row["y"])) for row in csv.DictReader(handle, delimiter="\t")}
    domains = {flop["domain"] for flop in flops}
    if domains - {"clk_core", "clk_ctrl"}:
        sys.exit(f"scan: unknown clock domains {domains}")

    result = build(flops, ports, chains, ctrl_chain)
    with open(args.chains_out, "w") as handle:
        for index in sorted(result):
            domain = result[index][0]["domain"]
            handle.write(f"{index}\t{domain}\t" + " ".join(flop["name"] for flop in result[index]) + "\n")
    lengths = [len(result[index]) for index in sorted(result)]
    firsts = sum(flop["first"] for flop in flops)
    print(f"scan: {len(flops)} flops in {len(result)} chains, core chains {min(lengths[:ctrl_chain] + lengths[ctrl_chain + 1:])}"
          f" to {max(lengths[:ctrl_chain] + lengths[ctrl_chain + 1:])}, ctrl chain {lengths[ctrl_chain]}, "
          f"{firsts} synchronizer first stages")


if __name__ == "__main__":
    main()
