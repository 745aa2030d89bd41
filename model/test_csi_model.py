import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import csi_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
ECO_CASES = Path(__file__).resolve().parent.parent / "tests" / "cases_eco"
K = 12


# tables

def test_cos_and_sin_tables():
    for t in range(16):
        assert model.COS[t] == round(16384 * math.cos(2 * math.pi * t / 16))
        assert model.SIN[t] == round(16384 * math.sin(2 * math.pi * t / 16))
        assert model.COS[(t + 8) % 16] == -model.COS[t]


def test_default_register_image():
    words = model.settings_to_registers(model.default_settings())
    assert words[:5] == [0xF, 0, 0x408, 0, 0]
    assert words[5:] == [0x40, 0, 0, 0, 0, 0x40, 0, 0]
    assert model.registers_to_settings(words) == model.default_settings()


def test_register_round_trip():
    rng = random.Random(3)
    for _ in range(50):
        settings = gen_cases.settings(
            point_enable=rng.choice([0b0011, 0b0111, 0b1010, 0b1111]),
            rank=rng.randint(1, 2), port_limit=rng.randint(1, 8),
            basis_limit=rng.randint(1, 4), basis_offset=rng.randrange(16),
            scale_shift=rng.randrange(16), penalty=rng.randrange(1 << 20),
            weight=[[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(4)]
                    for _ in range(2)])
        assert model.image_to_settings(model.settings_image(settings)) == settings


def test_eco_register_image():
    words = model.settings_to_registers(model.default_settings("eco"))
    assert len(words) == 14 and words[13] == 0xFF
    assert model.registers_to_settings(words) == model.default_settings("eco")
    assert len(model.settings_to_registers(model.default_settings())) == 13
    for budget in (0, 1, 40, 127, 128, 254, 255):
        settings = gen_cases.settings(rank=2, penalty=99, budget=budget)
        image = model.settings_image(settings)
        assert image >> 13 * 32 == budget
        assert model.image_to_settings(image, "eco") == settings
        assert model.image_to_settings(image)["budget"] is None
    with pytest.raises(ValueError):
        gen_cases.settings(budget=256)


# precision

def test_projection_sum_fits_32_bits_for_every_basis():
    corners = [-32768, 32767]
    for frequency in range(16):
        worst_i = worst_q = 0
        for s in range(16):
            t = frequency * s % 16
            w_i, w_q = model.COS[t], -model.SIN[t]
            worst_i += max(abs((h_i * w_i - h_q * w_q) >> 3)
                           for h_i in corners for h_q in corners)
            worst_q += max(abs((h_i * w_q + h_q * w_i) >> 3)
                           for h_i in corners for h_q in corners)
        assert worst_i < 1 << 31
        assert worst_q < 1 << 31


def test_projection_of_aligned_full_scale_port():
    # signs follow the basis so that every product adds up
    for frequency in (1, 3, 6):
        port = []
        for s in range(16):
            t = frequency * s % 16
            h_i = -32768 if model.COS[t] < 0 else 32767
            h_q = -32768 if model.SIN[t] < 0 else 32767
            port.append([(h_i, h_q)] * 4)
        coef = model.project(port, frequency)
        c_i, c_q = coef[0][0]
        assert -(1 << 31) <= c_i < 1 << 31
        assert abs(c_i) > 1 << 30
        assert model.scale(c_i, 15) == 32767
        assert model.atom_energy([coef[r][0] for r in range(4)], 15) == 4 * 32767 ** 2 >> 16
    assert model.atom_energy([(1 << 30, -(1 << 30))] * 4, 15) == 65535


def test_gains_fit_20_bits_at_full_energy():
    energy = {q: [[65535] * 8 for _ in range(14)] for q in range(4)}
    assert model.column_sums(energy[0]) == [14 * 65535] * 8
    assert 14 * 65535 < 1 << 20
    assert 8 * 65535 < 1 << 19
    result = model.pursue(energy, 0b1111, 8, 4, 0)
    assert result.mask == 0b1111
    assert result.score == 4 * 32 * 65535


def test_overflow_is_reported():
    energy = {q: [[65535] * 8 for _ in range(17)] for q in range(2)}
    with pytest.raises(OverflowError):
        model.pursue(energy, 0b0011, 8, 4, 0)


