import subprocess
import sys
from fractions import Fraction
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gpm_model as gm  # noqa: E402

CASES = ("gpm_mixed", "shapes_all", "extremes", "ties", "near_ties")


# blend rounding

@pytest.mark.parametrize("code, p0, p1, sample", [
    (8, 8, 0, 512),
    (8, 24, 0, 514),
    (8, 40, 0, 514),
    (3, 48, -16, 512),
    (3, 96, 32, 516),
    (9, 8, 8, 512),
    (9, 24, 24, 514),
    (1, 63, 0, 512),
    (1, 65, 0, 513),
    (5, 1000, 2000, 598),
])
def test_blend_rounds_to_nearest_even(code, p0, p1, sample):
    assert gm.blend(code, p0, p1) == sample


@pytest.mark.parametrize("code, p0, p1, sample", [
    (8, -8, 0, 512),
    (8, -24, 0, 510),
    (8, -40, 0, 510),
    (1, -63, 0, 512),
    (1, -65, 0, 511),
    (13, -300, 40, 480),
])
def test_blend_negative(code, p0, p1, sample):
    assert gm.blend(code, p0, p1) == sample


@pytest.mark.parametrize("code, p0, p1, sample", [
    (8, -8192, 0, 0),
    (8, -8184, 0, 0),
    (15, -8192, 8191, 0),
    (0, 0, 8168, 1022),
    (0, 0, 8176, 1023),
    (0, 0, 8184, 1023),
    (8, 8191, 0, 1023),
    (15, 8191, -8192, 1023),
])
def test_blend_saturates(code, p0, p1, sample):
    assert gm.blend(code, p0, p1) == sample


@pytest.mark.parametrize("code, p0, p1, sample", [
    (9, -128, 640, 498),
    (10, 200, 1000, 512),
    (11, 100, 300, 514),
    (12, 1280, 256, 624),
    (14, 40, 32, 515),
    (15, 64, -64, 523),
])
def test_blend_codes_above_eight(code, p0, p1, sample):
    assert gm.blend(code, p0, p1) == sample


def test_blend_against_exact_fractions():
    # round() of a Fraction rounds halves to even
    values = list(range(-8192, -8000, 7)) + list(range(-200, 200, 3)) + list(range(8000, 8192, 7))
    for code in range(16):
        for p0 in values[::5]:
            for p1 in values:
                exact = round(Fraction(code * p0 + (8 - code) * p1, 128)) + 512
                assert gm.blend(code, p0, p1) == min(1023, max(0, exact))


def test_cost_of_flat_template():
    assert gm.mode_cost([5] * 16, [0] * 16, [0] * 16, [500] * 16) == 192


def test_largest_cost_fits_17_bits():
    assert gm.mode_cost([15] * 128, [8191] * 128, [8191] * 128, [0] * 128) == 130944


# ranking

def test_rank_ties_go_to_lower_mode():
    costs = [100] * 64
    costs[40] = 5
    costs[10] = 5
    ranked = gm.rank_modes(costs)
    assert ranked[:4] == [10, 40, 0, 1]
    assert ranked[31] == 30
    assert len(ranked) == 32


def test_rank_equal_costs_across_groups():
    costs = [9] * 64
    for mode in (35, 3, 19):
        costs[mode] = 7
    assert gm.rank_modes(costs)[:5] == [3, 19, 35, 0, 1]


def test_rank_all_equal_selects_index():
    costs = [321] * 64
    assert gm.rank_modes(costs) == list(range(32))
    assert gm.select_mode(costs, 0) == 0
    assert gm.select_mode(costs, 31) == 31


def test_rank_tie_at_the_cut():
    costs = [50] * 60 + [1] * 4
    ranked = gm.rank_modes(costs)
    assert ranked[:4] == [60, 61, 62, 63]
    assert ranked[31] == 27


def test_rank_descending_costs():
    costs = [63 - mode for mode in range(64)]
    assert gm.select_mode(costs, 31) == 32


# descriptor, result, errors

def test_descriptor_fields():
    word = gm.encode_descriptor(2, 1, 17, 300, 0x3FFF)
    assert word == 0xFFFE5916
    assert gm.decode_descriptor(word) == {"wcode": 2, "hcode": 1, "index": 17, "tag": 300, "reserved": 0x3FFF}


def test_result_word():
    assert gm.result_word(37, 0x1A5, True) == 0xE965
    assert gm.result_word(9, 0x1A5, False) == 0x6949
    assert gm.decode_result(0xE965) == {"mode": 37, "tag": 0x1A5, "error": 1}


