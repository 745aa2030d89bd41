#!/usr/bin/env python3
"""Bit-exact transaction model of csi_engine."""

import argparse
import copy
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

POINTS = 4
ANTENNAS = 4
PORTS = 32
SUBBANDS = 16
BASES = 8
LAYERS = 2
BEATS_PER_POINT = PORTS * SUBBANDS
GAIN_WIDTH = 20
ENERGY_MAX = 65535
REVISIONS = ("base", "eco")
BUDGET_RESET = 255

COS = [16384, 15137, 11585, 6270, 0, -6270, -11585, -15137,
       -16384, -15137, -11585, -6270, 0, 6270, 11585, 15137]
SIN = [COS[(t - 4) % 16] for t in range(16)]

DEFAULT_SETTINGS = {
    "point_enable": 0b1111,
    "rank": 1,
    "port_limit": 8,
    "basis_limit": 4,
    "basis_offset": 0,
    "scale_shift": 0,
    "penalty": 0,
    "weight": [[(64 if r == l else 0, 0) for r in range(ANTENNAS)]
               for l in range(LAYERS)],
    "budget": None,
}

REGISTER_NAMES = ["POINTS", "RANK", "LIMITS", "BASIS", "PENALTY"] + [
    f"WEIGHT{n}" for n in range(LAYERS * ANTENNAS)]
ECO_REGISTER_NAMES = REGISTER_NAMES + ["BUDGET"]


