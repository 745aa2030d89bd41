#!/usr/bin/env python3
"""Estimate beats and expected candidates for csi_ingest_slots_tb, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import csi_model as model  # noqa: E402

CANDIDATES = 8


def port_samples(rng, pattern, port):
    """16 beats of one port, each four (hI, hQ) pairs."""
    if pattern == "falling":
        level = 100 - 3 * port
    elif pattern == "rising":
        level = 10 + 3 * port
    elif pattern == "ties":
        level = 40
    else:
        level = None
    beats = []
    for _ in range(model.SUBBANDS):
        beat = []
        for _ in range(model.ANTENNAS):
            if level is None:
                upper_i, upper_q = rng.randrange(-128, 128), rng.randrange(-128, 128)
            else:
                upper_i, upper_q = level, -level
            beat.append((upper_i * 256 + rng.randrange(256), upper_q * 256 + rng.randrange(256)))
        beats.append(beat)
    return beats


def build(seed):
    rng = random.Random(seed)
    plan = [
        (0b1111, ["falling", "rising", "random", "ties"]),
        (0b1011, ["random", "falling", "rising"]),
        (0b0110, ["ties", "random"]),
        (0b1111, ["random", "falling", "random", "rising"]),
    ]
    beats, reports, points = [], [], []
    for sequence, (enable, patterns) in enumerate(plan):
        reports.append(enable)
        for point, pattern in zip(model.points_of(enable), patterns):
            first = len(beats)
            samples = [port_samples(rng, pattern, port) for port in range(model.PORTS)]
            powers = [model.port_power(port) for port in samples]
            kept = model.select_candidates(powers, CANDIDATES)
            points.append((first, sequence, point, kept))
            for port in samples:
                beats.extend(model.join_beat(beat) for beat in port)
        beats[-1] |= 1 << 128
    return beats, reports, points


def write(beats, reports, points, folder):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "beats.hex").write_text("".join(f"{beat:033x}\n" for beat in beats))
    (folder / "enables.hex").write_text("".join(f"{enable:x}\n" for enable in reports))
    lines = []
    for first, sequence, point, kept in points:
        ports = 0
        for j, port in enumerate(kept):
            ports |= port << (5 * j)
        lines.append(f"{ports | point << 40 | sequence << 42 | first << 58:019x}\n")
    (folder / "points.hex").write_text("".join(lines))
    (folder / "sizes.hex").write_text(f"{len(beats):08x}\n{len(reports):08x}\n{len(points):08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    beats, reports, points = build(args.seed)
    write(beats, reports, points, args.out)
    print(f"{len(reports)} reports, {len(points)} points, {len(beats)} beats written to {args.out}")


if __name__ == "__main__":
    main()
