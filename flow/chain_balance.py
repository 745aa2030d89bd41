"""Balance the clk_core scan chains of the ECO layout by swapping segments between neighbouring chains.

The chains are stitched by placement in upright stripes, so each chain has a west and an east neighbour.
Two crossovers between neighbouring chains W and E, at (i1, j1) and (i2, j2) with i1 < i2 and j1 < j2,
give W[:i1] + E[j1:j2] + W[i2:] and E[:j1] + W[i1:i2] + E[j2:]. Each chain keeps its scan_in, its first
flop and its last flop; four links change and no cell is added or moved. The flows across the stripe
borders follow from the chains' lengths and targets (each within one of the mean), and every border is
mended by one segment swap that moves exactly its flow.

A new link joins two flops at most --reach um apart (Manhattan distance between their centres) under one
clock gate, so that its hold timing is that of a short link on one gated branch. A border that offers no
swap at that reach is tried again at each of --wider (um), widest last, and its links may be that long. Links into the flops
named in --avoid are never broken, and those flops take no new link: the links that run through buffers
and the ECO's new registers, whose places legalization may still change.

usage: chain_balance.py SCAN_DIR --stitched CHAINS --avoid FILE --out CHAINS
SCAN_DIR holds flops.tsv; CHAINS files have the format of the flow's chains.tsv.
Prints each swap and the lengths before and after; exits non-zero if a border offers no swap.
"""
import argparse
import csv
import os
import sys


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                index, clock, names = line.rstrip("\n").split("\t")
                chains[int(index)] = (clock, names.split(" "))
    return chains