def default_settings(revision="base"):
    """Return a fresh copy of the settings after reset.

    A settings dict holds point_enable, rank (1 or 2), port_limit,
    basis_limit, basis_offset, scale_shift, penalty, weight and budget, where
    weight[l][r] is the signed pair (I, Q) of layer l and antenna r. budget
    is None in the base revision, which has no budget, and 0 to 255 in the
    ECO revision."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")
    settings = copy.deepcopy(DEFAULT_SETTINGS)
    if revision == "eco":
        settings["budget"] = BUDGET_RESET
    return settings


def revision_of(settings):
    return "base" if settings.get("budget") is None else "eco"


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} {value} does not fit {bits} signed bits")
    return value


def _check_unsigned(value, bits, what):
    if not 0 <= value < (1 << bits):
        raise OverflowError(f"{what} {value} does not fit {bits} bits")
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def points_of(mask):
    return [q for q in range(POINTS) if mask >> q & 1]


def check_settings(settings):
    """Raise ValueError for a set that a commit would refuse or that cannot be held."""
    if len(points_of(settings["point_enable"] & 0xF)) < 2:
        raise ValueError("fewer than two enabled points")
    if settings["point_enable"] & ~0xF:
        raise ValueError("point_enable wider than 4 bits")
    if settings["rank"] not in (1, 2):
        raise ValueError("rank must be 1 or 2")
    if not 1 <= settings["port_limit"] <= 8:
        raise ValueError("port_limit outside 1 to 8")
    if not 1 <= settings["basis_limit"] <= 4:
        raise ValueError("basis_limit outside 1 to 4")
    if not 0 <= settings["basis_offset"] <= 15:
        raise ValueError("basis_offset outside 0 to 15")
    if not 0 <= settings["scale_shift"] <= 15:
        raise ValueError("scale_shift outside 0 to 15")
    if not 0 <= settings["penalty"] < 1 << 20:
        raise ValueError("penalty wider than 20 bits")
    for layer in settings["weight"]:
        for pair in layer:
            if not all(-128 <= part <= 127 for part in pair):
                raise ValueError("weight outside -128 to 127")
    budget = settings.get("budget")
    if budget is not None and not 0 <= budget <= 255:
        raise ValueError("budget outside 0 to 255")


# register images

def settings_to_registers(settings):
    """Return the register words POINTS, RANK, LIMITS, BASIS, PENALTY, WEIGHT0..7.

    An ECO set (budget not None) has BUDGET as a 14th word."""
    words = [
        settings["point_enable"] & 0xF,
        settings["rank"] - 1,
        settings["port_limit"] | settings["basis_limit"] << 8,
        settings["basis_offset"] | settings["scale_shift"] << 8,
        settings["penalty"],
    ]
    for l in range(LAYERS):
        for r in range(ANTENNAS):
            weight_i, weight_q = settings["weight"][l][r]
            words.append((weight_i & 0xFF) | (weight_q & 0xFF) << 8)
    if settings.get("budget") is not None:
        words.append(settings["budget"])
    return words


def registers_to_settings(words):
    """Inverse of settings_to_registers, ignoring bits that have no field.

    13 words give a base set and 14 an ECO set."""
    weight = [[(_signed(words[5 + 4 * l + r], 8),
                _signed(words[5 + 4 * l + r] >> 8, 8))
               for r in range(ANTENNAS)] for l in range(LAYERS)]
    return {
        "point_enable": words[0] & 0xF,
        "rank": (words[1] & 1) + 1,
        "port_limit": words[2] & 0xF,
        "basis_limit": words[2] >> 8 & 0x7,
        "basis_offset": words[3] & 0xF,
        "scale_shift": words[3] >> 8 & 0xF,
        "penalty": words[4] & 0xFFFFF,
        "weight": weight,
        "budget": words[13] & 0xFF if len(words) > len(REGISTER_NAMES) else None,
    }


def settings_image(settings):
    """Pack the register words into one integer, word 0 in the low bits."""
    image = 0
    for n, word in enumerate(settings_to_registers(settings)):
        image |= word << (32 * n)
    return image


def image_to_settings(image, revision="base"):
    names = ECO_REGISTER_NAMES if revision == "eco" else REGISTER_NAMES
    return registers_to_settings(
        [image >> (32 * n) & 0xFFFFFFFF for n in range(len(names))])


def image_digits(revision="base"):
    """Hex digits of one settings image line."""
    return 8 * len(ECO_REGISTER_NAMES if revision == "eco" else REGISTER_NAMES)


# beats and ranking

def split_beat(data):
    """Return the (hI, hQ) pairs of the four antennas of a 128-bit beat."""
    return [(_signed(data >> (32 * r), 16), _signed(data >> (32 * r + 16), 16))
            for r in range(ANTENNAS)]


def join_beat(samples):
    """Pack four (hI, hQ) pairs into a 128-bit beat."""
    data = 0
    for r, (h_i, h_q) in enumerate(samples):
        data |= (h_i & 0xFFFF) << (32 * r) | (h_q & 0xFFFF) << (32 * r + 16)
    return data


def beat_power(samples):
    return sum((h_i >> 8) ** 2 + (h_q >> 8) ** 2 for h_i, h_q in samples)


def port_power(port_samples):
    """Power of one port from its 16 beats (22 bits)."""
    return _check_unsigned(sum(beat_power(beat) for beat in port_samples), 22,
                           "port power")


def select_candidates(powers, candidates):
    """Port numbers of the K strongest ports in ascending order.

    Equal powers keep the lower port number."""
    order = sorted(range(len(powers)), key=lambda p: (-powers[p], p))
    return sorted(order[:candidates])


# projection

def project(port_samples, basis_offset):
    """Coefficients of one candidate: coef[r][b] = (cI, cQ), 32-bit signed."""
    coef = [[None] * BASES for _ in range(ANTENNAS)]
    for b in range(BASES):
        taps = [((b + basis_offset) * s) % 16 for s in range(SUBBANDS)]
        for r in range(ANTENNAS):
            sum_i = sum_q = 0
            for s, t in enumerate(taps):
                h_i, h_q = port_samples[s][r]
                w_i, w_q = COS[t], -SIN[t]
                sum_i += (h_i * w_i - h_q * w_q) >> 3
                sum_q += (h_i * w_q + h_q * w_i) >> 3
                _check_signed(sum_i, 32, "cI accumulator")
                _check_signed(sum_q, 32, "cQ accumulator")
            coef[r][b] = (sum_i, sum_q)
    return coef


def coefficient_words(point_coef, half):
    """Coefficient bank contents of one point: words[r][address] = 64-bit word."""
    words = [{} for _ in range(ANTENNAS)]
    for j, coef in enumerate(point_coef):
        for r in range(ANTENNAS):
            for b in range(BASES):
                c_i, c_q = coef[r][b]
                address = half << 7 | j << 3 | b
                words[r][address] = (c_i & 0xFFFFFFFF) | (c_q & 0xFFFFFFFF) << 32
    return words


# scaling and energy

def scale(value, scale_shift):
    return sat16(value >> (16 - scale_shift))


def atom_energy(atom_coef, scale_shift):
    """E of one atom from its four (cI, cQ) pairs."""
    total = 0
    for c_i, c_q in atom_coef:
        total += scale(c_i, scale_shift) ** 2 + scale(c_q, scale_shift) ** 2
    return min(total >> 16, ENERGY_MAX)


def point_energy(point_coef, scale_shift):
    """energy[j][b] of one point from coef[j][r][b]."""
    return [[atom_energy([coef[r][b] for r in range(ANTENNAS)], scale_shift)
             for b in range(BASES)] for coef in point_coef]


def row_sums(energy):
    return [_check_unsigned(sum(row), 19, "row sum") for row in energy]


def column_sums(energy):
    return [_check_unsigned(sum(row[b] for row in energy), 20, "column sum")
            for b in range(BASES)]


def energy_words(energy):
    """Energy store words of one point, keyed by w.

    The store address is {half, w[4:0]}. Words K to 15 and 25 to 31 are not
    written."""
    words = {}
    for j, (row, total) in enumerate(zip(energy, row_sums(energy))):
        word = total << 128
        for b, value in enumerate(row):
            word |= value << (16 * b)
        words[j] = word
    for b in range(BASES):
        word = 0
        for j, row in enumerate(energy):
            word |= row[b] << (16 * j)
        words[16 + b] = word
    word = 0
    for b, total in enumerate(column_sums(energy)):
        word |= total << (32 * b)
    words[24] = word
    return words


# pursuit

@dataclass
class Pursuit:
    """Outcome of pursuit over every subset of a report.

    ports[q] and bases[q] list the selected candidates and bases of the best
    subset. picks holds (mask, point, kind, index) for every subset in order.
    captured and scores are keyed by subset mask."""
    mask: int
    score: int
    ports: dict
    bases: dict
    picks: list
    captured: dict = field(default_factory=dict)
    scores: dict = field(default_factory=dict)
    selections: dict = field(default_factory=dict)


def subsets(point_enable):
    """Masks of two or more enabled points in ascending order."""
    return [mask for mask in range(1, 1 << POINTS)
            if mask & ~point_enable == 0 and len(points_of(mask)) >= 2]


def subset_atoms(port_count, basis_count):
    return sum(port_count[q] * basis_count[q] for q in port_count)


def pursue_subset(energy, mask, port_limit, basis_limit, budget=None):
    """Greedy pursuit of one subset.

    budget None is the base revision. Returns (captured, ports, bases, picks)
    with picks as (mask, point, kind, index)."""
    gain_limit = 1 << GAIN_WIDTH
    points = points_of(mask)
    port_gain = {q: row_sums(energy[q]) for q in points}
    basis_gain = {q: column_sums(energy[q]) for q in points}
    port_taken = {q: [False] * len(energy[q]) for q in points}
    basis_taken = {q: [False] * BASES for q in points}
    port_count = dict.fromkeys(points, 0)
    basis_count = dict.fromkeys(points, 0)
    captured = 0
    picks = []

    while True:
        atoms = subset_atoms(port_count, basis_count)
        winner = None
        for q in points:
            port_open = port_count[q] < port_limit
            basis_open = basis_count[q] < basis_limit
            if budget is not None:
                port_open = port_open and atoms + basis_count[q] <= budget
                basis_open = basis_open and atoms + port_count[q] <= budget
            if port_open:
                for j, gain in enumerate(port_gain[q]):
                    if not port_taken[q][j] and (winner is None or gain > winner[0]):
                        winner = (gain, q, "port", j)
            if basis_open:
                for b, gain in enumerate(basis_gain[q]):
                    if not basis_taken[q][b] and (winner is None or gain > winner[0]):
                        winner = (gain, q, "basis", b)
        if winner is None:
            break
        gain, q, kind, index = winner
        picks.append((mask, q, kind, index))

        if kind == "port":
            if basis_count[q] > 0:
                captured += gain
            row = energy[q][index]
            for b in range(BASES):
                if port_count[q] == 0:
                    basis_gain[q][b] = row[b]
                else:
                    basis_gain[q][b] += row[b]
            port_taken[q][index] = True
            port_count[q] += 1
        else:
            if port_count[q] > 0:
                captured += gain
            for j, row in enumerate(energy[q]):
                if basis_count[q] == 0:
                    port_gain[q][j] = row[index]
                else:
                    port_gain[q][j] += row[index]
            basis_taken[q][index] = True
            basis_count[q] += 1

        if max(port_gain[q] + basis_gain[q]) >= gain_limit:
            raise OverflowError("pursuit gain exceeds 20 bits")

    ports = {q: [j for j, taken in enumerate(port_taken[q]) if taken] for q in points}
    bases = {q: [b for b, taken in enumerate(basis_taken[q]) if taken] for q in points}
    return captured, ports, bases, picks


def pursue(energy, point_enable, port_limit, basis_limit, penalty, budget=None):
    """Run pursuit over every subset of the enabled points.

    energy[q] is the K x 8 list of E of point q (only enabled points are read).
    The best subset is the one with the highest score, the earlier on a tie.
    budget None is the base revision, 0 to 255 the ECO revision's budget."""
    best = None
    picks = []
    captured_by_mask = {}
    scores = {}
    selections = {}
    for mask in subsets(point_enable):
        captured, ports, bases, subset_picks = pursue_subset(
            energy, mask, port_limit, basis_limit, budget)
        score = _check_signed(captured - penalty * len(points_of(mask)), 32, "score")
        picks.extend(subset_picks)
        captured_by_mask[mask] = captured
        scores[mask] = score
        selections[mask] = (ports, bases)
        if best is None or score > best[1]:
            best = (mask, score, ports, bases)
    if best is None:
        raise ValueError("fewer than two enabled points")
    mask, score, ports, bases = best
    return Pursuit(mask, score, ports, bases, picks, captured_by_mask, scores,
                   selections)


