# Generates every file under tests/cases (run "python3 tests/gen_cases.py" from the repository root).

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import caltrg_model as m  # noqa: E402

CASES = ROOT / "tests" / "cases"

SEEDS = {"random": 0x5EED01, "corners": 0x5EED02, "config": 0x5EED03}

# Front-end response: range r has about 2^r times the energy per count of range 0
PEDESTAL_COUNTS = (2, 10)
GAIN_SPREAD = 0.06
NOISE_COUNTS = 1.0


# Random helpers
#
# Only +, -, * and / on random() values are used below, never libm functions,
# so the files come out bit-identical on every platform. Floats are added in a
# plain loop because sum() rounds differently from Python 3.12 on.

def add_up(values):
    total = 0.0
    for value in values:
        total += value
    return total


def normal(rng):
    return add_up(rng.random() for _ in range(12)) - 6.0


def round_int(value):
    return int(value + 0.5) if value >= 0 else -int(-value + 0.5)


def make_response(rng):
    """Pedestal and gain of every (lane, beat, range), as a table would calibrate them."""
    tables = []
    for _ in range(m.LANES):
        table = []
        for _ in range(m.BEATS):
            for r in range(m.RANGES):
                pedestal = rng.randint(16 * PEDESTAL_COUNTS[0], 16 * PEDESTAL_COUNTS[1])
                gain = round_int(4096 * (1 << r) * (1.0 + GAIN_SPREAD * normal(rng)))
                table.append((m.clamp(gain, 1, 0xFFFF) << 16) | pedestal)
        tables.append(table)
    return tables


def blank_event():
    return [[[[0] * m.RANGES, [0] * m.RANGES] for _ in range(m.CRYSTALS)] for _ in range(m.LAYERS)]


def filled_event(value):
    return [[[[value] * m.RANGES, [value] * m.RANGES] for _ in range(m.CRYSTALS)] for _ in range(m.LAYERS)]


# Digitizing

def digitize_end(rng, response, lane, beat, energy, noise):
    adcs = []
    for r in range(m.RANGES):
        word = response[lane][4 * beat + r]
        pedestal = word & 0xFFFF
        gain = word >> 16
        value = pedestal / 16 + energy * 4096 / gain + noise * normal(rng)
        adcs.append(m.clamp(round_int(value), 0, m.ADC_MAX))
    return adcs


def digitize(rng, response, deposits, noise=NOISE_COUNTS):
    adc = blank_event()
    for z in range(m.LAYERS):
        for i in range(m.CRYSTALS):
            share = m.clamp(0.5 + 0.08 * normal(rng), 0.2, 0.8)
            beat = m.beat_of(z, i)
            for end, part in enumerate((share, 1.0 - share)):
                lane = m.lane_of(i, end)
                adc[z][i][end] = digitize_end(rng, response, lane, beat, deposits[z][i] * part, noise)
    return adc


def shower(rng, energy, lines, start=None, width=None, depth=None):
    """Deposits of a shower along one line per view, lines = ((centre, slope) of x, of y) in crystals."""
    start = rng.uniform(-0.5, 2.0) if start is None else start
    width = rng.uniform(0.35, 0.9) if width is None else width
    depth = rng.uniform(2.0, 5.0) if depth is None else depth

    # Longitudinal profile, normalized over twice the depth so that some energy leaks out the back
    profile = []
    for z in range(2 * m.LAYERS):
        t = z - start + 0.5
        ratio = t / depth
        profile.append(t * t / (1.0 + ratio * ratio * ratio * ratio) if t > 0 else 0.0)
    scale = energy / add_up(profile)

    deposits = [[0.0] * m.CRYSTALS for _ in range(m.LAYERS)]
    for z in range(m.LAYERS):
        centre, slope = lines[z % 2]
        position = centre + slope * (z - 3.5)
        shape = []
        for i in range(-40, m.CRYSTALS + 40):
            offset = (i - position) / width
            shape.append(1.0 / ((1.0 + offset * offset) * (1.0 + offset * offset)))
        total = add_up(shape)
        for i in range(m.CRYSTALS):
            deposits[z][i] = profile[z] * scale * shape[i + 40] / total
    return deposits