# ranking

def test_beat_power_reads_signed_upper_bytes():
    assert model.beat_power([(-1, 0x00FF)] + [(0, 0)] * 3) == 1
    assert model.beat_power([(-32768, 32767)] * 4) == 4 * (128 * 128 + 127 * 127)


def test_equal_powers_keep_lower_ports():
    powers = [5] * 32
    powers[20] = 9
    assert model.select_candidates(powers, 12) == [p for p in range(11)] + [20]


def test_beat_round_trip():
    samples = [(-32768, 32767), (1, -1), (-300, 4000), (0, -2)]
    assert model.split_beat(model.join_beat(samples)) == samples


# energy store and coefficient words

def test_energy_words_layout():
    energy = [[j * 8 + b for b in range(8)] for j in range(K)]
    words = model.energy_words(energy)
    assert sorted(words) == list(range(K)) + list(range(16, 25))
    assert words[2] >> 16 * 3 & 0xFFFF == 19
    assert words[2] >> 128 == sum(energy[2])
    assert words[16 + 5] >> 16 * 7 & 0xFFFF == 61
    assert words[16 + 5] >> 16 * K == 0
    assert words[24] >> 32 * 1 & 0xFFFFF == sum(row[1] for row in energy)


def test_coefficient_word_layout():
    coef = [[[(j * 100 + b, -1 - b) for b in range(8)] for _ in range(4)] for j in range(K)]
    words = model.coefficient_words(coef, 1)
    word = words[2][1 << 7 | 5 << 3 | 6]
    assert word & 0xFFFFFFFF == 506
    assert word >> 32 == (-7) & 0xFFFFFFFF


# pursuit

def random_energy(rng, candidates, points=4, top=65535):
    return {q: [[rng.randrange(top) if rng.random() < 0.6 else 0 for _ in range(8)]
                for _ in range(candidates)] for q in range(points)}


def test_captured_energy_is_sum_of_selected_atoms():
    rng = random.Random(11)
    for _ in range(40):
        candidates = rng.randint(8, 14)
        energy = random_energy(rng, candidates, top=rng.choice([50, 4000, 65536]))
        enable = rng.choice([0b0011, 0b0111, 0b1011, 0b1111])
        port_limit, basis_limit = rng.randint(1, 8), rng.randint(1, 4)
        penalty = rng.randrange(1 << 20)
        result = model.pursue(energy, enable, port_limit, basis_limit, penalty)
        for mask in model.subsets(enable):
            ports, bases = result.selections[mask]
            total = sum(energy[q][j][b] for q in ports for j in ports[q] for b in bases[q])
            assert result.captured[mask] == total
            assert result.scores[mask] == total - penalty * len(ports)
            subset_picks = [pick for pick in result.picks if pick[0] == mask]
            assert len(subset_picks) == len(ports) * (port_limit + basis_limit)
            for q in ports:
                assert len(ports[q]) == port_limit
                assert len(bases[q]) == basis_limit
                assert len({pick[2:] for pick in subset_picks if pick[1] == q}) == \
                    port_limit + basis_limit
        assert result.score == max(result.scores.values())
        assert result.mask == min(mask for mask, score in result.scores.items()
                                  if score == result.score)


def test_report_has_336_picks_with_defaults():
    energy = random_energy(random.Random(5), K)
    assert len(model.pursue(energy, 0b1111, 8, 4, 0).picks) == 336


def test_tie_goes_to_lower_point():
    row = [[7] * 8 for _ in range(K)]
    result = model.pursue({0: row, 1: row}, 0b0011, 2, 1, 0)
    assert result.picks[:3] == [(0b0011, 0, "basis", 0), (0b0011, 1, "basis", 0),
                                (0b0011, 0, "port", 0)]
    assert [pick[1] for pick in result.picks] == [0, 1, 0, 0, 1, 1]


def test_tie_goes_to_port_before_basis():
    # with K = 8 a flat point has every row sum equal to every column sum
    flat = [[10] * 8 for _ in range(8)]
    result = model.pursue({0: flat, 1: flat}, 0b0011, 8, 4, 0)
    assert result.picks[0] == (0b0011, 0, "port", 0)


