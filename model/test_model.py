# Hand-worked checks of the reference model.

import shutil
from pathlib import Path

import pytest

import caltrg_model as m

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def table_word(pedestal, gain):
    return (gain << 16) | pedestal


def flat_tables(pedestal=0, gain=0x1000):
    return [[table_word(pedestal, gain)] * m.TABLE_WORDS for _ in range(m.LANES)]


def event_from_energies(energies):
    """Beats whose range 0 ADC equals each end's energy (with flat unit-gain tables)."""
    adc = [[None] * m.CRYSTALS for _ in range(m.LAYERS)]
    for z in range(m.LAYERS):
        for i in range(m.CRYSTALS):
            minus, plus = energies[z][i]
            adc[z][i] = [[minus, 0, 0, 0], [plus, 0, 0, 0]]
    return m.pack_event(adc)


def split(layer_energies):
    """Put a whole crystal energy on the minus end."""
    return [[(e, 0) for e in row] for row in layer_energies]


def zeros():
    return [[0] * m.CRYSTALS for _ in range(m.LAYERS)]


# Calibration

def test_interface_calibration_example():
    end = m.calibrate_end([1000, 0, 0, 0], [table_word(0x0640, 0x1800)] * 4, 0, 0xFFF)
    assert end["range"] == 0
    assert end["d"] == 14400
    assert end["q"] == 88_473_600
    assert end["energy"] == 1350


def test_rounding_half_away_from_zero():
    # Gain 0.5 with pedestal 0 gives exactly adc/2
    assert m.end_energy(1, 0, 0x0800) == 1
    assert m.end_energy(3, 0, 0x0800) == 2
    assert m.end_energy(5, 0, 0x0800) == 3
    assert m.end_energy(4, 0, 0x0800) == 2
    # Just below one half (q = 32752)
    assert m.end_energy(1, 0, 0x07FF) == 0


def test_nonpositive_difference_gives_zero():
    assert m.end_energy(6, 0x0064, 0x1000) == 0
    assert m.end_energy(5, 0x0050, 0xFFFF) == 0
    assert m.end_energy(0, 0x0010, 0x1000) == 0
    assert m.end_energy(4095, 0xFFFF, 0xFFFF) == 0
    assert m.end_energy(4095, 0x0000, 0x0000) == 0


def test_end_maximum_and_crystal_saturation():
    assert m.end_energy(4095, 0, 0xFFFF) == 65519
    assert m.add_sat(65519, 65519) == 65535
    assert m.add_sat(65000, 535) == 65535
    assert m.add_sat(65000, 534) == 65534


def test_range_choice():
    assert m.select_range([0x7FF, 0, 0, 0], 0x800) == 0
    assert m.select_range([0x800, 0x7FF, 0, 0], 0x800) == 1
    assert m.select_range([0x900, 0x900, 0x100, 0], 0x800) == 2
    assert m.select_range([0x900, 0x900, 0x900, 0x900], 0x800) == 3
    assert m.select_range([0x900, 0x100, 0x900, 0x100], 0x800) == 1
    assert m.select_range([0, 0, 0, 0], 0) == 3
    assert m.select_range([0xFFE, 0, 0, 0], 0xFFF) == 0
    assert m.select_range([0xFFF, 0xFFE, 0, 0], 0xFFF) == 1


def test_table_word_address():
    # Word 4b + r of the lane's own table
    tables = [[table_word(0, 0)] * m.TABLE_WORDS for _ in range(m.LANES)]
    tables[2][4 * 13 + 1] = table_word(0x0100, 0x2000)
    end = m.calibrate_end([0xFFF, 100, 0, 0], tables[2], 13, 0xFFF)
    assert (end["range"], end["pedestal"], end["gain"]) == (1, 0x0100, 0x2000)
    assert end["energy"] == 2 * (100 - 16)


def test_beat_layout():
    adc = [[[[0] * 4, [0] * 4] for _ in range(m.CRYSTALS)] for _ in range(m.LAYERS)]
    adc[1][3][1][2] = 0xABC
    adc[1][2][0][0] = 0x123
    beats = m.pack_event(adc)
    assert beats[7] == (0xABC << (48 * 3 + 24)) | 0x123
    assert m.unpack_event(beats) == adc
    assert m.run_event(adc, flat_tables())["word"] == m.run_event(beats, flat_tables())["word"]


# Layer results

def test_centroid():
    assert m.centroid(0, 0) == 0
    assert m.centroid(5 * 700, 700) == 5 * 256
    assert m.centroid(1, 3) == 85
    assert m.centroid(2 * 10 + 3 * 10, 20) == 2 * 256 + 128
    assert m.centroid(11 * 65535 * 12, 65535 * 12) == 2816


def test_peak_first_of_equals():
    energies = zeros()
    assert m.find_peak(energies) == (0, 0)
    energies[6][1] = 100
    energies[2][5] = 100
    assert m.find_peak(energies) == (2, 5)
    energies[2][3] = 100
    assert m.find_peak(energies) == (2, 3)
    energies[7][11] = 101
    assert m.find_peak(energies) == (7, 11)


