#!/usr/bin/env python3
"""Stimulus and expected words for csi_report_ports_tb, from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import csi_model as model  # noqa: E402

CANDIDATES = 8
SWEEP_SHIFT = 50


def port_numbers(selected, number):
    """Ascending candidate ports in which candidate `selected` has port `number`."""
    return [j if j < selected else number + (j - selected) for j in range(CANDIDATES)]


def random_layer(rng, atoms):
    strongest = rng.randrange(atoms)
    codes = []
    for atom in range(atoms):
        if atom == strongest:
            codes.append((atom, 7, 0))
        else:
            amplitude = rng.randrange(8)
            if amplitude:
                codes.append((atom, amplitude, rng.randrange(16)))
    return model.Layer(strongest, codes)


def good_report(rng, sequence, mask, candidates, ports, bases):
    settings = model.default_settings()
    settings["rank"] = rng.choice([1, 2])
    settings["basis_offset"] = rng.randrange(16)
    score = rng.randrange(-(1 << 31), 1 << 31)
    pursuit = model.Pursuit(mask=mask, score=score, ports=ports, bases=bases, picks=[])
    atoms = len(model.atom_list(pursuit))
    layers = [random_layer(rng, atoms) for _ in range(model.LAYERS)]
    words = model.report_words(settings, sequence, candidates, pursuit, layers[:settings["rank"]])
    return dict(error=0, settings=settings, sequence=sequence, mask=mask, score=score,
                candidates=candidates, ports=ports, bases=bases, atoms=atoms, layers=layers,
                words=words)


def error_report(rng, sequence):
    settings = model.default_settings()
    settings["rank"] = rng.choice([1, 2])
    candidates = [sorted(rng.sample(range(model.PORTS), CANDIDATES)) for _ in range(model.POINTS)]
    return dict(error=1, settings=settings, sequence=sequence, mask=0, score=0,
                candidates=candidates, ports={}, bases={}, atoms=0, layers=[],
                words=model.error_words(settings, sequence))


def build(seed):
    rng = random.Random(seed)
    reports = []

    # every legal (candidate, port) pair once at each point, one selected port a point
    pairs = [(j, p) for j in range(CANDIDATES) for p in range(j, model.PORTS - CANDIDATES + j + 1)]
    for n in range(len(pairs)):
        candidates, ports, bases = [], {}, {}
        for q in range(model.POINTS):
            selected, number = pairs[(n + SWEEP_SHIFT * q) % len(pairs)]
            candidates.append(port_numbers(selected, number))
            ports[q] = [selected]
            bases[q] = [rng.randrange(model.BASES)]
        reports.append(good_report(rng, len(reports), 0b1111, candidates, ports, bases))

    # wider selections, subsets and error reports
    for n in range(12):
        if n % 4 == 3:
            reports.append(error_report(rng, len(reports)))
            continue
        mask = rng.choice([m for m in range(16) if bin(m).count("1") >= 2])
        port_limit = rng.randint(1, CANDIDATES)
        basis_limit = rng.randint(1, 4)
        candidates = [sorted(rng.sample(range(model.PORTS), CANDIDATES)) for _ in range(model.POINTS)]
        ports = {q: sorted(rng.sample(range(CANDIDATES), port_limit)) for q in model.points_of(mask)}
        bases = {q: sorted(rng.sample(range(model.BASES), basis_limit)) for q in model.points_of(mask)}
        reports.append(good_report(rng, len(reports), mask, candidates, ports, bases))
    return reports


def write(reports, folder):
    folder.mkdir(parents=True, exist_ok=True)
    report_lines, code_lines, word_lines = [], [], []
    for report in reports:
        ports_field = numbers_field = bases_field = 0
        for q in range(model.POINTS):
            for j in report["ports"].get(q, []):
                ports_field |= 1 << (8 * q + j)
            for b in report["bases"].get(q, []):
                bases_field |= 1 << (8 * q + b)
            for j, number in enumerate(report["candidates"][q]):
                numbers_field |= number << (5 * (8 * q + j))
        strongest = 0
        for l, layer in enumerate(report["layers"]):
            strongest |= layer.strongest << (7 * l)

        code_first = len(code_lines)
        for atom in range(report["atoms"]):
            event = atom
            for l, layer in enumerate(report["layers"]):
                code = {a: (amplitude, phase) for a, amplitude, phase in layer.codes}.get(atom, (0, 0))
                event |= (code[0] << 4 | code[1]) << (7 + 7 * l)
            code_lines.append(f"{event:06x}")

        word_first = len(word_lines)
        for word, last in report["words"]:
            word_lines.append(f"{int(last) << 64 | word:017x}")

        fields = [
            (report["error"], 1), (report["settings"]["rank"] - 1, 1), (report["sequence"] & 0xFFFF, 16),
            (report["mask"], 4), (report["score"] & 0xFFFFFFFF, 32), (ports_field, 32),
            (numbers_field, 160), (bases_field, 32), (report["settings"]["basis_offset"], 4),
            (report["atoms"], 8), (strongest, 14), (code_first, 16), (report["atoms"], 16),
            (word_first, 16), (len(report["words"]), 16),
        ]
        packed, offset = 0, 0
        for value, width in fields:
            assert 0 <= value < 1 << width
            packed |= value << offset
            offset += width
        report_lines.append(f"{packed:092x}")

    (folder / "reports.hex").write_text("\n".join(report_lines) + "\n")
    (folder / "codes.hex").write_text("\n".join(code_lines) + "\n")
    (folder / "words.hex").write_text("\n".join(word_lines) + "\n")
    errors = sum(report["error"] for report in reports)
    (folder / "sizes.hex").write_text(f"{len(reports):08x}\n{len(code_lines):08x}\n"
                                      f"{len(word_lines):08x}\n{errors:08x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    reports = build(args.seed)
    write(reports, args.out)
    print(f"{len(reports)} reports written to {args.out}")


if __name__ == "__main__":
    main()