# quantizer

def combine(atom_coef, layer_weight, scale_shift):
    """Combiner output (xI, xQ) of one atom for one layer."""
    sum_i = sum_q = 0
    for (c_i, c_q), (u_i, u_q) in zip(atom_coef, layer_weight):
        c_i = scale(c_i, scale_shift)
        c_q = scale(c_q, scale_shift)
        sum_i += u_i * c_i + u_q * c_q
        sum_q += u_i * c_q - u_q * c_i
    return sat16(sum_i >> 10), sat16(sum_q >> 10)


def amplitude_code(power, peak):
    if power == 0 or 64 * power < peak:
        return 0
    for code in range(7, 0, -1):
        if power << (7 - code) >= peak:
            return code
    return 0


def phase_code(value, strongest):
    """16-PSK code of value relative to the strongest atom of the layer."""
    x_i, x_q = value
    s_i, s_q = strongest
    y_i = x_i * s_i + x_q * s_q
    y_q = x_q * s_i - x_i * s_q
    a, b = abs(y_i), abs(y_q)
    if 4096 * b < 815 * a:
        m = 0
    elif 4096 * b < 2737 * a:
        m = 1
    elif 4096 * a > 2737 * b:
        m = 2
    elif 4096 * a > 815 * b:
        m = 3
    else:
        m = 4
    if y_i >= 0 and y_q >= 0:
        return m
    if y_i < 0 and y_q >= 0:
        return 8 - m
    if y_i < 0 and y_q < 0:
        return 8 + m
    return (16 - m) % 16


