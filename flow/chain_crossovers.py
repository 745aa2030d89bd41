"""Count the points where two neighbouring scan chains could swap their tails without new cells.

A crossover of chain L after position i with chain S after position j replaces the links L[i-1] -> L[i] and
S[j-1] -> S[j] by L[i-1] -> S[j] and S[j-1] -> L[i]; two crossovers between the same chains move the
flops between them from one chain to the other and keep each chain's scan_in and scan_out. A point counts
when both new links are at most --reach um long (Manhattan distance between the flops' origins), and
'same_gate' when each new link joins two flops under one clock gate.

usage: chain_crossovers.py SCAN_DIR [--reach UM] [--chains 12,13,...]
SCAN_DIR holds the flow's chains.tsv and flops.tsv (build/.../scan).
"""
import argparse
import csv
import os


def read_scan(folder):
    flops = {}
    with open(os.path.join(folder, "flops.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            flops[row["name"]] = (float(row["x"]), float(row["y"]), row["gate"])
    chains = {}
    with open(os.path.join(folder, "chains.tsv")) as handle:
        for line in handle:
            index, clock, names = line.rstrip("\n").split("\t")
            chains[int(index)] = (clock, names.split(" "))
    return flops, chains


def crossovers(flops, long_chain, short_chain, reach):
    def distance(a, b):
        return abs(flops[a][0] - flops[b][0]) + abs(flops[a][1] - flops[b][1])

    grid = {}
    for j in range(1, len(short_chain)):
        x, y, _ = flops[short_chain[j]]
        grid.setdefault((int(x // reach), int(y // reach)), []).append(j)
    points = same_gate = 0
    for i in range(1, len(long_chain)):
        x, y, _ = flops[long_chain[i - 1]]
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for j in grid.get((int(x // reach) + dx, int(y // reach) + dy), []):
                    if distance(long_chain[i - 1], short_chain[j]) > reach:
                        continue
                    if distance(short_chain[j - 1], long_chain[i]) > reach:
                        continue
                    points += 1
                    if (flops[long_chain[i - 1]][2] == flops[short_chain[j]][2]
                            and flops[short_chain[j - 1]][2] == flops[long_chain[i]][2]):
                        same_gate += 1
    return points, same_gate


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scan_dir")
    parser.add_argument("--reach", type=float, default=5.0)
    parser.add_argument("--chains", default="", help="chains to pair with their neighbours (default: all)")
    args = parser.parse_args()
    flops, chains = read_scan(args.scan_dir)
    chosen = [int(text) for text in args.chains.split(",") if text] or sorted(chains)
    print(f"# written by flow/chain_crossovers.py from {args.scan_dir}, links of at most {args.reach} um")
    print("chain\tneighbour\tflops\tneighbour_flops\tpoints\tsame_gate")
    for index in chosen:
        for other in (index - 1, index + 1):
            # a chain never mixes clocks
            if other not in chains or chains[other][0] != chains[index][0]:
                continue
            points, same_gate = crossovers(flops, chains[index][1], chains[other][1], args.reach)
            print(f"{index}\t{other}\t{len(chains[index][1])}\t{len(chains[other][1])}\t{points}\t{same_gate}")


if __name__ == "__main__":
    main()
