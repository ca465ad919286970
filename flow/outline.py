#!/usr/bin/env python3
"""Cell count and area of the synthesized netlist, and the core outline sized from them."""

import argparse
import math
import re
import sys

SRAM_AREA_UM2 = 296931.0
UTILIZATION = 0.53
ASPECT = 1.6
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
X_MARGIN = 10.08
Y_MARGIN = 11.34


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{\s*\n((?:.*\n){0,40}?)\s*area\s*:\s*([\d.]+)', text):
            areas[match.group(1)] = float(match.group(3))
    return areas


def netlist_modules(path):
    modules = {}
    name = None
    for line in open(path):
        start = re.match(r'\s*module\s+(\\\S+|\w+)', line)
        if start:
            name = start.group(1).lstrip('\\')
            modules[name] = []
            continue
        if re.match(r'\s*endmodule', line):
            name = None
            continue
        if name is None:
            continue
        inst = re.match(r'\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(', line)
        if inst and inst.group(1) not in ('module', 'assign', 'input', 'output', 'wire', 'inout', 'reg'):
            modules[name].append(inst.group(1).lstrip('\\'))
    return modules


def flatten(modules, top, areas):
    counts = {}

    def walk(module, weight):
        for cell in modules[module]:
            if cell in modules:
                walk(cell, weight)
            else:
                counts[cell] = counts.get(cell, 0) + weight

    walk(top, 1)
    unknown = [cell for cell in counts if cell not in areas]
    if unknown:
        sys.exit(f"no Liberty area for {', '.join(sorted(unknown))}")
    return counts


def synthesis_figures(netlist, libs, top, macro):
    areas = liberty_areas(libs)
    counts = flatten(netlist_modules(netlist), top, areas)
    figures = {'cells': 0, 'area': 0.0, 'buffers': 0, 'buffer_area': 0.0,
               'flops': 0, 'gates': 0, 'macros': 0, 'macro_area': 0.0}
    for cell, count in counts.items():
        area = areas[cell] * count
        if cell == macro:
            figures['macros'] += count
            figures['macro_area'] += area
            continue
        figures['cells'] += count
        figures['area'] += area
        if re.match(r'sg13g2_buf_\d+$', cell):
            figures['buffers'] += count
            figures['buffer_area'] += area
        if re.match(r'sg13g2_s?df', cell):
            figures['flops'] += count
        if re.match(r'sg13g2_s?lgcp', cell):
            figures['gates'] += count
    figures['logic_cells'] = figures['cells'] - figures['buffers']
    figures['logic_area'] = figures['area'] - figures['buffer_area']
    return figures


def outline(logic_area):
    core_area = (logic_area + SRAM_AREA_UM2) / UTILIZATION
    width = math.sqrt(core_area * ASPECT)
    height = width / ASPECT
    width = round(width / SITE_WIDTH) * SITE_WIDTH
    height = round(height / ROW_HEIGHT) * ROW_HEIGHT
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('netlist')
    parser.add_argument('libs', nargs='+')
    parser.add_argument('--top', default='caltrg')
    parser.add_argument('--macro', default='RM_IHPSG13_1P_256x32_c2_bm_bist')
    args = parser.parse_args()

    figures = synthesis_figures(args.netlist, args.libs, args.top, args.macro)
    print(f"cells                {figures['cells']:8d}   area {figures['area']:12.1f} um2")
    print(f"buffers              {figures['buffers']:8d}   area {figures['buffer_area']:12.1f} um2")
    print(f"logic without them   {figures['logic_cells']:8d}   area {figures['logic_area']:12.1f} um2")
    print(f"flip-flops           {figures['flops']:8d}")
    print(f"clock gates          {figures['gates']:8d}")
    print(f"SRAMs                {figures['macros']:8d}   area {figures['macro_area']:12.1f} um2")

    # ABC's buffers go at the start of the floorplan, so the core is sized
    # from the logic alone.
    width, height = outline(figures['logic_area'])
    util = (figures['logic_area'] + SRAM_AREA_UM2) / (width * height)
    print(f"core                 {width:.2f} x {height:.2f} um, utilization {100 * util:.1f}%")
    # The margins are whole sites and whole rows, so the core lands on the
    # row grid exactly as written.
    print(f"export DIE_AREA = 0 0 {width + 2 * X_MARGIN:.2f} {height + 2 * Y_MARGIN:.2f}")
    print(f"export CORE_AREA = {X_MARGIN:.2f} {Y_MARGIN:.2f} "
          f"{width + X_MARGIN:.2f} {height + Y_MARGIN:.2f}")


if __name__ == '__main__':
    main()