def test_error_flag():
    assert not gm.cu_error(2, 2, 2)
    assert gm.cu_error(2, 2, 3)
    assert gm.cu_error(3, 2, 2)
    assert gm.cu_error(2, 3, 2)
    assert not gm.cu_error(16, 16, 16)
    assert gm.cu_error(16, 16, 16, pred_cut=True)
    assert gm.cu_error(16, 16, 16, recon_cut=True)


def test_stream_cut_at_16_beats():
    lasts = [False, True] + [False] * 17 + [True] + [False, False, True]
    assert gm.store_stream(lasts) == [(0, 2, False), (2, 16, True), (20, 3, False)]


def test_stream_missing_last():
    assert gm.store_stream([False] * 40) == [(0, 16, True)]
    assert gm.store_stream([False] * 15 + [True]) == [(0, 16, False)]


# beats

def test_pred_beat_ignores_unused_bits():
    p0, p1 = gm.unpack_pred_beat(0x20002000_4000C001_FFFFFFFF)
    assert p0[:3] == [-1, 1, -8192]
    assert p1[:3] == [-1, 0, -8192]


def test_pred_beat_round_trip_with_junk():
    p0 = [-8192, -1, 0, 1, 8191, -300, 4000, 17]
    p1 = [8191, 0, -1, -8192, 5, 6, -7, 8]
    word = gm.pack_pred_beat(p0, p1, [15, 5, 10, 3, 12, 0, 9, 6])
    assert word >> 256 == 0
    assert gm.unpack_pred_beat(word) == (p0, p1)


def test_recon_beat():
    assert gm.unpack_recon_beat(0x3FF << 70 | 0x201) == [513, 0, 0, 0, 0, 0, 0, 1023]


# weight store layout

def test_shape_bases():
    bases = [gm.shape_base(shape) for shape in range(16)]
    assert bases == [0, 4, 10, 20, 38, 44, 52, 64, 84, 94, 106, 122, 146, 164, 184, 208]
    assert gm.shape_base(16) == 240


def test_weight_location_16_lanes():
    assert gm.weight_location(0, 17, 5) == (1, 1, 5)
    assert gm.weight_location(1, 35, 5) == (3, 7, 5)
    assert gm.weight_location(15, 63, 127) == (15, 239, 15)


def test_weight_location_8_lanes():
    assert gm.weight_location(1, 35, 5, lanes=8) == (11, 4, 5)
    assert gm.weight_location(0, 8, 0, lanes=8) == (0, 1, 0)
    assert gm.weight_location(0, 32, 0, lanes=8) == (8, 0, 0)
    assert gm.weight_location(15, 63, 127, lanes=8) == (15, 239, 15)


def test_pack_single_weight():
    table = [[[0] * gm.template_length(shape) for _ in range(64)] for shape in range(16)]
    table[2][20][3] = 0xB
    image = gm.pack_weights(table)
    assert image[4][12] == 0xB << 44
    assert sum(word != 0 for words in image for word in words) == 1


@pytest.mark.parametrize("lanes", [8, 16])
def test_pack_round_trip(lanes):
    table = gm.gpm_weight_table()
    assert gm.unpack_weights(gm.pack_weights(table, lanes), lanes) == table


# whole CUs through the case format

def ladder_table():
    # mode m uses code m % 16 on every sample
    return [[[mode % 16] * gm.template_length(shape) for mode in range(64)] for shape in range(16)]


def run_through_file(unit):
    table = ladder_table()
    lines = gm.case_lines(gm.pack_weights(table), [unit], table)
    image, records = gm.parse_case("\n".join(lines) + "\n")
    descriptor, parsed, expected = records[0]
    assert expected == parsed.result(gm.unpack_weights(image))
    return parsed.costs(gm.unpack_weights(image)), expected


def test_cu_8x8():
    unit = gm.CodingUnit(0, 5, 0x1A5, [0] * 16, [1024] * 16, [512] * 16, junk=[15] * 16)
    costs, expected = run_through_file(unit)
    assert costs[8] == 0
    assert costs[15] == 896
    assert costs[0] == 1024
    assert expected == 0x6949
    assert [gm.select_mode(costs, index) for index in (0, 4, 12, 31)] == [8, 7, 6, 28]


def test_cu_64x64():
    unit = gm.CodingUnit(15, 31, 0, [0] * 128, [1024] * 128, [512] * 128)
    costs, expected = run_through_file(unit)
    assert costs[9] == 1024
    assert costs[47] == 7168
    assert expected == 28


# cycles

