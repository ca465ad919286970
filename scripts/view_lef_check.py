#!/usr/bin/env python3
"""The block's LEF abstract against its GDS, its netlist and the pin plan."""

import argparse
import fnmatch
import re
import sys

import klayout.db as kdb

# IHP SG13G2 GDS layer numbers; pins are datatype 2 and their labels 25
GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
              "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
BOUNDARY = (189, 4)
OBSTRUCTED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}

# Pin sides from the floorplan, and the platform's pin layers
# (IO_PLACER_H on the east and west edges, IO_PLACER_V on the north edge)
SIDES = [
    ("west", ["fe_*"]),
    ("east", ["rd_*", "trig_*"]),
    ("north", ["s_axil_*", "clk_i", "axi_clk_i", "rst_ni", "axi_rst_ni", "scan_*", "test_mode_i"]),
]
SIDE_LAYER = {"west": "Metal3", "east": "Metal3", "north": "Metal2"}
SUPPLY_LAYER = "TopMetal1"
EPSILON = 0.001

errors = []


def error(message):
    errors.append(message)


def read_lef(path, macro_name):
    """Pins, obstructions and size of one macro; any statement not understood stops the check."""
    tokens = re.sub(r"#.*", "", open(path).read()).replace(";", " ; ").split()
    position = 0
    pins = {}
    obstructions = {}
    size = None
    layers_seen = set()

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    while position < len(tokens) and tokens[position:position + 2] != ["MACRO", macro_name]:
        position += 1
    if position >= len(tokens):
        sys.exit(f"view_lef_check: FAIL: no MACRO {macro_name} in {path}")
    position += 2
    while True:
        word = tokens[position]
        if word == "END" and tokens[position + 1] == macro_name:
            break
        if word in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            statement()
        elif word == "SIZE":
            words = statement()
            size = (float(words[1]), float(words[3]))
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"direction": None, "use": None, "rects": []}
            while tokens[position] != "END":
                if tokens[position] in ("DIRECTION", "USE", "SHAPE"):
                    words = statement()
                    pin[words[0].lower()] = words[1]
                elif tokens[position] == "PORT":
                    position += 1
                    layer = None
                    while tokens[position] != "END":
                        words = statement()
                        if words[0] == "LAYER":
                            layer = words[1]
                            layers_seen.add(layer)
                        elif words[0] == "RECT" and layer:
                            pin["rects"].append((layer, *map(float, words[1:5])))
                        else:
                            sys.exit(f"view_lef_check: FAIL: unparsed in PIN {name}: {' '.join(words)}")
                    position += 1
                else:
                    sys.exit(f"view_lef_check: FAIL: unparsed in PIN {name}: {tokens[position]}")
            if tokens[position + 1] != name:
                sys.exit(f"view_lef_check: FAIL: PIN {name} ends as {tokens[position + 1]}")
            position += 2
            pins[name] = pin
        elif word == "OBS":
            position += 1
            layer = None
            while tokens[position] != "END":
                words = statement()
                if words[0] == "LAYER":
                    layer = words[1]
                    layers_seen.add(layer)
                elif words[0] == "RECT" and layer:
                    obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
                else:
                    sys.exit(f"view_lef_check: FAIL: unparsed in OBS: {' '.join(words)}")
            position += 1
        else:
            sys.exit(f"view_lef_check: FAIL: unparsed statement in MACRO {macro_name}: {word}")
    if size is None:
        sys.exit(f"view_lef_check: FAIL: MACRO {macro_name} has no SIZE")
    return pins, obstructions, size, layers_seen


def read_netlist_ports(path, module):
    ports = []
    in_module = False
    for line in open(path):
        if line.startswith(f"module {module} "):
            in_module = True
            continue
        if not in_module:
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", line)
        if match:
            _, high, low, name = match.groups()
            if high is None:
                ports.append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        elif re.match(r"\s*(wire|endmodule)\b", line) or (line.strip() and not line.startswith(" ")):
            break
    if not ports:
        sys.exit(f"view_lef_check: FAIL: no ports of {module} in {path}")
    return set(ports)


def planned_side(name):
    for side, patterns in SIDES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return side
    return None