# Fit

def test_fit_two_layer_view():
    # Layers 2 and 4 of the x view, the line runs through both centroids
    view = m.fit_view([0, 1000, 3000, 0], [0, 300, 728, 0], (0, 2, 4, 6))
    assert view["D"] == 4 * 1000 * 3000
    assert view["Ns"] == 2 * 1000 * 3000 * (728 - 300)
    assert view["Ni"] == 4 * 1000 * 3000 * (2 * 300 - 728)
    assert (view["slope"], view["intercept"]) == (214, -128)
    assert (view["x_first"], view["x_last"]) == (-128, 1156)
    assert view["valid"] and view["contained"]

    view = m.fit_view([0, 1000, 3000, 0], [0, 300, 729, 0], (0, 2, 4, 6))
    assert (view["slope"], view["intercept"]) == (214, -129)
    assert view["x_first"] == -129
    assert view["valid"] and not view["contained"]


def test_fit_upper_containment_edge():
    view = m.fit_view([0, 500, 500, 0], [0, 1056, 2000, 0], (0, 2, 4, 6))
    assert (view["slope"], view["intercept"], view["x_last"]) == (472, 112, 2944)
    assert view["contained"]
    view = m.fit_view([0, 500, 500, 0], [0, 1057, 2001, 0], (0, 2, 4, 6))
    assert view["x_last"] == 2945
    assert not view["contained"]


def test_fit_equal_weights_on_a_line():
    view = m.fit_view([1000] * 4, [512, 640, 768, 896], (0, 2, 4, 6))
    assert (view["S"], view["Sz"], view["Szz"]) == (4000, 12000, 56000)
    assert (view["Sx"], view["Szx"]) == (2_816_000, 9_728_000)
    assert view["D"] == 80_000_000
    assert view["Ns"] == 5_120_000_000
    assert view["Ni"] == 40_960_000_000
    assert (view["slope"], view["intercept"]) == (64, 512)
    assert view["q34"] == 4


def test_fit_truncates_toward_zero():
    # Ns = -3212 and Ni = 21656 over D = 80
    view = m.fit_view([1, 1, 1, 1], [301, 100, 200, 0], (0, 2, 4, 6))
    assert (view["D"], view["Ns"], view["Ni"]) == (80, -3212, 21656)
    assert (view["slope"], view["intercept"]) == (-40, 270)
    assert view["q34"] == -3


def test_fit_y_view_depths():
    view = m.fit_view([0, 200, 200, 0], [0, 300, 730, 0], (1, 3, 5, 7))
    assert (view["slope"], view["intercept"]) == (215, -345)
    assert (view["x_first"], view["x_last"]) == (-130, 1160)
    assert not view["contained"]


def test_fit_needs_two_weighted_layers():
    view = m.fit_view([0, 0, 5000, 0], [0, 0, 1024, 0], (0, 2, 4, 6))
    assert not view["valid"]
    assert (view["D"], view["slope"], view["intercept"]) == (0, 0, 0)
    assert not view["contained"]


def test_slope_q34_saturation():
    steep = m.fit_view([900, 900, 0, 0], [0, 2816, 0, 0], (0, 2, 4, 6))
    assert steep["slope"] == 1408
    assert steep["q34"] == 63
    steep = m.fit_view([900, 900, 0, 0], [2816, 0, 0, 0], (0, 2, 4, 6))
    assert steep["slope"] == -1408
    assert steep["q34"] == -64
    assert [m.to_q34(s) for s in (1007, 1008, 1023, 1024, -1, -16, -17, -1024, -1025)] == \
        [62, 63, 63, 63, -1, -1, -2, -64, -64]


def test_sat16_beyond_centroid_range():
    # Centroids stop at 2816, so only out-of-range inputs reach the clamp
    view = m.fit_view([1, 1, 0, 0], [0, 70000, 0, 0], (0, 2, 4, 6))
    assert view["slope"] == 32767
    view = m.fit_view([1, 1, 0, 0], [70000, 0, 0, 0], (0, 2, 4, 6))
    assert (view["slope"], view["intercept"]) == (-32768, 32767)


def test_zero_layer_has_no_weight_but_counts_at_threshold_zero():
    energies = zeros()
    for z in (0, 2, 4):
        energies[z][5] = 300
    energies[1][2] = 400
    beats = event_from_energies(split(energies))
    result = m.run_event(beats, flat_tables(), {"layer_threshold": 0})
    assert result["W"][6] == 0
    assert result["weights"] == [300, 400, 300, 0, 300, 0, 0, 0]
    assert result["fields"]["layer_count"] == 8
    assert result["views"]["x"]["valid"]
    assert not result["views"]["y"]["valid"]


# Whole event