@dataclass
class Layer:
    """Quantizer result of one layer; codes holds (atom, A, phase) of marked atoms."""
    strongest: int
    codes: list

    @property
    def bitmap(self):
        return sum(1 << atom for atom, _, _ in self.codes)


def quantize_layer(values):
    """Amplitude and phase codes of one layer from the combiner outputs."""
    # a budget too small for any atom leaves the layer empty
    if not values:
        return Layer(0, [])
    powers = [x_i * x_i + x_q * x_q for x_i, x_q in values]
    peak = max(powers)
    strongest = powers.index(peak)
    codes = []
    for atom, (value, power) in enumerate(zip(values, powers)):
        amplitude = amplitude_code(power, peak)
        if amplitude:
            codes.append((atom, amplitude, phase_code(value, values[strongest])))
    return Layer(strongest, codes)


def atom_list(pursuit):
    """(point, candidate, basis) of the best subset in atom order."""
    return [(q, j, b) for q in sorted(pursuit.ports)
            for j in pursuit.ports[q] for b in pursuit.bases[q]]


def quantize(coef, pursuit, settings):
    """Layers of a report from coef[q][j][r][b] and the best selection."""
    atoms = atom_list(pursuit)
    layers = []
    for l in range(settings["rank"]):
        values = [combine([coef[q][j][r][b] for r in range(ANTENNAS)],
                          settings["weight"][l], settings["scale_shift"])
                  for q, j, b in atoms]
        layers.append(quantize_layer(values))
    return layers