def side_of(rect, width, height):
    _, x0, y0, x1, y1 = rect
    touching = []
    if abs(x0) < EPSILON:
        touching.append("west")
    if abs(x1 - width) < EPSILON:
        touching.append("east")
    if abs(y1 - height) < EPSILON:
        touching.append("north")
    if abs(y0) < EPSILON:
        touching.append("south")
    return touching


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--macro", default="caltrg")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    width, height = arguments.outline

    pins, obstructions, size, layers_seen = read_lef(arguments.lef, arguments.macro)
    signal_pins = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = set(pins) - signal_pins

    # Outline
    if abs(size[0] - width) > EPSILON or abs(size[1] - height) > EPSILON:
        error(f"LEF size {size[0]} x {size[1]} um, frozen outline {width} x {height} um")

    # Ports against the netlist
    ports = read_netlist_ports(arguments.netlist, arguments.macro)
    for name in sorted(ports - signal_pins):
        error(f"netlist port {name} has no LEF pin")
    for name in sorted(signal_pins - ports):
        error(f"LEF pin {name} is no port of the netlist")
    if not {"VDD", "VSS"} <= supply_pins:
        error(f"LEF supply pins are {sorted(supply_pins)}, not VDD and VSS")

    # Layers
    if "TopMetal2" in layers_seen:
        error("the LEF has shapes on TopMetal2")
    if set(obstructions) != OBSTRUCTED:
        error(f"LEF obstructions on {sorted(obstructions)}, expected {sorted(OBSTRUCTED)}")

    # GDS
    layout = kdb.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.macro)
    if top is None:
        sys.exit(f"view_lef_check: FAIL: no cell {arguments.macro} in {arguments.gds}")
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None or top.shapes(boundary).is_empty():
        error("the GDS has no boundary shape")
    else:
        box = top.dbbox_per_layer(boundary)
        if box != kdb.DBox(0, 0, width, height):
            error(f"GDS boundary {box}, frozen outline 0 0 {width} {height}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == GDS_LAYERS["TopMetal2"]:
            shapes = top.begin_shapes_rec(index)
            if not shapes.at_end():
                error(f"the GDS has shapes on TopMetal2 ({info})")

    labels = {}
    for layer_name, number in GDS_LAYERS.items():
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                text = shape.dtext
                labels.setdefault(text.string, []).append((layer_name, text.x, text.y))
    for name in sorted(set(pins) - set(labels)):
        error(f"LEF pin {name} has no label in the GDS")
    for name in sorted(set(labels) - set(pins)):
        error(f"GDS label {name} is no LEF pin")
    for name in sorted(set(labels) & set(pins)):
        for layer_name, x, y in labels[name]:
            inside = any(rect[0] == layer_name and rect[1] - EPSILON <= x <= rect[3] + EPSILON
                         and rect[2] - EPSILON <= y <= rect[4] + EPSILON for rect in pins[name]["rects"])
            if not inside:
                error(f"GDS label {name} on {layer_name} at ({x}, {y}) lies on no LEF shape of that pin")

    # SRAM edges that bound the pin bands
    lanes = []
    readout = []
    for instance in top.each_inst():
        if not instance.cell.name.startswith("RM_IHPSG13"):
            continue
        name = str(instance.property(1))
        box = instance.dbbox()
        if "lane_unit" in name:
            lanes.append(box)
        elif name.startswith("readout/"):
            readout.append(box)
    if len(lanes) != 4 or len(readout) != 2:
        sys.exit(f"view_lef_check: FAIL: found {len(lanes)} lane and {len(readout)} readout SRAMs in the GDS, "
                 "expected 4 and 2")
    middle = height / 2
    lane_south_top = max(box.top for box in lanes if box.center().y < middle)
    lane_north_bottom = min(box.bottom for box in lanes if box.center().y > middle)
    lane_east = max(box.right for box in lanes)
    readout_top = max(box.top for box in readout)

    # Sides, layers and bands of the signal pins
    spans = {}
    for name in sorted(signal_pins):
        side = planned_side(name)
        rects = pins[name]["rects"]
        if side is None:
            error(f"pin {name} has no planned side")
            continue
        if not rects:
            error(f"pin {name} has no shape")
            continue
        for rect in rects:
            if side not in side_of(rect, width, height):
                error(f"pin {name} at {rect[1:]} is not on the {side} edge")
            if rect[0] != SIDE_LAYER[side]:
                error(f"pin {name} is on {rect[0]}, planned {SIDE_LAYER[side]}")
        along = [(rect[2] + rect[4]) / 2 if side != "north" else (rect[1] + rect[3]) / 2 for rect in rects]
        spans[name] = (side, min(along), max(along))
    for name, (side, low, high) in spans.items():
        if name.startswith("fe_") and not lane_south_top < low <= high < lane_north_bottom:
            error(f"pin {name} at y {low} is outside the band between the calibration SRAMs "
                  f"({lane_south_top} to {lane_north_bottom})")
        if name.startswith("rd_") and low <= readout_top:
            error(f"pin {name} at y {low} is not above the readout SRAMs ({readout_top})")
        if side == "north" and low <= lane_east:
            error(f"pin {name} at x {low} is not east of the calibration SRAMs ({lane_east})")
    readout_high = max(high for name, (_, _, high) in spans.items() if name.startswith("rd_"))
    trigger_low = min(low for name, (_, low, _) in spans.items() if name.startswith("trig_"))
    if trigger_low <= readout_high:
        error(f"trigger pins start at y {trigger_low}, not above the readout pins (up to {readout_high})")

    # Supply pins
    for name in supply_pins:
        layers = {rect[0] for rect in pins[name]["rects"]}
        if layers != {SUPPLY_LAYER}:
            error(f"supply pin {name} is on {sorted(layers)}, planned {SUPPLY_LAYER} only")

    sides = {}
    for side, _, _ in spans.values():
        sides[side] = sides.get(side, 0) + 1
    print(f"LEF {size[0]} x {size[1]} um, {len(signal_pins)} signal pins "
          f"({', '.join(f'{count} {side}' for side, count in sorted(sides.items()))}), "
          f"supplies {', '.join(sorted(supply_pins))}, obstructions on {', '.join(sorted(obstructions))}")
    print(f"GDS {len(labels)} pin labels; netlist {len(ports)} port bits")
    if errors:
        for message in errors[:20]:
            print(f"  {message}")
        if len(errors) > 20:
            print(f"  and {len(errors) - 20} more")
        print(f"view_lef_check: FAIL, {len(errors)} errors")
        sys.exit(1)
    print("view_lef_check: PASS")


if __name__ == "__main__":
    main()