@pytest.mark.parametrize("shape, lanes, cycles", [
    (0, 16, 8),
    (1, 16, 12),
    (10, 16, 32),
    (15, 16, 64),
    (0, 8, 16),
    (10, 8, 64),
    (15, 8, 128),
])
def test_cycles_per_cu(shape, lanes, cycles):
    assert gm.cu_cycles(shape, lanes) == cycles
    assert gm.sustained_cycles_per_cu(shape, lanes) == cycles


def test_stream_and_latency():
    assert gm.stream_cycles([15, 0]) == 72
    assert gm.LATENCY_MAX == 21


# geometric partition weights

def test_gpm_weights_hand_values():
    assert [gm.gpm_weight(0, 0, i) for i in range(16)] == [1, 2, 3, 4, 4, 5, 6, 7] + [0] * 8
    assert [gm.gpm_weight(2, 0, i) for i in range(16)] == [0, 0, 1, 2, 3, 4, 4, 5] + [0] * 8
    assert [gm.gpm_weight(32, 0, i) for i in range(16)] == [7, 6, 5, 4, 4, 3, 2, 1] + [8] * 8


def test_gpm_weights_complementary():
    for shape in range(16):
        for angle in range(8):
            for position in range(gm.template_length(shape)):
                a = gm.gpm_weight(4 * angle, shape, position)
                b = gm.gpm_weight(4 * angle + 32, shape, position)
                assert a + b == 8


# committed cases

def test_cases_match_generator(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "make_cases.py"), "--output", str(tmp_path)],
                   check=True, capture_output=True)
    for name in CASES:
        assert (tmp_path / f"{name}.hex").read_bytes() == (ROOT / "tests" / "cases" / f"{name}.hex").read_bytes()


@pytest.mark.parametrize("name", CASES)
def test_case_file_format(name):
    lines = (ROOT / "tests" / "cases" / f"{name}.hex").read_text().split("\n")
    assert lines.pop() == ""
    assert all(0 < len(line) <= 64 for line in lines)
    image, records = gm.parse_case("\n".join(lines))
    assert len(records) == int(lines[0], 16) < (256 if name == "near_ties" else 60)
    assert all(not expected >> 15 for _, _, expected in records)
    indices = {unit.index for _, unit, _ in records}
    if name != "ties":
        assert {0, 31} <= indices


def test_case_coverage():
    records = {name: gm.parse_case((ROOT / "tests" / "cases" / f"{name}.hex").read_text()) for name in CASES}
    shapes = [unit.shape for _, unit, _ in records["shapes_all"][1]]
    assert sorted(shapes) == list(range(16))
    table = gm.unpack_weights(records["shapes_all"][0])
    assert max(code for modes in table for codes in modes for code in codes) == 15
    table = gm.unpack_weights(records["gpm_mixed"][0])
    assert table == gm.gpm_weight_table()


# The near-tie case must make every compare-exchange element of the rank swap keys that agree above bit 6,
# and show at its entry the compare of bits 6 to 3 stuck at 0 in sort layer 2, channel 3 (mutant 30 of the
# 16-lane runs, 29 of the derivative's), which the all-equal ties case cannot.
SURVIVOR_30 = ("sort.2.3", "less", 4, 0)


def near_tie_coverage(name):
    import rank_network as rn
    image, records = gm.parse_case((ROOT / "tests" / "cases" / f"{name}.hex").read_text())
    return rn.coverage(gm.unpack_weights(image), [unit for _, unit, _ in records])


def test_near_ties_reach_every_element():
    import rank_network as rn
    shown, swaps = near_tie_coverage("near_ties")
    assert swaps == set(rn.NAMES)
    assert SURVIVOR_30 in shown
    assert len(shown) >= 900


def test_ties_case_misses_survivor_30():
    # the coverage check fails on the old tie case, whose equal costs never make an element swap
    shown, swaps = near_tie_coverage("ties")
    assert SURVIVOR_30 not in shown
    assert not any(name.startswith("sort.2.3") for name in swaps)


def test_check_command_passes():
    paths = [str(ROOT / "tests" / "cases" / f"{name}.hex") for name in CASES]
    assert gm.main(["check"] + paths) == 0


def test_check_command_fails_on_bad_files(tmp_path):
    lines = (ROOT / "tests" / "cases" / "shapes_all.hex").read_text().split("\n")
    wrong = list(lines)
    wrong[-2] = f"{int(wrong[-2], 16) ^ 1:04x}"
    (tmp_path / "wrong.hex").write_text("\n".join(wrong))
    (tmp_path / "short.hex").write_text("\n".join(lines[:-3]))
    (tmp_path / "blank.hex").write_text("\n".join(lines[:5] + [""] + lines[5:]))
    for name in ("wrong", "short", "blank", "missing"):
        assert gm.main(["check", str(tmp_path / f"{name}.hex")]) == 1