# report words

def header_word(mask, error, rank, atoms, sequence, score):
    return (mask | error << 4 | (rank - 1) << 5 | atoms << 8
            | (sequence & 0xFFFF) << 16 | (score & 0xFFFFFFFF) << 32)


def report_words(settings, sequence, candidates, pursuit, layers):
    """64-bit words of a good report, tlast on the last."""
    atoms = atom_list(pursuit)
    port_maps = [0] * POINTS
    basis_maps = [0] * POINTS
    for q in pursuit.ports:
        for j in pursuit.ports[q]:
            port_maps[q] |= 1 << candidates[q][j]
        for b in pursuit.bases[q]:
            basis_maps[q] |= 1 << b

    words = [
        header_word(pursuit.mask, 0, settings["rank"], len(atoms), sequence,
                    pursuit.score),
        port_maps[0] | port_maps[1] << 32,
        port_maps[2] | port_maps[3] << 32,
        sum(basis_maps[q] << (8 * q) for q in range(POINTS))
        | settings["basis_offset"] << 32,
    ]

    for layer in layers:
        coded = len(layer.codes)
        words.append(layer.strongest | coded << 8)
        words.append(layer.bitmap & (1 << 64) - 1)
        words.append(layer.bitmap >> 64)
        for first in range(0, coded, 8):
            word = 0
            for i, (_, amplitude, phase) in enumerate(layer.codes[first:first + 8]):
                word |= (amplitude << 4 | phase) << (8 * i)
            words.append(word)

    return [(word, n == len(words) - 1) for n, word in enumerate(words)]


def error_words(settings, sequence):
    return [(header_word(0, 1, settings["rank"], 0, sequence, 0), True)]


# reports and streams

@dataclass
class Report:
    """One report with everything the benches may compare against."""
    sequence: int
    settings: dict
    error: bool
    words: list
    picks: list = field(default_factory=list)
    candidates: dict = field(default_factory=dict)
    coef: dict = field(default_factory=dict)
    energy: dict = field(default_factory=dict)
    pursuit: Pursuit = None
    layers: list = field(default_factory=list)


def process_report(samples, settings, candidates, sequence):
    """Run one good report.

    samples[q][p][s] holds the four (hI, hQ) pairs of point q, port p,
    subband s for every enabled point."""
    check_settings(settings)
    kept = {}
    coef = {}
    energy = {}
    for q in points_of(settings["point_enable"]):
        powers = [port_power(samples[q][p]) for p in range(PORTS)]
        kept[q] = select_candidates(powers, candidates)
        coef[q] = [project(samples[q][p], settings["basis_offset"]) for p in kept[q]]
        energy[q] = point_energy(coef[q], settings["scale_shift"])

    pursuit = pursue(energy, settings["point_enable"], settings["port_limit"],
                     settings["basis_limit"], settings["penalty"], settings.get("budget"))
    layers = quantize(coef, pursuit, settings)
    words = report_words(settings, sequence, kept, pursuit, layers)
    return Report(sequence, settings, False, words, pursuit.picks, kept, coef,
                  energy, pursuit, layers)


