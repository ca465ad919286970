# Bit-exact reference model of CALTRG, as specified in the interface document.

import argparse
import sys
from pathlib import Path

LAYERS = 8
CRYSTALS = 12
BEATS = 48
BEATS_PER_LAYER = 6
LANES = 4
RANGES = 4
TABLE_WORDS = 192

ADC_MAX = 0xFFF
ENERGY_MAX = 0xFFFF
Q34_MIN = -64
Q34_MAX = 63
FIT_MIN = -32768
FIT_MAX = 32767

# Contained window in Q8.8 crystal pitches (-0.5 to 11.5)
CONTAINED_LOW = -128
CONTAINED_HIGH = 2944

VIEWS = {"x": (0, 2, 4, 6), "y": (1, 3, 5, 7)}

CONFIG_FIELDS = ("sat_level", "threshold_low", "threshold_high", "layer_threshold", "slope_limit")
CONFIG_WIDTHS = {
    "sat_level": 12,
    "threshold_low": 24,
    "threshold_high": 24,
    "layer_threshold": 20,
    "slope_limit": 16,
}
DEFAULT_CONFIG = {
    "sat_level": 0xFFF,
    "threshold_low": 0x002000,
    "threshold_high": 0x020000,
    "layer_threshold": 0x00100,
    "slope_limit": 0x0100,
}


# Small arithmetic helpers

def clamp(value, low, high):
    return max(low, min(high, value))


def add_sat(a, b):
    return min(ENERGY_MAX, a + b)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


def sat16(value):
    return clamp(value, FIT_MIN, FIT_MAX)


def to_q34(slope):
    return clamp(slope >> 4, Q34_MIN, Q34_MAX)


def config_value(config, name):
    value = config.get(name, DEFAULT_CONFIG[name])
    return value & ((1 << CONFIG_WIDTHS[name]) - 1)


# Event layout

def beat_of(layer, crystal):
    return layer * BEATS_PER_LAYER + crystal // 2


def lane_of(crystal, end):
    return 2 * (crystal % 2) + end


def beat_layer(beat):
    return beat // BEATS_PER_LAYER


def beat_crystals(beat):
    first = 2 * (beat % BEATS_PER_LAYER)
    return first, first + 1


def lane_adcs(beat_word, lane):
    return [(beat_word >> (48 * lane + 12 * r)) & ADC_MAX for r in range(RANGES)]