def test_tie_goes_to_lowest_index():
    energy = [[0] * 8 for _ in range(K)]
    energy[3][6] = energy[5][6] = 900
    energy[5][2] = energy[3][2] = 300
    other = [[1] * 8 for _ in range(K)]
    result = model.pursue({0: energy, 1: other}, 0b0011, 1, 2, 0)
    point0 = [pick[2:] for pick in result.picks if pick[1] == 0]
    assert point0 == [("basis", 6), ("port", 3), ("basis", 2)]
    assert result.captured[0b0011] == 1200 + 2


def test_basis_first_then_ports():
    energy = [[0] * 8 for _ in range(K)]
    for j in range(K):
        energy[j][4] = 100
    energy[9][1] = 150
    result = model.pursue({0: energy, 1: energy}, 0b0011, 2, 1, 0)
    point0 = [pick[2:] for pick in result.picks if pick[1] == 0]
    assert point0 == [("basis", 4), ("port", 0), ("port", 1)]
    assert result.captured[0b0011] == 400


# budget

def subset_picks(result, mask):
    return [pick for pick in result.picks if pick[0] == mask]


def atoms_after_each_pick(picks):
    ports, bases = {}, {}
    atoms = []
    for _, q, kind, _ in picks:
        counts = ports if kind == "port" else bases
        counts[q] = counts.get(q, 0) + 1
        atoms.append(sum(ports.get(p, 0) * bases.get(p, 0) for p in range(4)))
    return atoms


def random_report(rng, point_enable, rank):
    settings = gen_cases.settings(point_enable=point_enable, rank=rank,
                                  basis_offset=rng.randrange(16), scale_shift=3,
                                  penalty=rng.randrange(4000), weight=gen_cases.weights(rng, rank))
    samples = {q: gen_cases.sparse_channel(rng, 3, settings["basis_offset"])
               for q in model.points_of(point_enable)}
    return settings, samples


def test_budget_255_gives_base_reports():
    rng = random.Random(23)
    for point_enable in (0b1111, 0b0101, 0b1010):
        for rank in (1, 2):
            settings, samples = random_report(rng, point_enable, rank)
            base = model.process_report(samples, settings, K, 7)
            eco = model.process_report(samples, dict(settings, budget=255), K, 7)
            assert eco.words == base.words
            assert eco.picks == base.picks
            assert len(model.atom_list(base.pursuit)) > 0

    # pursuit alone over many energies, limits and penalties
    for _ in range(60):
        energy = random_energy(rng, rng.randint(8, 14), top=rng.choice([50, 4000, 65536]))
        arguments = (energy, rng.choice([0b0011, 0b1100, 0b0111, 0b1111]), rng.randint(1, 8),
                     rng.randint(1, 4), rng.randrange(1 << 16))
        base = model.pursue(*arguments)
        eco = model.pursue(*arguments, budget=255)
        assert (eco.mask, eco.score, eco.picks, eco.selections) == \
            (base.mask, base.score, base.picks, base.selections)


def test_atoms_never_exceed_budget():
    rng = random.Random(29)
    bound = 0
    for _ in range(150):
        energy = random_energy(rng, rng.randint(8, 14), top=rng.choice([50, 65536]))
        enable = rng.choice([0b0011, 0b0110, 0b1011, 0b1111])
        budget = rng.choice([0, 1, 2, 3, rng.randrange(40), rng.randrange(130), 255])
        result = model.pursue(energy, enable, rng.randint(1, 8), rng.randint(1, 4),
                              rng.randrange(1000), budget)
        for mask in model.subsets(enable):
            atoms = atoms_after_each_pick(subset_picks(result, mask))
            assert all(count <= budget for count in atoms), (budget, atoms)
            bound += bool(atoms) and atoms[-1] == budget
    assert bound > 50