def build_shower():
    energies = zeros()
    for z in range(m.LAYERS):
        centre = 3 + (z // 2) if z % 2 == 0 else 8 - (z // 2)
        energies[z][centre] = 1000 + 100 * z
        energies[z][centre + 1] = 500
    return energies


def test_whole_event_word():
    energies = build_shower()
    beats = event_from_energies(split(energies))
    result = m.run_event(beats, flat_tables(), {})

    assert result["E"] == energies
    assert result["W"] == [1500 + 100 * z for z in range(m.LAYERS)]
    assert result["T"] == 12000 + 2800
    assert result["x"][0] == (256 * (3 * 1000 + 4 * 500)) // 1500
    assert (result["peak_layer"], result["peak_crystal"]) == (7, 5)

    x_view = result["views"]["x"]
    y_view = result["views"]["y"]
    assert x_view["valid"] and y_view["valid"]
    assert x_view["slope"] > 0 > y_view["slope"]

    fields = result["fields"]
    assert fields["energy"] == 0b01
    assert fields["layer_count"] == 8
    assert fields["in_cone"] == (abs(x_view["slope"]) <= 0x100 and abs(y_view["slope"]) <= 0x100)
    word = result["word"]
    assert word & 0x3 == 0b01
    assert (word >> 2) & 0x3 == 0b11
    assert (word >> 7) & 0x7 == 7
    assert (word >> 10) & 0xF == 5
    assert (word >> 14) & 0xF == 8
    assert (word >> 18) & 0x7F == x_view["q34"] & 0x7F
    assert (word >> 25) & 0x7F == y_view["q34"] & 0x7F
    assert m.decode_word(word)["q34_y"] == y_view["q34"]


def test_readout_word_layout():
    ends = [[(0, 0)] * m.CRYSTALS for _ in range(m.LAYERS)]
    ends[3][4] = (3000, 1660)
    ends[3][5] = (4000, 2844)
    result = m.run_event(event_from_energies(ends), flat_tables(), {})
    assert result["readout"][3 * 6 + 2] == 0x1ABC1234
    assert sum(result["readout"]) == 0x1ABC1234


def test_energy_thresholds_inclusive():
    energies = build_shower()
    beats = event_from_energies(split(energies))
    total = m.run_event(beats, flat_tables(), {})["T"]
    word = m.run_event(beats, flat_tables(), {"threshold_low": total, "threshold_high": total + 1})["word"]
    assert word & 0x3 == 0b01
    word = m.run_event(beats, flat_tables(), {"threshold_low": 0, "threshold_high": total})["word"]
    assert word & 0x3 == 0b11
    word = m.run_event(beats, flat_tables(), {"threshold_low": total + 1})["word"]
    assert word & 0x3 == 0b00


def test_high_and_in_cone_need_the_low_bit():
    beats = event_from_energies(split(build_shower()))
    total = m.run_event(beats, flat_tables(), {})["T"]
    scan = {"threshold_high": total - 1, "slope_limit": 0xFFFF}
    assert m.run_event(beats, flat_tables(), dict(scan, threshold_low=total + 1))["word"] & 0x13 == 0
    assert m.run_event(beats, flat_tables(), dict(scan, threshold_low=total))["word"] & 0x13 == 0x13
    word = m.run_event(beats, flat_tables(), {"threshold_low": total, "threshold_high": total + 1, "slope_limit": 0xFFFF})["word"]
    assert word & 0x13 == 0x11


def test_in_cone_limit_inclusive():
    beats = event_from_energies(split(build_shower()))
    result = m.run_event(beats, flat_tables(), {})
    steepest = max(abs(result["views"][v]["slope"]) for v in m.VIEWS)
    assert m.run_event(beats, flat_tables(), {"slope_limit": steepest})["fields"]["in_cone"]
    assert not m.run_event(beats, flat_tables(), {"slope_limit": steepest - 1})["fields"]["in_cone"]


def test_layer_threshold_equal_to_layer_sum():
    beats = event_from_energies(split(build_shower()))
    result = m.run_event(beats, flat_tables(), {"layer_threshold": 1500})
    assert result["fields"]["layer_count"] == 8
    result = m.run_event(beats, flat_tables(), {"layer_threshold": 1501})
    assert result["fields"]["layer_count"] == 7
    assert result["weights"][0] == 0


def test_config_fields_are_masked_to_register_width():
    beats = event_from_energies(split(build_shower()))
    plain = m.run_event(beats, flat_tables(), {"sat_level": 0xFFF})
    wide = m.run_event(beats, flat_tables(), {"sat_level": 0x1FFF})
    assert plain["word"] == wide["word"]


# Committed cases

@pytest.mark.parametrize("name", ["random", "corners", "config"])
def test_committed_case_matches_model(name):
    directory = CASES / name
    if not directory.exists():
        pytest.fail(f"{directory} is missing, run tests/gen_cases.py")
    assert m.check_case(directory) == []


def test_case_check_catches_a_changed_word(tmp_path):
    copy = tmp_path / "random"
    shutil.copytree(CASES / "random", copy)
    words = (copy / "expect_word.hex").read_text().split()
    words[3] = f"{int(words[3], 16) ^ 0x10:08x}"
    (copy / "expect_word.hex").write_text("\n".join(words) + "\n")
    problems = m.check_case(copy)
    assert len(problems) == 1 and problems[0].startswith("event 3: word")