def random_lines(rng, steep=False):
    lines = []
    for _ in range(2):
        centre = rng.uniform(-0.5, 11.5)
        slope = rng.uniform(-4.5, 4.5) if steep else rng.uniform(-1.6, 1.6)
        lines.append((centre, slope))
    return lines


def random_energy(rng):
    u = rng.random()
    return 3000.0 + 400000.0 * u * u * u


def random_config(rng):
    threshold_low = rng.randint(0x800, 0x8000)
    return {
        "sat_level": 0xFFF if rng.random() < 0.6 else rng.randint(0xC00, 0xFFE),
        "threshold_low": threshold_low,
        "threshold_high": rng.randint(threshold_low, 0x60000),
        "layer_threshold": rng.choice([0x100, 0x100, 0x80, 0x200, 0x400, rng.randint(0, 0x1000)]),
        "slope_limit": rng.randint(0x40, 0x300),
    }


# Exact energies
#
# Some corners need an exact crystal energy (ties, chosen centroids). For each end
# we list the energies reachable through the lowest usable range and pick a pair.

class ExactEnergies:
    def __init__(self, tables, response):
        self.tables = tables
        self.response = response
        self.cache = {}

    def end_options(self, lane, beat, sat_level):
        key = (lane, beat, sat_level)
        if key in self.cache:
            return self.cache[key]
        options = {}
        choices = [(r, range(sat_level)) for r in range(m.RANGES)]
        choices.append((m.RANGES - 1, range(sat_level, m.ADC_MAX + 1)))
        for r, values in choices:
            word = self.tables[lane][4 * beat + r]
            for value in values:
                energy = m.end_energy(value, word & 0xFFFF, word >> 16)
                if energy not in options:
                    options[energy] = self.end_adcs(lane, beat, r, value)
        self.cache[key] = options
        return options

    def end_adcs(self, lane, beat, r, value):
        # Ranges below r read full scale, ranges above follow the front-end response
        base = self.response[lane][4 * beat + r]
        signal = (value - (base & 0xFFFF) / 16) * (base >> 16)
        adcs = []
        for k in range(m.RANGES):
            if k < r:
                adcs.append(m.ADC_MAX)
            elif k == r:
                adcs.append(value)
            else:
                word = self.response[lane][4 * beat + k]
                adcs.append(m.clamp(round_int((word & 0xFFFF) / 16 + signal / (word >> 16)), 0, m.ADC_MAX))
        return adcs

    def set_crystal(self, adc, z, i, target, sat_level=0xFFF):
        beat = m.beat_of(z, i)
        minus = self.end_options(m.lane_of(i, 0), beat, sat_level)
        plus = self.end_options(m.lane_of(i, 1), beat, sat_level)
        for step in range(target + 1):
            for first in (target // 2 + step, target // 2 - step):
                if first in minus and target - first in plus:
                    adc[z][i] = [minus[first], plus[target - first]]
                    return
        raise ValueError(f"energy {target} cannot be reached in layer {z} crystal {i}")

    def set_layer(self, adc, z, x, total, sat_level=0xFFF):
        """Clear layer z and give it centroid x exactly and layer sum total, in two neighbouring crystals."""
        adc[z] = [[[0] * m.RANGES, [0] * m.RANGES] for _ in range(m.CRYSTALS)]
        crystal, fraction = divmod(x, 256)
        upper = -(-fraction * total // 256)
        if fraction:
            self.set_crystal(adc, z, crystal + 1, upper, sat_level)
        self.set_crystal(adc, z, crystal, total - upper, sat_level)

    def set_centroid(self, adc, z, x, total_units=10, sat_level=0xFFF):
        """Clear layer z and give it centroid x exactly (about 2560 in energy)."""
        adc[z] = [[[0] * m.RANGES, [0] * m.RANGES] for _ in range(m.CRYSTALS)]
        crystal, fraction = divmod(x, 256)
        if fraction == 0:
            self.set_crystal(adc, z, crystal, 256 * total_units, sat_level)
            return
        self.set_crystal(adc, z, crystal, (256 - fraction) * total_units, sat_level)
        self.set_crystal(adc, z, crystal + 1, fraction * total_units, sat_level)


def clear_layers(adc, layers):
    for z in layers:
        adc[z] = [[[0] * m.RANGES, [0] * m.RANGES] for _ in range(m.CRYSTALS)]


# Random case

def make_random():
    rng = random.Random(SEEDS["random"])
    tables = make_response(rng)
    events, configs = [], []
    kinds = ["shower"] * 30 + ["steep"] * 4 + ["tiny"] * 4 + ["saturated"] * 2
    rng.shuffle(kinds)
    for kind in kinds:
        config = random_config(rng)
        if kind == "saturated":
            adc = filled_event(m.ADC_MAX)
        elif kind == "tiny":
            adc = digitize(rng, tables, shower(rng, rng.uniform(50.0, 1200.0), random_lines(rng)))
        else:
            lines = random_lines(rng, steep=kind == "steep")
            adc = digitize(rng, tables, shower(rng, random_energy(rng), lines))
        events.append(m.pack_event(adc))
        configs.append(config)
    return tables, configs, events


# Corners case
#
# The corners table is a realistic one with a few words replaced:
#   layer 0, every lane, range 3   pedestal 0, gain 0xFFFF (largest end energy)
#   lane 1, beat 7, range 0        gain 0
#   lane 2, beat 8, range 0        pedestal 0xFFFF
#   lane 0, beat 10, range 0       pedestal 0, gain 0x0800 (exact halves)
#   lane 3, beat 12, range 0       pedestal 0x0050 (d = 0 at ADC 5)

def corner_tables(response):
    tables = [list(table) for table in response]
    for beat in range(m.BEATS_PER_LAYER):
        for lane in range(m.LANES):
            tables[lane][4 * beat + 3] = 0xFFFF << 16
    tables[1][4 * 7] &= 0xFFFF
    tables[2][4 * 8] = (0x1000 << 16) | 0xFFFF
    tables[0][4 * 10] = 0x0800 << 16
    tables[3][4 * 12] = (0x1000 << 16) | 0x0050
    return tables


class Corners:
    def __init__(self):
        self.rng = random.Random(SEEDS["corners"])
        self.response = make_response(self.rng)
        self.tables = corner_tables(self.response)
        self.exact = ExactEnergies(self.tables, self.response)
        self.events = []
        self.configs = []

    def shower(self, energy=30000.0, lines=None, noise=NOISE_COUNTS, **shape):
        lines = lines or random_lines(self.rng)
        return digitize(self.rng, self.response, shower(self.rng, energy, lines, **shape), noise)

    def add(self, adc, config=None, check=None):
        """Add one event. check(result) must hold, so that a corner cannot silently miss its target."""
        config = dict(m.DEFAULT_CONFIG, **(config or {}))
        beats = m.pack_event(adc)
        result = m.run_event(beats, self.tables, config)
        if check is not None and not check(result):
            raise AssertionError(f"corner event {len(self.events)} misses its target: W {result['W']} "
                                 f"x {result['x']} fields {result['fields']}")
        self.events.append(beats)
        self.configs.append(config)
        return result

    def run(self, adc, config=None):
        return m.run_event(m.pack_event(adc), self.tables, dict(m.DEFAULT_CONFIG, **(config or {})))


def fields(result):
    return result["fields"]


def both(result, key):
    return result["views"]["x"][key], result["views"]["y"][key]


def peak(result):
    return result["peak_layer"], result["peak_crystal"]


def ranges_used(result):
    return {end["range"] for ends in result["lanes"] for end in ends}


def two_layer_event(corners, x_points, y_points):
    """Views built from chosen centroids, {layer: x}; every other layer is empty."""
    adc = blank_event()
    for z, x in list(x_points.items()) + list(y_points.items()):
        corners.exact.set_centroid(adc, z, x)
    return adc


def line_event(corners, x_points, y_points):
    """Like two_layer_event, with points given as {layer: (x, layer sum)}."""
    adc = blank_event()
    for z, (x, total) in list(x_points.items()) + list(y_points.items()):
        corners.exact.set_layer(adc, z, x, total)
    return adc


def group_tie_event(corners, z, tied, energy):
    """Crystals tied at energy in one group of four of layer z, every other crystal below them."""
    adc = blank_event()
    first = tied[0] - tied[0] % 4
    for crystal in range(first, first + 4):
        corners.exact.set_crystal(adc, z, crystal, energy if crystal in tied else energy - 1 - crystal % 4)

    # One count below the tie in the layers before and after, and in the next group
    for other in (z - 1, z + 1):
        if 0 <= other < m.LAYERS:
            corners.exact.set_crystal(adc, other, tied[0], energy - 1)
    corners.exact.set_crystal(adc, z, (first + 5) % m.CRYSTALS, energy - 1)
    return adc


def tie_on_top(result, z, tied):
    energies = result["E"]
    highest = max(max(row) for row in energies)
    holders = [(layer, i) for layer in range(m.LAYERS) for i in range(m.CRYSTALS) if energies[layer][i] == highest]
    return holders == [(z, i) for i in tied]


def exact(result, view):
    fit = result["views"][view]
    return fit["Ns"] % fit["D"] == 0 and fit["Ni"] % fit["D"] == 0


def make_corners():
    c = Corners()

    # Empty events
    c.add(blank_event(), check=lambda r: r["T"] == 0 and r["word"] == 0)
    c.add(blank_event(), {"layer_threshold": 0, "threshold_low": 0, "threshold_high": 0},
          check=lambda r: r["word"] == (0b11 | (8 << 14)))

    # Every range saturated
    c.add(filled_event(m.ADC_MAX),
          check=lambda r: ranges_used(r) == {3} and r["E"][0] == [65535] * 12 and fields(r)["peak_layer"] == 0)
    full = c.run(filled_event(m.ADC_MAX), {"sat_level": 0})
    c.add(filled_event(m.ADC_MAX), {"sat_level": 0, "threshold_low": full["T"], "threshold_high": full["T"] + 1},
          check=lambda r: ranges_used(r) == {3} and fields(r)["energy"] == 0b01)

    # SAT_LEVEL 0 and 0xFFF on one shower
    adc = c.shower(60000.0)
    c.add(adc, {"sat_level": 0}, check=lambda r: ranges_used(r) == {3})
    c.add(adc, {"sat_level": 0xFFF}, check=lambda r: 0 in ranges_used(r))

    # ADC exactly at and one below SAT_LEVEL
    for level in (0x900, 0xFFF):
        adc = c.shower(20000.0, lines=((5.0, 0.3), (6.0, -0.2)))
        for z in range(m.LAYERS):
            for i in range(m.CRYSTALS):
                for end in range(2):
                    adc[z][i][end][0] = level if (i + end + z) % 2 else level - 1
                    adc[z][i][end][1] = adc[z][i][end][1] % level
        c.add(adc, {"sat_level": level}, check=lambda r: ranges_used(r) == {0, 1})

    # Lowest unsaturated range wins, whatever the ranges above it read
    adc = c.shower(20000.0)
    patterns = ([0xA00, 0x100, 0xA00, 0x100], [0xA00, 0xA00, 0x300, 0xA00], [0x200, 0xA00, 0xA00, 0xA00],
                [0xA00, 0xA00, 0xA00, 0x9FF], [0xFFF, 0xFFF, 0xFFF, 0xFFF])
    for i in range(m.CRYSTALS):
        adc[4][i][0] = list(patterns[i % 5])
        adc[4][i][1] = list(patterns[(i + 2) % 5])
    c.add(adc, {"sat_level": 0xA00}, check=lambda r: ranges_used(r) == {0, 1, 2, 3})

    # Pedestal at or above 16*adc, and d = 0 exactly (lane 3, beat 12)
    adc = c.shower(15000.0, lines=((4.0, 0.2), (5.0, 0.4)))
    for i in range(m.CRYSTALS):
        for end in range(2):
            adc[3][i][end] = [1, 1, 0, 0]
    adc[2][1][1] = [5, 0, 0, 0]
    c.add(adc, check=lambda r: r["W"][3] == 0 and r["lanes"][12][3]["d"] == 0
          and r["E"][2][1] == r["lanes"][12][2]["energy"])

    # Gain 0 (lane 1, beat 7) and pedestal 0xFFFF (lane 2, beat 8)
    adc = c.shower(8000.0, lines=((3.0, 0.0), (3.0, 0.0)), start=-1.5)
    adc[1][2][1] = [2000, 1000, 500, 250]
    adc[1][5][0] = [4094, 2047, 1024, 512]
    c.add(adc, check=lambda r: r["lanes"][7][1]["energy"] == 0 and r["lanes"][8][2]["energy"] == 0)

    # Rounding of exact halves (lane 0, beat 10): 2.5 becomes 3
    adc = c.shower(8000.0, lines=((8.0, 0.0), (8.0, 0.0)))
    adc[1][8][0] = [5, 3, 2, 1]
    c.add(adc, check=lambda r: r["lanes"][10][0]["energy"] == 3)

    # Largest ADC and gain: one end gives 65519, both ends saturate the crystal sum
    adc = c.shower(20000.0, lines=((6.0, 0.0), (6.0, 0.0)))
    adc[0][4] = [[m.ADC_MAX] * 4, [m.ADC_MAX] * 4]
    adc[0][7] = [[m.ADC_MAX] * 4, [0] * 4]
    c.add(adc, check=lambda r: r["E"][0][4] == 65535 and r["E"][0][7] == 65519 and peak(r) == (0, 4))

    # Empty layers inside a shower
    adc = c.shower(40000.0, start=-1.5)
    clear_layers(adc, (2, 5))
    c.add(adc, check=lambda r: r["W"][2] == 0 and r["x"][5] == 0 and r["views"]["x"]["weighted_layers"] == 3)

    # One weighted layer in the x view, two in the y view
    adc = c.shower(40000.0, start=-1.5)
    clear_layers(adc, (2, 4, 5, 6, 7))
    c.add(adc, check=lambda r: both(r, "valid") == (False, True) and not fields(r)["contained_x"])

    # Two weighted layers at the ends of the x view, one in the y view
    adc = c.shower(40000.0, start=-1.5, depth=6.0)
    clear_layers(adc, (1, 2, 3, 4, 5))
    c.add(adc, check=lambda r: r["views"]["x"]["weighted_layers"] == 2 and not fields(r)["valid_y"])

    # LAYER_THRESHOLD 0 counts empty layers but gives them no weight
    adc = c.shower(30000.0, start=-1.5, depth=2.0)
    clear_layers(adc, (4, 5, 6, 7))
    c.add(adc, {"layer_threshold": 0},
          check=lambda r: fields(r)["layer_count"] == 8 and r["views"]["x"]["weighted_layers"] == 2)

    # Noise alone, with LAYER_THRESHOLD 0 every noisy layer has weight
    adc = digitize(c.rng, c.response, [[0.0] * m.CRYSTALS for _ in range(m.LAYERS)])
    c.add(adc, check=lambda r: fields(r)["layer_count"] == 0 and not fields(r)["valid_x"])
    c.add(adc, {"layer_threshold": 0}, check=lambda r: fields(r)["valid_x"] and fields(r)["valid_y"])

    # LAYER_THRESHOLD at its maximum, exactly at a layer sum, and one above it
    adc = c.shower(120000.0)
    c.add(adc, {"layer_threshold": 0xFFFFF},
          check=lambda r: fields(r)["layer_count"] == 0 and both(r, "valid") == (False, False))
    layer_sum = c.run(adc)["W"][3]
    c.add(adc, {"layer_threshold": layer_sum}, check=lambda r: r["weights"][3] == layer_sum)
    c.add(adc, {"layer_threshold": layer_sum + 1}, check=lambda r: r["weights"][3] == 0)

    # Peak ties: across layers, inside a layer, and at saturation in layer 0
    adc = c.shower(9000.0, lines=((5.0, 0.5), (5.0, -0.5)), width=1.0)
    c.exact.set_crystal(adc, 6, 1, 3000)
    c.exact.set_crystal(adc, 2, 5, 3000)
    c.add(adc, check=lambda r: peak(r) == (2, 5))
    adc = c.shower(9000.0, lines=((5.0, 0.5), (5.0, -0.5)), width=1.0)
    c.exact.set_crystal(adc, 4, 8, 2500)
    c.exact.set_crystal(adc, 4, 3, 2500)
    c.add(adc, check=lambda r: peak(r) == (4, 3))
    adc = c.shower(9000.0)
    adc[0][9] = [[m.ADC_MAX] * 4, [m.ADC_MAX] * 4]
    adc[0][4] = [[m.ADC_MAX] * 4, [m.ADC_MAX] * 4]
    c.add(adc, check=lambda r: peak(r) == (0, 4))

    # Peak ties inside one group of four, for each pairing of the pair and group comparators
    c.add(group_tie_event(c, 1, (8, 9), 2400), check=lambda r: peak(r) == (1, 8) and tie_on_top(r, 1, (8, 9)))
    c.add(group_tie_event(c, 3, (2, 3), 3100), check=lambda r: peak(r) == (3, 2) and tie_on_top(r, 3, (2, 3)))
    c.add(group_tie_event(c, 6, (10, 11), 1900), check=lambda r: peak(r) == (6, 10) and tie_on_top(r, 6, (10, 11)))
    c.add(group_tie_event(c, 5, (4, 6), 2750), check=lambda r: peak(r) == (5, 4) and tie_on_top(r, 5, (4, 6)))
    c.add(group_tie_event(c, 0, (8, 11), 3600), check=lambda r: peak(r) == (0, 8) and tie_on_top(r, 0, (8, 11)))
    c.add(group_tie_event(c, 6, (5, 6), 2200), check=lambda r: peak(r) == (6, 5) and tie_on_top(r, 6, (5, 6)))
    c.add(group_tie_event(c, 7, (1, 3), 2900), check=lambda r: peak(r) == (7, 1) and tie_on_top(r, 7, (1, 3)))
    c.add(group_tie_event(c, 2, (4, 5, 6, 7), 2600),
          check=lambda r: peak(r) == (2, 4) and tie_on_top(r, 2, (4, 5, 6, 7)))

    # Peak in the last crystal of the last layer
    adc = c.shower(20000.0, lines=((2.0, 0.0), (11.0, 0.0)), start=2.0, depth=5.0)
    c.exact.set_crystal(adc, 7, 11, 7000)
    c.add(adc, check=lambda r: peak(r) == (7, 11))

    # Steepest slopes, Q3.4 clamped at both ends
    c.add(two_layer_event(c, {0: 0, 2: 2816}, {5: 2816, 7: 0}),
          check=lambda r: both(r, "slope") == (1408, -1408) and both(r, "q34") == (63, -64))
    c.add(two_layer_event(c, {0: 2816, 2: 0}, {1: 0, 3: 2816}),
          check=lambda r: both(r, "slope") == (-1408, 1408) and both(r, "q34") == (-64, 63))

    # Slopes next to the Q3.4 limits
    c.add(two_layer_event(c, {0: 256, 2: 2304}, {1: 2304, 3: 256}),
          check=lambda r: both(r, "slope") == (1024, -1024) and both(r, "q34") == (63, -64))
    c.add(two_layer_event(c, {0: 256, 2: 2302}, {1: 2306, 3: 256}),
          check=lambda r: both(r, "slope") == (1023, -1025) and both(r, "q34") == (63, -64))
    c.add(two_layer_event(c, {0: 300, 2: 290}, {1: 1000, 3: 1000}),
          check=lambda r: both(r, "slope") == (-5, 0) and both(r, "q34") == (-1, 0))

    # Containment edges: -128 and 2944 are inside, -129 and 2945 are not
    c.add(two_layer_event(c, {2: 300, 4: 728}, {3: 301, 5: 731}),
          check=lambda r: both(r, "x_first") == (-128, -129) and both(r, "contained") == (True, False))
    c.add(two_layer_event(c, {2: 1056, 4: 2000}, {3: 1057, 5: 2001}),
          check=lambda r: both(r, "x_last") == (2944, 2945) and both(r, "contained") == (True, False))
    c.add(two_layer_event(c, {2: 301, 4: 731}, {3: 1056, 5: 2000}),
          check=lambda r: (both(r, "x_first")[0], both(r, "x_last")[1]) == (-129, 2944)
          and both(r, "contained") == (False, True))

    # Exact fits that touch the far edge of the window with a negative intercept, so an intercept
    # one unit off clears the contained bit. Odd layer sums make the numerators' low bits vary.
    for sums in ((2001, 2103, 2001, 2103), (2001, 2817, 2001, 2817), (2103, 3225, 2103, 2511)):
        adc = line_event(c, {2: (912, sums[0]), 4: (1928, sums[1])}, {1: (4, sums[2]), 3: (984, sums[3])})
        c.add(adc, check=lambda r: both(r, "intercept") == (-104, -486) and both(r, "x_last") == (2944, 2944)
              and both(r, "contained") == (True, True) and exact(r, "x") and exact(r, "y"))

    # Exact falling slopes one past a multiple of 16, which Q3.4 rounds down, the first with layer
    # sums of 2560 and the others with odd ones
    c.add(two_layer_event(c, {0: 2000, 2: 1934}, {1: 1500, 3: 1402}),
          check=lambda r: both(r, "slope") == (-33, -49) and both(r, "q34") == (-3, -4)
          and exact(r, "x") and exact(r, "y"))
    for sums, (x_start, y_start) in (((2301, 2707), (1700, 2600)), ((3303, 2111), (2800, 1200))):
        adc = line_event(c, {0: (x_start, sums[0]), 2: (x_start - 2 * 17, sums[1])},
                         {5: (y_start, sums[1]), 7: (y_start - 2 * 273, sums[0])})
        c.add(adc, check=lambda r: both(r, "slope") == (-17, -273) and both(r, "q34") == (-2, -18)
              and exact(r, "x") and exact(r, "y"))

    # Two full layers in each view give the largest determinants
    adc = blank_event()
    for z in (0, 2, 1, 7):
        adc[z] = [[[m.ADC_MAX] * 4, [m.ADC_MAX] * 4] for _ in range(m.CRYSTALS)]
    c.add(adc, check=lambda r: r["views"]["x"]["D"] >= 1 << 41 and both(r, "contained") == (True, True))

    # Ten full crystals in layers 4 and 5 between light layers carry both views' w*z*x sums past 2^31
    adc = blank_event()
    for z in (0, 1):
        c.exact.set_centroid(adc, z, 300)
    for z in (4, 5):
        for i in range(10):
            adc[z][i] = [[m.ADC_MAX] * 4, [m.ADC_MAX] * 4]
    for z in (6, 7):
        c.exact.set_centroid(adc, z, 2000)
    c.add(adc, check=lambda r: all(r["views"][v]["Szx"] >= 1 << 31 for v in m.VIEWS)
          and both(r, "contained") == (True, True))

    # Tower sum exactly at the thresholds
    adc = c.shower(50000.0)
    total = c.run(adc)["T"]
    c.add(adc, {"threshold_low": total, "threshold_high": total + 1}, check=lambda r: fields(r)["energy"] == 0b01)
    c.add(adc, {"threshold_low": total - 1, "threshold_high": total}, check=lambda r: fields(r)["energy"] == 0b11)
    c.add(adc, {"threshold_low": total + 1, "threshold_high": 0xFFFFFF}, check=lambda r: fields(r)["energy"] == 0b00)

    # SLOPE_LIMIT exactly at the steeper slope, and one below
    adc = c.shower(60000.0, lines=((5.0, 0.7), (6.0, -0.4)), start=-1.5)
    views = c.run(adc)["views"]
    steepest = max(abs(views["x"]["slope"]), abs(views["y"]["slope"]))
    c.add(adc, {"slope_limit": steepest}, check=lambda r: fields(r)["in_cone"])
    c.add(adc, {"slope_limit": steepest - 1}, check=lambda r: not fields(r)["in_cone"])
    c.add(adc, {"slope_limit": 0xFFFF}, check=lambda r: fields(r)["in_cone"])

    # In cone needs both views
    adc = c.shower(40000.0, lines=((5.0, 0.0), (6.0, 0.0)), start=-1.5)
    clear_layers(adc, (1, 3, 5))
    c.add(adc, {"slope_limit": 0xFFFF}, check=lambda r: fields(r)["valid_x"] and not fields(r)["in_cone"])

    # Middle SAT_LEVEL with a large shower uses ranges 0 to 2
    adc = c.shower(300000.0, lines=((5.5, 0.1), (6.0, -0.1)), width=0.4)
    c.add(adc, {"sat_level": 0x800}, check=lambda r: {0, 1, 2} <= ranges_used(r))

    # Small energies leave both views invalid
    adc = c.shower(600.0)
    c.add(adc, check=lambda r: not fields(r)["valid_x"] and not fields(r)["valid_y"])

    # Showers leaving the tower through a side
    for lines in (((9.0, 1.4), (2.0, -1.2)), ((1.0, -1.0), (10.5, 1.5))):
        adc = c.shower(80000.0, lines=lines, start=-1.5)
        c.add(adc, check=lambda r: fields(r)["valid_x"] and not (fields(r)["contained_x"] and fields(r)["contained_y"]))

    # Threshold scan with THRESHOLD_HIGH below THRESHOLD_LOW, on a shower in cone: bits 1 and 4 need bit 0
    adc = c.shower(60000.0, lines=((5.0, 0.3), (6.0, -0.2)), start=-1.5)
    total = c.run(adc)["T"]
    scan = {"threshold_high": total - 1, "slope_limit": 0xFFFF}
    c.add(adc, dict(scan, threshold_low=total + 1),
          check=lambda r: fields(r)["energy"] == 0b00 and both(r, "valid") == (True, True) and not fields(r)["in_cone"])
    c.add(adc, dict(scan, threshold_low=total), check=lambda r: fields(r)["energy"] == 0b11 and fields(r)["in_cone"])
    c.add(adc, {"threshold_low": total, "threshold_high": total + 1, "slope_limit": 0xFFFF},
          check=lambda r: fields(r)["energy"] == 0b01 and fields(r)["in_cone"])

    return c.tables, c.configs, c.events


# Config case: a few events, each judged under four settings

def make_config():
    rng = random.Random(SEEDS["config"])
    tables = make_response(rng)
    events, configs = [], []
    for n in range(6):
        lines = random_lines(rng)
        adc = digitize(rng, tables, shower(rng, 20000.0 + 40000.0 * n, lines, start=rng.uniform(-0.5, 0.5)))
        beats = m.pack_event(adc)

        def judged(config):
            return m.run_event(beats, tables, config)

        # Reset values
        settings = [dict(m.DEFAULT_CONFIG)]

        # Every threshold exactly at the event's value
        config = dict(m.DEFAULT_CONFIG)
        result = judged(config)
        config["layer_threshold"] = min(w for w in result["W"] if w >= 0x100)
        result = judged(config)
        total = result["T"]
        config["threshold_low"] = total
        config["threshold_high"] = total + 1
        config["slope_limit"] = max(abs(result["views"][v]["slope"]) for v in m.VIEWS)
        settings.append(config)

        # One step past each value, with a lower SAT_LEVEL
        config = dict(m.DEFAULT_CONFIG, sat_level=0x600 + 0x100 * n)
        result = judged(config)
        config["layer_threshold"] = min(w for w in result["W"] if w >= 0x100) + 1
        result = judged(config)
        total = result["T"]
        steepest = max(abs(result["views"][v]["slope"]) for v in m.VIEWS)
        config["threshold_low"] = total + 1
        config["threshold_high"] = total
        config["slope_limit"] = max(steepest - 1, 0)
        settings.append(config)

        # Extremes
        settings.append({"sat_level": 0, "threshold_low": 0, "threshold_high": 0xFFFFFF,
                         "layer_threshold": 0, "slope_limit": 0xFFFF})

        for config in settings:
            events.append(beats)
            configs.append(config)
    return tables, configs, events


def main():
    makers = {"random": make_random, "corners": make_corners, "config": make_config}
    for name, maker in makers.items():
        tables, configs, events = maker()
        results = m.write_case(CASES / name, tables, configs, events)
        words = {result["word"] for result in results}
        print(f"{name}: {len(events)} events, {len(words)} distinct words")
    (CASES / "GENERATED.txt").write_text(
        "Every file in this folder is generated by tests/gen_cases.py, which computes the expected\n"
        "words with model/caltrg_model.py. Do not edit them by hand: change the script or the model,\n"
        "then run \"python3 tests/gen_cases.py\" from the repository root and commit the result.\n"
    )


if __name__ == "__main__":
    main()
