#!/usr/bin/env python3
"""Antenna ratios in the GDS, the SRAMs' own metal and gates included, by a strict copy of the kit's deck."""

import argparse
import re
import xml.etree.ElementTree as ElementTree
from pathlib import Path

from check_tools import PDK_ROOT, RESULTS, THREADS, CannotRun, main_guard, need, run, verdict, work_folder

DECKS = PDK_ROOT / 'ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks'

# The kit's deck takes a net as protected at every layer once any diffusion
# joins it, even where only a higher metal makes the joint, and then judges
# it by the rule with a diode (Ant.e, 20000). The copy counts a layer's metal
# and vias only where no diffusion joins the net up to that layer, and judges
# every gate by the rule without a diode (Ant.b, Ant.d). Each edit must match
# exactly once, so a changed deck stops the check.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", '0'),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
    (r"(?m)^ *script_dir = .*$", f"script_dir = '{DECKS}'"),
]

METALS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']
METAL_SUMS = ['m1_ratio', 'sum_m1_m2', 'sum_m1_m3', 'sum_m1_m4', 'sum_m1_m5', 'sum_m1_tm1', 'sum_m1_tm2']
VIAS = ['Via1', 'Via2', 'Via3', 'Via4', 'TopVia1', 'TopVia2']
VIA_SUMS = ['sum_v1', 'sum_v1_v2', 'sum_v1_v3', 'sum_v1_v4', 'sum_v1_tv1', 'sum_v1_tv2']
RATIOS = {**{f'Ant.b_{name}': key for name, key in zip(METALS, METAL_SUMS)},
          **{f'Ant.d_{name}': key for name, key in zip(VIAS, VIA_SUMS)}}
CATEGORIES = ['Ant.a', 'Ant.c', *(f'Ant.{rule}_{name}' for name in METALS for rule in 'be'),
              *(f'Ant.{rule}_{name}' for name in VIAS for rule in 'df'), 'Ant.g', 'Ant.h', 'Ant.i']

INSTANCES = """
import odb
import sys

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(sys.argv[2], 'w') as output:
    for inst in block.getInsts():
        box = inst.getBBox()
        output.write(f'{inst.getName()} {inst.getMaster().getName()} {box.xMin() / dbu} {box.yMin() / dbu} '
                     f'{box.xMax() / dbu} {box.yMax() / dbu}\\n')
print('instances written')
"""


def strict_deck(folder):
    text = need(DECKS / 'antenna.drc', 'antenna deck').read_text()
    for pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            raise CannotRun(f'the kit antenna deck has {count} matches of {pattern!r}, not 1')
    deck = folder / 'strict.drc'
    deck.write_text(text)
    return deck


def read_report(path):
    """Items of the report database, each as its category, polygon and properties."""
    root = ElementTree.parse(need(path, 'antenna report')).getroot()
    categories = {re.sub(r"^'|'$", '', name.text) for name in root.iter('name')}
    missing = [name for name in CATEGORIES if name not in categories]
    if missing:
        raise CannotRun(f'the antenna report has no category {", ".join(missing)}')
    items = []
    for item in root.find('items').findall('item'):
        category = re.sub(r"^'|'$", '', item.findtext('category'))
        polygon = None
        properties = {}
        for value in item.find('values').findall('value'):
            text = value.text or ''
            if text.startswith('polygon: '):
                polygon = [tuple(map(float, point.split(','))) for point in text[10:-1].split(';')]
            elif match := re.match(r'^\[#(\w+)\] float: (\S+)$', text):
                properties[match.group(1)] = float(match.group(2))
            else:
                raise CannotRun(f'unread value {text!r} in the antenna report')
        if category not in CATEGORIES:
            raise CannotRun(f'unknown category {category} in the antenna report')
        items.append((category, polygon, properties))
    return items


def instances(odb, folder):
    script = folder / 'instances.py'
    script.write_text(INSTANCES)
    listing = folder / 'instances.txt'
    log = run(['openroad', '-python', '-exit', '-no_splash', script, odb, listing], folder / 'instances.log')
    if 'instances written' not in log:
        raise CannotRun(f'no instance list from the database (log {folder / "instances.log"})')
    boxes = []
    if not listing.is_file():
        raise CannotRun(f'no instance list from the database (log {folder / "instances.log"})')
    for line in listing.read_text().splitlines():
        name, master, *box = line.split()
        boxes.append((name, master, *map(float, box)))
    return boxes


def owner(boxes, x, y):
    """The smallest instance that holds the point."""
    found = [(x1 - x0) * (y1 - y0) for _, _, x0, y0, x1, y1 in boxes]
    best = None
    for (name, master, x0, y0, x1, y1), area in zip(boxes, found):
        if x0 <= x <= x1 and y0 <= y <= y1 and (best is None or area < best[0]):
            best = (area, f'{name} ({master})')
    return best[1] if best else 'no instance'


def check(arguments):
    folder = work_folder('gds_antennas')
    gds = need(arguments.gds, 'GDS')
    odb = need(arguments.odb, 'database')
    deck = strict_deck(folder)
    report = folder / 'antenna.lyrdb'
    report.unlink(missing_ok=True)
    log = run(['klayout', '-b', '-r', deck, '-rd', f'input={gds}', '-rd', f'topcell={arguments.top}',
               '-rd', f'report={report}', '-rd', f'threads={arguments.threads}'], folder / 'klayout.log',
              timeout=arguments.timeout)
    if 'Executing rule Ant.i' not in log:
        raise CannotRun(f'the antenna deck stopped before its last rule (log {folder / "klayout.log"})')
    items = read_report(report)

    # Each gate once, at its highest ratio
    gates = {}
    others = []
    for category, polygon, properties in items:
        key = RATIOS.get(category)
        if key is None or key not in properties or polygon is None:
            others.append((category, polygon))
            continue
        ratio = properties[key]
        corner = min(polygon)
        if corner not in gates or ratio > gates[corner][0]:
            gates[corner] = (ratio, category, polygon)
    boxes = instances(odb, folder) if gates or others else []
    lines = []
    for corner, (ratio, category, polygon) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        x = sum(point[0] for point in polygon) / len(polygon)
        y = sum(point[1] for point in polygon) / len(polygon)
        lines.append(f'{category} ratio {ratio:.1f} at gate ({x:.2f}, {y:.2f}) um in {owner(boxes, x, y)}')
    for category, polygon in others:
        where = f'({polygon[0][0]:.2f}, {polygon[0][1]:.2f}) um' if polygon else 'no location'
        lines.append(f'{category} at {where} in {owner(boxes, *polygon[0]) if polygon else "no instance"}')
    (folder / 'report.txt').write_text(''.join(line + '\n' for line in lines))
    for line in lines[:20]:
        print(line)
    if len(lines) > 20:
        print(f'... {len(lines) - 20} more in {folder / "report.txt"}')

    worst = max((entry[0] for entry in gates.values() if entry[1].startswith('Ant.b')), default=0.0)
    figure = (f'{len(items)} report items: {len(gates)} gates over a cumulative ratio limit '
              f'(highest metal ratio {worst:.1f}, limit 200), {len(others)} other violations')
    return verdict('GDS antennas', not items, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', default=RESULTS / '6_final.gds')
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    parser.add_argument('--top', default='caltrg')
    parser.add_argument('--threads', type=int, default=THREADS)
    parser.add_argument('--timeout', type=int, default=7200)
    arguments = parser.parse_args()
    main_guard('GDS antennas', lambda: check(arguments))


if __name__ == '__main__':
    main()