def test_subset_ends_only_when_nothing_is_eligible():
    rng = random.Random(31)
    for _ in range(100):
        energy = random_energy(rng, rng.randint(8, 14))
        enable = rng.choice([0b0011, 0b1101, 0b1111])
        port_limit, basis_limit = rng.randint(1, 8), rng.randint(1, 4)
        budget = rng.randrange(70)
        result = model.pursue(energy, enable, port_limit, basis_limit, 0, budget)
        for mask, (ports, bases) in result.selections.items():
            atoms = sum(len(ports[q]) * len(bases[q]) for q in ports)
            for q in ports:
                assert len(ports[q]) == port_limit or atoms + len(bases[q]) > budget
                assert len(bases[q]) == basis_limit or atoms + len(ports[q]) > budget


def test_budget_zero_selects_no_atom():
    rng = random.Random(37)
    for _ in range(40):
        energy = random_energy(rng, K)
        enable = rng.choice([0b0011, 0b0110, 0b1010, 0b0111, 0b1110, 0b1111])
        penalty = rng.randrange(1 << 16)
        result = model.pursue(energy, enable, rng.randint(1, 8), rng.randint(1, 4), penalty, 0)
        for mask, (ports, bases) in result.selections.items():
            assert result.captured[mask] == 0
            assert result.scores[mask] == -penalty * len(ports)
            for q in ports:
                assert bool(ports[q]) != bool(bases[q])
        assert result.mask == model.subsets(enable)[0]
        assert result.score == -penalty * 2


def test_budget_zero_report_words():
    rng = random.Random(41)
    for point_enable, rank in ((0b1111, 1), (0b1111, 2), (0b0110, 2), (0b1101, 1)):
        settings, samples = random_report(rng, point_enable, rank)
        report = model.process_report(samples, dict(settings, budget=0), K, 300)
        words = [word for word, _ in report.words]
        mask = model.subsets(point_enable)[0]
        assert [last for _, last in report.words] == [False] * (len(words) - 1) + [True]
        assert len(words) == 4 + 3 * rank
        assert words[0] == model.header_word(mask, 0, rank, 0, 300, -settings["penalty"] * 2)
        assert words[0] >> 8 & 0xFF == 0
        assert words[4:] == [0, 0, 0] * rank

        port_maps = [0] * 4
        basis_maps = [0] * 4
        for q in model.points_of(mask):
            assert bool(report.pursuit.ports[q]) != bool(report.pursuit.bases[q])
            for j in report.pursuit.ports[q]:
                port_maps[q] |= 1 << report.candidates[q][j]
            for b in report.pursuit.bases[q]:
                basis_maps[q] |= 1 << b
        assert words[1] == port_maps[0] | port_maps[1] << 32
        assert words[2] == port_maps[2] | port_maps[3] << 32
        assert words[3] == sum(basis_maps[q] << 8 * q for q in range(4)) | \
            settings["basis_offset"] << 32


def limit_energy():
    """Two points whose base picks reach 2 atoms at pick 2, 4 at pick 3 and 8 in all."""
    first = [[0] * 8 for _ in range(K)]
    first[0][0], first[1][0], first[0][1], first[1][1] = 100, 90, 50, 40
    second = [[0] * 8 for _ in range(K)]
    second[0][0] = 10
    return {0: first, 1: second}


LIMIT_PICKS = [(3, 0, "basis", 0), (3, 0, "port", 0), (3, 0, "port", 1), (3, 0, "basis", 1)]


def test_limit_energy_base_picks():
    result = model.pursue(limit_energy(), 0b0011, 2, 2, 0)
    assert result.picks[:4] == LIMIT_PICKS
    assert atoms_after_each_pick(result.picks) == [0, 1, 2, 4, 4, 5, 6, 8]


def test_budget_reached_exactly():
    result = model.pursue(limit_energy(), 0b0011, 2, 2, 0, 4)
    assert result.picks == LIMIT_PICKS + [(3, 1, "port", 0), (3, 1, "port", 1)]
    assert atoms_after_each_pick(result.picks)[-1] == 4
    assert result.captured[3] == 100 + 90 + 50 + 40


def test_budget_one_past_the_pick():
    result = model.pursue(limit_energy(), 0b0011, 2, 2, 0, 3)
    assert result.picks == LIMIT_PICKS[:3] + [(3, 1, "port", 0), (3, 1, "basis", 0)]
    assert atoms_after_each_pick(result.picks)[-1] == 3
    assert result.captured[3] == 100 + 90 + 10


# quantizer