def read_flops(folder):
    flops = {}
    with open(os.path.join(folder, "flops.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            flops[row["name"]] = (float(row["x"]), float(row["y"]), row["gate"])
    return flops


def stripe_order(flops, chains, clock):
    """The chains of one clock from west to east, by the mean x of their flops."""
    members = [index for index, (chain_clock, _) in chains.items() if chain_clock == clock]
    return sorted(members, key=lambda index: sum(flops[name][0] for name in chains[index][1]) / len(chains[index][1]))


def targets(lengths):
    """Lengths within one of the mean that keep the sum and move the fewest flops across the borders.

    lengths is in stripe order; the flow across border k is the running sum of length - target."""
    total = sum(lengths)
    count = len(lengths)
    low, extra = divmod(total, count)
    # best[k][e]: least sum of |flow| over the first k chains with e of them at low + 1
    infinity = float("inf")
    best = [[infinity] * (extra + 1) for _ in range(count + 1)]
    choice = [[None] * (extra + 1) for _ in range(count + 1)]
    best[0][0] = 0
    for k in range(count):
        for e in range(extra + 1):
            if best[k][e] == infinity:
                continue
            for plus in (0, 1):
                if e + plus > extra:
                    continue
                flow = sum(lengths[:k + 1]) - (k + 1) * low - (e + plus)
                cost = best[k][e] + (abs(flow) if k + 1 < count else 0)
                if cost < best[k + 1][e + plus]:
                    best[k + 1][e + plus] = cost
                    choice[k + 1][e + plus] = plus
    result = []
    e = extra
    for k in range(count, 0, -1):
        plus = choice[k][e]
        result.append(low + plus)
        e -= plus
    return result[::-1]


def crossover_points(flops, west, east, reach, avoid):
    """(i, j) where W[i-1] -> E[j] and E[j-1] -> W[i] may replace W[i-1] -> W[i] and E[j-1] -> E[j]."""
    def near(a, b):
        return (abs(flops[a][0] - flops[b][0]) + abs(flops[a][1] - flops[b][1]) <= reach
                and flops[a][2] == flops[b][2])

    grid = {}
    for j in range(1, len(east) - 1):
        x, y, _ = flops[east[j]]
        grid.setdefault((int(x // reach), int(y // reach)), []).append(j)
    points = []
    for i in range(1, len(west) - 1):
        if west[i] in avoid or west[i - 1] in avoid:
            continue
        x, y, _ = flops[west[i - 1]]
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for j in grid.get((int(x // reach) + dx, int(y // reach) + dy), []):
                    if east[j] in avoid or east[j - 1] in avoid:
                        continue
                    if near(west[i - 1], east[j]) and near(east[j - 1], west[i]):
                        points.append((i, j))
    return sorted(points)


def segment_swap(points, move):
    """Two crossovers that move `move` flops from W to E (negative: from E to W), with the shortest segments."""
    best = None
    for i1, j1 in points:
        for i2, j2 in points:
            if i2 <= i1 or j2 <= j1:
                continue
            if (i2 - i1) - (j2 - j1) != move:
                continue
            size = (i2 - i1) + (j2 - j1)
            if best is None or size < best[0]:
                best = (size, i1, j1, i2, j2)
    return best


def links(chain):
    return set(zip(chain, chain[1:]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("scan_dir")
    parser.add_argument("--stitched", required=True, help="chains with the new registers, before balancing")
    parser.add_argument("--avoid", required=True, help="flops whose links stay, one name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reach", type=float, default=5.0)
    parser.add_argument("--wider", type=float, nargs="*", default=[10.0, 15.0],
                        help="reaches for a border that offers no swap at --reach")
    parser.add_argument("--clock", default="clk_core")
    args = parser.parse_args()

    flops = read_flops(args.scan_dir)
    chains = read_chains(args.stitched)
    with open(args.avoid) as handle:
        avoid = {line.strip() for line in handle if line.strip()}
    order = stripe_order(flops, chains, args.clock)
    before = [len(chains[index][1]) for index in order]
    goal = targets(before)
    print(f"stripes west to east: {' '.join(map(str, order))}")
    print(f"lengths before: {' '.join(map(str, before))}")
    print(f"targets:        {' '.join(map(str, goal))}")

    members = {index: list(chains[index][1]) for index in order}
    failed = 0
    flow = 0
    longest = args.reach
    for k in range(len(order) - 1):
        flow += before[k] - goal[k]
        if flow == 0:
            continue
        west, east = order[k], order[k + 1]
        # the flow counts from the original lengths; earlier swaps have already changed the west chain
        move = len(members[west]) - goal[k]
        for reach in [args.reach] + args.wider:
            points = crossover_points(flops, members[west], members[east], reach, avoid)
            found = segment_swap(points, move)
            if found is not None:
                break
            print(f"border {west}|{east}: no swap moves {move} flops ({len(points)} crossover points within "
                  f"{reach:g} um)")
        if found is None:
            failed += 1
            continue
        longest = max(longest, reach)
        _, i1, j1, i2, j2 = found
        w, e = members[west], members[east]
        members[west] = w[:i1] + e[j1:j2] + w[i2:]
        members[east] = e[:j1] + w[i1:i2] + e[j2:]
        print(f"border {west}|{east}: {move:+d} flops, {len(points)} crossover points, "
              f"W[{i1}:{i2}] ({i2 - i1}) for E[{j1}:{j2}] ({j2 - j1})")

    after = [len(members[index]) for index in order]
    print(f"lengths after:  {' '.join(map(str, after))}")
    new_links = 0
    old = set().union(*(links(chains[index][1]) for index in order))
    for index in order:
        for first, second in links(members[index]) - old:
            distance = abs(flops[first][0] - flops[second][0]) + abs(flops[first][1] - flops[second][1])
            if distance > longest or flops[first][2] != flops[second][2] or second in avoid:
                print(f"new link {first} -> {second} breaks the rules ({distance:.1f} um)")
                failed += 1
            new_links += 1
        if members[index][0] != chains[index][1][0] or members[index][-1] != chains[index][1][-1]:
            print(f"chain {index} changed its first or last flop")
            failed += 1
    if sorted(name for index in order for name in members[index]) != \
            sorted(name for index in order for name in chains[index][1]):
        print("the balanced chains do not hold the same flops")
        failed += 1
    print(f"new links {new_links}, spread {max(after) - min(after)}, longest reach used {longest:g} um")
    with open(args.out, "w") as handle:
        for index in sorted(chains):
            clock, names = chains[index]
            handle.write(f"{index}\t{clock}\t{' '.join(members.get(index, names))}\n")
    return 1 if failed or max(after) - min(after) > 1 else 0


if __name__ == "__main__":
    sys.exit(main())