def unpack_event(beats):
    """Split 48 beat words into adc[layer][crystal][end][range] (end 0 minus, 1 plus)."""
    adc = [[[None, None] for _ in range(CRYSTALS)] for _ in range(LAYERS)]
    for b, word in enumerate(beats):
        for lane in range(LANES):
            crystal = beat_crystals(b)[lane // 2]
            adc[beat_layer(b)][crystal][lane % 2] = lane_adcs(word, lane)
    return adc


def pack_event(adc):
    beats = []
    for b in range(BEATS):
        word = 0
        for lane in range(LANES):
            crystal = beat_crystals(b)[lane // 2]
            for r, value in enumerate(adc[beat_layer(b)][crystal][lane % 2]):
                word |= (value & ADC_MAX) << (48 * lane + 12 * r)
        beats.append(word)
    return beats


# Calibration

def select_range(adcs, sat_level):
    for r in range(RANGES):
        if adcs[r] < sat_level:
            return r
    return RANGES - 1


def end_energy(adc, pedestal, gain):
    d = 16 * adc - pedestal
    if d <= 0:
        return 0
    return min(ENERGY_MAX, (d * gain + 32768) >> 16)


def calibrate_end(adcs, table, beat, sat_level):
    r = select_range(adcs, sat_level)
    word = table[4 * beat + r]
    pedestal = word & 0xFFFF
    gain = (word >> 16) & 0xFFFF
    d = 16 * adcs[r] - pedestal
    return {
        "range": r,
        "adc": adcs[r],
        "pedestal": pedestal,
        "gain": gain,
        "d": d,
        "q": d * gain,
        "energy": end_energy(adcs[r], pedestal, gain),
    }


def calibrate_event(beats, tables, sat_level):
    """Return crystal energies E[layer][crystal] and the per-beat lane details."""
    energies = [[0] * CRYSTALS for _ in range(LAYERS)]
    lanes = []
    for b, word in enumerate(beats):
        ends = [calibrate_end(lane_adcs(word, lane), tables[lane], b, sat_level) for lane in range(LANES)]
        lanes.append(ends)
        even, odd = beat_crystals(b)
        energies[beat_layer(b)][even] = add_sat(ends[0]["energy"], ends[1]["energy"])
        energies[beat_layer(b)][odd] = add_sat(ends[2]["energy"], ends[3]["energy"])
    return energies, lanes


def readout_words(energies):
    words = []
    for b in range(BEATS):
        even, odd = beat_crystals(b)
        layer = energies[beat_layer(b)]
        words.append(layer[even] | (layer[odd] << 16))
    return words


# Layer sums, centroids, tower

def centroid(moment, layer_sum):
    if layer_sum == 0:
        return 0
    return (256 * moment) // layer_sum


def find_peak(energies):
    best = (0, 0, 0)
    for z in range(LAYERS):
        for i in range(CRYSTALS):
            if energies[z][i] > best[0]:
                best = (energies[z][i], z, i)
    return best[1], best[2]


def layer_results(energies):
    sums = [sum(row) for row in energies]
    moments = [sum(i * e for i, e in enumerate(row)) for row in energies]
    centroids = [centroid(m, w) for m, w in zip(moments, sums)]
    peak_layer, peak_crystal = find_peak(energies)
    return {
        "W": sums,
        "M": moments,
        "x": centroids,
        "T": sum(sums),
        "peak_layer": peak_layer,
        "peak_crystal": peak_crystal,
    }


# Shower-axis fit

def layer_weight(layer_sum, layer_threshold):
    return layer_sum if layer_sum >= layer_threshold else 0


def fit_view(weights, centroids, depths):
    """Weighted line fit x = intercept + slope*z over one view's layers."""
    s = sum(weights)
    sz = sum(w * z for w, z in zip(weights, depths))
    szz = sum(w * z * z for w, z in zip(weights, depths))
    sx = sum(w * x for w, x in zip(weights, centroids))
    szx = sum(w * z * x for w, z, x in zip(weights, depths, centroids))
    d = s * szz - sz * sz
    ns = s * szx - sz * sx
    ni = szz * sx - sz * szx
    weighted = sum(1 for w in weights if w > 0)
    valid = weighted >= 2
    slope = sat16(trunc_div(ns, d)) if valid else 0
    intercept = sat16(trunc_div(ni, d)) if valid else 0
    first = intercept + slope * depths[0]
    last = intercept + slope * depths[-1]
    inside = all(CONTAINED_LOW <= value <= CONTAINED_HIGH for value in (first, last))
    return {
        "S": s,
        "Sz": sz,
        "Szz": szz,
        "Sx": sx,
        "Szx": szx,
        "D": d,
        "Ns": ns,
        "Ni": ni,
        "weighted_layers": weighted,
        "valid": valid,
        "slope": slope,
        "intercept": intercept,
        "x_first": first,
        "x_last": last,
        "contained": valid and inside,
        "q34": to_q34(slope),
    }


def fit_event(layers, layer_threshold):
    weights = [layer_weight(w, layer_threshold) for w in layers["W"]]
    views = {}
    for name, depths in VIEWS.items():
        views[name] = fit_view([weights[z] for z in depths], [layers["x"][z] for z in depths], depths)
    return weights, views


# Trigger word

def trigger_word(fields):
    word = fields["energy"] & 0x3
    word |= int(fields["valid_x"]) << 2
    word |= int(fields["valid_y"]) << 3
    word |= int(fields["in_cone"]) << 4
    word |= int(fields["contained_x"]) << 5
    word |= int(fields["contained_y"]) << 6
    word |= (fields["peak_layer"] & 0x7) << 7
    word |= (fields["peak_crystal"] & 0xF) << 10
    word |= (fields["layer_count"] & 0xF) << 14
    word |= (fields["q34_x"] & 0x7F) << 18
    word |= (fields["q34_y"] & 0x7F) << 25
    return word


def decode_word(word):
    def signed7(value):
        return value - 128 if value & 0x40 else value

    return {
        "energy": word & 0x3,
        "valid_x": (word >> 2) & 1,
        "valid_y": (word >> 3) & 1,
        "in_cone": (word >> 4) & 1,
        "contained_x": (word >> 5) & 1,
        "contained_y": (word >> 6) & 1,
        "peak_layer": (word >> 7) & 0x7,
        "peak_crystal": (word >> 10) & 0xF,
        "layer_count": (word >> 14) & 0xF,
        "q34_x": signed7((word >> 18) & 0x7F),
        "q34_y": signed7((word >> 25) & 0x7F),
    }


def run_event(beats, tables, config=None):
    """Model one event, given as 48 beat words or as adc[layer][crystal][end][range].

    Returns a dict with the trigger word, the readout words and every intermediate.
    """
    if isinstance(beats[0], list):
        beats = pack_event(beats)
    config = config or {}
    sat_level = config_value(config, "sat_level")
    threshold_low = config_value(config, "threshold_low")
    threshold_high = config_value(config, "threshold_high")
    layer_threshold = config_value(config, "layer_threshold")
    slope_limit = config_value(config, "slope_limit")

    energies, lanes = calibrate_event(beats, tables, sat_level)
    layers = layer_results(energies)
    weights, views = fit_event(layers, layer_threshold)

    # Bits 1 and 4 are subsets of bit 0, whatever the two thresholds are set to
    total = layers["T"]
    low = total >= threshold_low
    high = low and total >= threshold_high
    energy_bits = int(low) | (int(high) << 1)
    both_valid = views["x"]["valid"] and views["y"]["valid"]
    in_cone = low and both_valid and all(abs(views[v]["slope"]) <= slope_limit for v in VIEWS)
    layer_count = sum(1 for w in layers["W"] if w >= layer_threshold)

    fields = {
        "energy": energy_bits,
        "valid_x": views["x"]["valid"],
        "valid_y": views["y"]["valid"],
        "in_cone": in_cone,
        "contained_x": views["x"]["contained"],
        "contained_y": views["y"]["contained"],
        "peak_layer": layers["peak_layer"],
        "peak_crystal": layers["peak_crystal"],
        "layer_count": layer_count,
        "q34_x": views["x"]["q34"],
        "q34_y": views["y"]["q34"],
    }
    return {
        "config": {name: config_value(config, name) for name in CONFIG_FIELDS},
        "lanes": lanes,
        "E": energies,
        **layers,
        "weights": weights,
        "views": views,
        "fields": fields,
        "word": trigger_word(fields),
        "readout": readout_words(energies),
    }


# Test-case files

def read_hex(path):
    return [int(line, 16) for line in Path(path).read_text().split()]


def write_hex(path, values, digits):
    Path(path).write_text("".join(f"{value:0{digits}x}\n" for value in values))


def read_case(directory):
    directory = Path(directory)
    count = read_hex(directory / "count.hex")[0]
    table_words = read_hex(directory / "tables.hex")
    config_words = read_hex(directory / "config.hex")
    beat_words = read_hex(directory / "events.hex")
    tables = [table_words[TABLE_WORDS * lane:TABLE_WORDS * (lane + 1)] for lane in range(LANES)]
    configs = []
    for n in range(count):
        values = config_words[len(CONFIG_FIELDS) * n:len(CONFIG_FIELDS) * (n + 1)]
        configs.append(dict(zip(CONFIG_FIELDS, values)))
    events = [beat_words[BEATS * n:BEATS * (n + 1)] for n in range(count)]
    return {
        "count": count,
        "tables": tables,
        "configs": configs,
        "events": events,
        "expect_word": read_hex(directory / "expect_word.hex"),
        "expect_readout": read_hex(directory / "expect_readout.hex"),
    }


def write_case(directory, tables, configs, events):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    results = [run_event(beats, tables, config) for beats, config in zip(events, configs)]
    write_hex(directory / "count.hex", [len(events)], 8)
    write_hex(directory / "tables.hex", [word for table in tables for word in table], 8)
    write_hex(directory / "config.hex", [config_value(c, name) for c in configs for name in CONFIG_FIELDS], 8)
    write_hex(directory / "events.hex", [word for beats in events for word in beats], 48)
    write_hex(directory / "expect_word.hex", [result["word"] for result in results], 8)
    write_hex(directory / "expect_readout.hex", [word for result in results for word in result["readout"]], 8)
    return results


def check_case(directory):
    """Compare a case folder's expected words with the model. Returns a list of mismatch messages."""
    case = read_case(directory)
    problems = []
    sizes = {
        "tables.hex": (sum(len(t) for t in case["tables"]), LANES * TABLE_WORDS),
        "config.hex": (sum(len(c) for c in case["configs"]), len(CONFIG_FIELDS) * case["count"]),
        "events.hex": (sum(len(e) for e in case["events"]), BEATS * case["count"]),
        "expect_word.hex": (len(case["expect_word"]), case["count"]),
        "expect_readout.hex": (len(case["expect_readout"]), BEATS * case["count"]),
    }
    for name, (found, wanted) in sizes.items():
        if found != wanted:
            problems.append(f"{name}: {found} words, expected {wanted}")
    if problems:
        return problems
    for n in range(case["count"]):
        result = run_event(case["events"][n], case["tables"], case["configs"][n])
        if result["word"] != case["expect_word"][n]:
            problems.append(f"event {n}: word {case['expect_word'][n]:08x}, model {result['word']:08x}")
        readout = case["expect_readout"][BEATS * n:BEATS * (n + 1)]
        for b, (found, wanted) in enumerate(zip(readout, result["readout"])):
            if found != wanted:
                problems.append(f"event {n} readout word {b}: {found:08x}, model {wanted:08x}")
    return problems


# Command line

def print_event(result, show_lanes):
    config = result["config"]
    print("config " + " ".join(f"{name}=0x{config[name]:x}" for name in CONFIG_FIELDS))

    if show_lanes:
        print("beat lane range   adc  pedestal  gain        d  energy")
        for b, ends in enumerate(result["lanes"]):
            for lane, end in enumerate(ends):
                print(f"{b:4} {lane:4} {end['range']:5} {end['adc']:5}  0x{end['pedestal']:04x}  "
                      f"0x{end['gain']:04x} {end['d']:8} {end['energy']:7}")

    print("layer  " + "crystal energies".ljust(71) + f"  {'W':>7} {'M':>9} {'x':>5} {'weight':>7}")
    for z in range(LAYERS):
        row = " ".join(f"{e:5}" for e in result["E"][z])
        print(f"{z:5}  {row}  {result['W'][z]:7} {result['M'][z]:9} {result['x'][z]:5} {result['weights'][z]:7}")
    print(f"T {result['T']}  peak layer {result['peak_layer']} crystal {result['peak_crystal']}")

    for name, view in result["views"].items():
        print(f"view {name}: S {view['S']} Sz {view['Sz']} Szz {view['Szz']} Sx {view['Sx']} Szx {view['Szx']}")
        print(f"        D {view['D']} Ns {view['Ns']} Ni {view['Ni']} layers {view['weighted_layers']} "
              f"valid {int(view['valid'])}")
        print(f"        slope {view['slope']} intercept {view['intercept']} ends {view['x_first']} "
              f"{view['x_last']} contained {int(view['contained'])} q34 {view['q34']}")

    fields = result["fields"]
    print("fields " + " ".join(f"{name}={int(value)}" for name, value in fields.items()))
    print(f"word 0x{result['word']:08x}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="CALTRG reference model")
    parser.add_argument("case", nargs="+", help="case folder, such as tests/cases/random")
    parser.add_argument("--event", type=int, default=0, help="event to print (default 0)")
    parser.add_argument("--lanes", action="store_true", help="also print every lane's calibration")
    parser.add_argument("--check", action="store_true", help="compare the case files with the model")
    args = parser.parse_args(argv)

    if args.check:
        failed = False
        for directory in args.case:
            problems = check_case(directory)
            for problem in problems[:20]:
                print(f"{directory}: {problem}")
            print(f"{directory}: {'FAIL' if problems else 'ok'} ({len(problems)} mismatches)")
            failed = failed or bool(problems)
        return 1 if failed else 0

    case = read_case(args.case[0])
    n = args.event
    if not 0 <= n < case["count"]:
        parser.error(f"event {n} is outside 0 to {case['count'] - 1}")
    result = run_event(case["events"][n], case["tables"], case["configs"][n])
    print_event(result, args.lanes)
    expected = case["expect_word"][n]
    print(f"case file word 0x{expected:08x} {'agrees' if expected == result['word'] else 'DIFFERS'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