def test_strongest_and_quarter_turns():
    values = [(1000, 0), (0, 1000), (-1000, 0), (0, -1000), (707, 707), (500, 0), (100, 0)]
    layer = model.quantize_layer(values)
    assert layer.strongest == 0
    codes = {atom: (amplitude, phase) for atom, amplitude, phase in layer.codes}
    assert codes[0] == (7, 0)
    assert codes[1] == (7, 4)
    assert codes[2] == (7, 8)
    assert codes[3] == (7, 12)
    assert codes[4] == (6, 2)
    assert codes[5] == (5, 0)
    assert 6 not in codes
    assert layer.bitmap == 0b0111111


def test_phase_is_relative_to_strongest():
    values = [(10, 0), (0, -3000), (3000, 0), (0, 2999)]
    layer = model.quantize_layer(values)
    assert layer.strongest == 1
    codes = {atom: phase for atom, _, phase in layer.codes}
    assert codes == {1: 0, 2: 4, 3: 8}


def test_phase_sectors():
    for step in range(16):
        angle = 2 * math.pi * step / 16 + 0.05
        value = (round(20000 * math.cos(angle)), round(20000 * math.sin(angle)))
        assert model.phase_code(value, (20000, 0)) == step


def test_amplitude_steps():
    peak = 1 << 20
    assert model.amplitude_code(peak, peak) == 7
    assert model.amplitude_code(peak // 2, peak) == 6
    assert model.amplitude_code(peak // 2 - 1, peak) == 5
    assert model.amplitude_code(peak // 64, peak) == 1
    assert model.amplitude_code(peak // 64 - 1, peak) == 0
    assert model.amplitude_code(0, 0) == 0


def test_first_of_equal_powers_is_strongest():
    layer = model.quantize_layer([(3, 4), (5, 0), (0, 5)])
    assert layer.strongest == 0


# reports

def zero_report(settings, last=True):
    count = model.BEATS_PER_POINT * len(model.points_of(settings["point_enable"]))
    beats = [(0, False)] * count
    beats[-1] = (0, last)
    return beats


def test_header_layout():
    word = model.header_word(0b0101, 0, 2, 16, 65537, -5)
    assert word & 0xF == 0b0101
    assert word >> 4 & 1 == 0
    assert word >> 5 & 1 == 1
    assert word >> 8 & 0xFF == 16
    assert word >> 16 & 0xFFFF == 1
    assert word >> 32 == (-5) & 0xFFFFFFFF


def test_error_reports_keep_order_and_sequence():
    two = gen_cases.settings(point_enable=0b0011, rank=2)
    one = gen_cases.settings(point_enable=0b0101, rank=1)
    early = zero_report(two)[:700]
    early[-1] = (0, True)
    late = zero_report(one, last=False) + [(1, False)] * 4 + [(2, True)]
    beats = zero_report(two) + early + late + [(3, True)] + zero_report(one)
    reports, picks = model.process_stream(beats, [two, two, one, two, one], K)

    assert len(reports) == 5
    assert [len(words) for words in reports[1:4]] == [1, 1, 1]
    assert reports[1] == [(1 << 16 | 1 << 5 | 1 << 4, True)]
    assert reports[2] == [(2 << 16 | 1 << 4, True)]
    assert reports[3] == [(3 << 16 | 1 << 5 | 1 << 4, True)]
    assert picks[1] == picks[2] == picks[3] == []
    assert reports[4][0][0] >> 16 & 0xFFFF == 4
    assert reports[4][0][0] >> 4 & 1 == 0
    assert [last for _, last in reports[4]] == [False] * (len(reports[4]) - 1) + [True]


def test_unfinished_report_gives_no_words():
    two = gen_cases.settings(point_enable=0b0011)
    reports, _ = model.process_stream(zero_report(two)[:100], [two], K)
    assert reports == []


def test_word_count_and_tlast():
    case = gen_cases.build("commit", K)
    for report in model.run_stream(case["beats"], case["settings"], K):
        coded = [len(layer.codes) for layer in report.layers]
        assert len(report.words) == 4 + sum(3 + -(-c // 8) for c in coded)
        assert [last for _, last in report.words][-1]
        assert sum(last for _, last in report.words) == 1
        header = report.words[0][0]
        assert header >> 8 & 0xFF == len(model.atom_list(report.pursuit))
        for q in range(4):
            if not report.pursuit.mask >> q & 1:
                assert report.words[1 + q // 2][0] >> (32 * (q % 2)) & 0xFFFFFFFF == 0


# directed score case

def pursue_counting_unpaired(energy, point_enable, port_limit, basis_limit, penalty):
    """Pursuit that wrongly adds every pick's gain, even with nothing of the other kind."""
    best = None
    for mask in model.subsets(point_enable):
        points = model.points_of(mask)
        captured = 0
        for q in points:
            rows = energy[q]
            port_gain = [sum(row) for row in rows]
            basis_gain = [sum(row[b] for row in rows) for b in range(8)]
            ports, bases = set(), set()
            while len(ports) < port_limit or len(bases) < basis_limit:
                options = []
                if len(ports) < port_limit:
                    options += [(-port_gain[j], 0, j) for j in range(len(rows)) if j not in ports]
                if len(bases) < basis_limit:
                    options += [(-basis_gain[b], 1, b) for b in range(8) if b not in bases]
                gain, kind, index = min(options)
                captured -= gain
                if kind == 0:
                    for b in range(8):
                        basis_gain[b] = rows[index][b] + (basis_gain[b] if ports else 0)
                    ports.add(index)
                else:
                    for j in range(len(rows)):
                        port_gain[j] = rows[j][index] + (port_gain[j] if bases else 0)
                    bases.add(index)
        score = captured - penalty * len(points)
        if best is None or score > best[1]:
            best = (mask, score)
    return best


def test_score_case_keeps_two_points():
    case = gen_cases.build("score", K)
    reports = model.run_stream(case["beats"], case["settings"], K)
    assert len(reports) == 2
    for report in reports:
        settings = report.settings
        assert settings["point_enable"] == 0b0111
        assert all(e == 100 for row in report.energy[2] for e in row)
        assert report.candidates[2] == list(range(K))

        arguments = (report.energy, settings["point_enable"], settings["port_limit"],
                     settings["basis_limit"], settings["penalty"])
        assert model.pursue(*arguments).mask == 0b0011
        assert pursue_counting_unpaired(*arguments)[0] == 0b0111
        assert report.words[0][0] & 0xF == 0b0011


# generated files

@pytest.mark.parametrize("name, settings, report", [
    ("score", "settings.hex", "report.hex"),
    ("malformed", "settings.hex", "report.hex"),
    ("registers", "settings.hex", "report.hex"),
    ("reset_ctrl", "settings.hex", "report.hex"),
    ("reset_ctrl", "settings_b.hex", "report_alt.hex"),
])
def test_case_files_match_model(name, settings, report):
    directory = CASES / name
    assert (directory / "beats.hex").exists(), f"{directory} not generated"
    if settings == "settings_b.hex":
        # settings_b holds only B, and reports 0 and 1 ran with A
        images = model.read_hex(directory / "settings.hex")[:2] + \
            model.read_hex(directory / "settings_b.hex")[2:]
        settings_list = [model.image_to_settings(image) for image in images]
        beats = [(value & (1 << 128) - 1, bool(value >> 128 & 1))
                 for value in model.read_hex(directory / "beats.hex")]
        reports, _ = model.process_stream(beats, settings_list,
                                          model.read_candidates(directory))
        lines = [model.report_line(word, last) for words in reports for word, last in words]
        assert lines == [f"{value:017x}" for value in model.read_hex(directory / report)]
    else:
        assert model.main([str(directory), "--settings", settings, "--check", report]) == 0


@pytest.mark.parametrize("name", ["zero_one", "early_two", "sequence"])
def test_eco_case_files_match_model(name):
    directory = ECO_CASES / name
    assert (directory / "beats.hex").exists(), f"{directory} not generated"
    assert model.main([str(directory), "--revision", "eco", "--check", "report.hex"]) == 0


def test_case_files_start_with_generated_line():
    paths = list(CASES.glob("*/*")) + list(ECO_CASES.glob("*/*"))
    assert len(paths) > 50
    for path in paths:
        assert path.read_text().splitlines()[0] == gen_cases.GENERATED, path