def split_reports(beats, settings_list):
    """Cut a beat stream into reports.

    Yields (settings, data list, error) for every report that ends with est_tlast.
    A stream that stops inside a report yields nothing for it."""
    position = 0
    for settings in settings_list:
        if position >= len(beats):
            return
        expected = BEATS_PER_POINT * len(points_of(settings["point_enable"]))
        taken = []
        error = None
        while position < len(beats):
            data, last = beats[position]
            position += 1
            taken.append(data)
            if len(taken) == expected:
                error = not last
                break
            if last:
                error = True
                break
        if error is None:
            return
        if len(taken) == expected and error:
            while position < len(beats):
                data, last = beats[position]
                position += 1
                if last:
                    break
            else:
                return
        yield settings, taken, error
    if position < len(beats):
        raise ValueError("more reports in the stream than settings")


def run_stream(beats, settings_list, candidates, first_sequence=0):
    """Run a beat stream and return the Report of every closed report."""
    reports = []
    sequence = first_sequence
    for settings, data, error in split_reports(beats, settings_list):
        if error:
            reports.append(Report(sequence, settings, True, error_words(settings, sequence)))
        else:
            samples = {}
            for n, q in enumerate(points_of(settings["point_enable"])):
                base = n * BEATS_PER_POINT
                samples[q] = [[split_beat(data[base + SUBBANDS * p + s])
                               for s in range(SUBBANDS)] for p in range(PORTS)]
            reports.append(process_report(samples, settings, candidates, sequence))
        sequence = (sequence + 1) & 0xFFFF
    return reports


def process_stream(beats, settings_list, candidates):
    """Expected reports of a beat stream after a core reset.

    beats is a list of (data128, tlast), settings_list the active settings of
    each report in order and candidates the depth K. Returns (reports, picks):
    every report as a list of (word64, tlast), and the picks of every report
    as (mask, point, kind, index) tuples, empty for an error report."""
    reports = run_stream(beats, settings_list, candidates)
    return [report.words for report in reports], [report.picks for report in reports]


# hex files

def read_hex(path):
    """Values of a $readmemh file, skipping // comments and blank lines."""
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_candidates(directory):
    match = re.search(r"//\s*candidates\s+(\d+)",
                      (Path(directory) / "sizes.hex").read_text())
    return int(match.group(1)) if match else None


def report_line(word, last):
    return f"{int(last) << 64 | word:017x}"


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Print the expected report words of a case directory.")
    parser.add_argument("case", help="case directory with beats.hex and settings.hex")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="revision of the settings images (eco adds BUDGET)")
    parser.add_argument("--settings", default="settings.hex",
                        help="settings file in the case directory (default settings.hex)")
    parser.add_argument("--candidates", type=int,
                        help="candidate depth K (default: the value noted in sizes.hex)")
    parser.add_argument("--check", metavar="FILE",
                        help="compare with this report file instead of printing")
    parser.add_argument("--picks", action="store_true",
                        help="print the picks of every report as well")
    args = parser.parse_args(argv)

    directory = Path(args.case)
    candidates = args.candidates or read_candidates(directory)
    if candidates is None:
        parser.error("no candidate depth in sizes.hex, give --candidates")
    beats = [(value & (1 << 128) - 1, bool(value >> 128 & 1))
             for value in read_hex(directory / "beats.hex")]
    settings_list = [image_to_settings(value, args.revision)
                     for value in read_hex(directory / args.settings)]
    reports = run_stream(beats, settings_list, candidates)
    lines = [report_line(word, last) for report in reports for word, last in report.words]

    if args.check:
        expected = [f"{value:017x}" for value in read_hex(directory / args.check)]
        if lines != expected:
            mismatch = next((n for n, pair in enumerate(zip(lines, expected))
                             if pair[0] != pair[1]), min(len(lines), len(expected)))
            print(f"mismatch at word {mismatch}: {len(lines)} words computed, "
                  f"{len(expected)} in {args.check}", file=sys.stderr)
            return 1
        print(f"{len(reports)} reports, {len(lines)} words match {args.check}")
        return 0

    for report in reports:
        print(f"// report {report.sequence}{' error' if report.error else ''}")
        for word, last in report.words:
            print(report_line(word, last))
        if args.picks:
            for mask, point, kind, index in report.picks:
                print(f"// pick {mask} {point} {kind} {index}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
