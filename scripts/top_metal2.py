#!/usr/bin/env python3
"""Nothing of the block on TopMetal2, in the GDS and in the database; TM2.bR where there is."""

import argparse
import os
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    if os.environ.get('PYTHON_EXE') and os.path.realpath(os.environ['PYTHON_EXE']) != os.path.realpath(sys.executable):
        os.execv(os.environ['PYTHON_EXE'], [os.environ['PYTHON_EXE'], *sys.argv])
    raise

from check_tools import RESULTS, CannotRun, main_guard, need, run, verdict, work_folder

# IHP layer numbers, from the kit's layer map (sg13g2.map)
TOP_METAL2 = 134
TOP_VIA2 = 133
INDUCTOR = (27, 0)

# TM2.bR: 5 um apart where one line is wider than 5 um and they run side by side for over 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

DATABASE = """
import odb
import sys

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
top = db.getTech().findLayer('TopMetal2')
counts = dict(pins=0, supply=0, signal=0, obstructions=0, masters=0)
decoder = odb.dbWireDecoder


# Path segments and vias of a routed net that touch TopMetal2
def signal_shapes(wire):
    found = 0
    step = decoder()
    step.begin(wire)
    operation = step.next()
    while operation != decoder.END_DECODE:
        if operation in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            found += step.getLayer() == top
        elif operation in (decoder.TECH_VIA, decoder.VIA):
            via = step.getTechVia() if operation == decoder.TECH_VIA else step.getVia()
            found += top in (via.getTopLayer(), via.getBottomLayer())
        operation = step.next()
    return found


if top is None:
    print('no TopMetal2 in the technology')
    sys.exit(1)
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        counts['pins'] += sum(box.getTechLayer() == top for box in pin.getBoxes())
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                counts['supply'] += via is not None and top in (via.getTopLayer(), via.getBottomLayer())
            else:
                counts['supply'] += box.getTechLayer() == top
    wire = net.getWire()
    if wire is not None:
        counts['signal'] += signal_shapes(wire)
for obstruction in block.getObstructions():
    counts['obstructions'] += obstruction.getBBox().getTechLayer() == top
for master in {inst.getMaster() for inst in block.getInsts()}:
    shapes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    shapes += list(master.getObstructions())
    counts['masters'] += any(box.getTechLayer() == top for box in shapes if not box.isVia())
print('counts ' + ' '.join(f'{key}={value}' for key, value in counts.items()))
"""


def gds_shapes(path):
    """Shapes on TopMetal2 and TopVia2 of every datatype, and the drawn TopMetal2 as a region."""
    layout = kdb.Layout()
    layout.read(str(need(path, 'GDS')))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f'{path} has {len(tops)} top cells')
    top = tops[0]
    counts = {}
    drawn = kdb.Region()
    inductor = kdb.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in (TOP_METAL2, TOP_VIA2):
            shapes = sum(1 for _ in top.begin_shapes_rec(index))
            if shapes:
                counts[f'{info.layer}/{info.datatype}'] = shapes
        if (info.layer, info.datatype) == (TOP_METAL2, 0):
            drawn = kdb.Region(top.begin_shapes_rec(index))
        if (info.layer, info.datatype) == INDUCTOR:
            inductor = kdb.Region(top.begin_shapes_rec(index))
    return layout, top, counts, drawn, inductor


def tm2_br(layout, drawn, inductor):
    """Edge pairs that break TM2.bR, as the kit's deck measures it."""
    half = round(WIDE_UM / 2 / layout.dbu)
    wide = (drawn - inductor).sized(-half).sized(half)
    return drawn.separation_check(wide, round(SPACE_UM / layout.dbu), False, kdb.Region.Projection, None,
                                  round(RUN_UM / layout.dbu) + 1, None)


def check(arguments):
    folder = work_folder('top_metal2')
    layout, top, counts, drawn, inductor = gds_shapes(arguments.gds)

    script = folder / 'database.py'
    script.write_text(DATABASE)
    text = run(['openroad', '-python', '-exit', '-no_splash', script, need(arguments.odb, 'database')],
               folder / 'database.log')
    match = re.search(r'^counts (.*)$', text, re.M)
    if not match:
        raise CannotRun(f'no TopMetal2 count from the database (log {folder / "database.log"})')
    database = {key: int(value) for key, value in (item.split('=') for item in match.group(1).split())}

    gds_total = sum(counts.values())
    database_total = sum(database.values())
    figure = (f"GDS {top.name}: {gds_total} shapes on TopMetal2 or TopVia2"
              + (f" ({', '.join(f'{key} {value}' for key, value in sorted(counts.items()))})" if counts else '')
              + f"; database: {database_total} ({', '.join(f'{key} {value}' for key, value in database.items())})")
    if gds_total or database_total:
        violations = tm2_br(layout, drawn, inductor)
        figure += f'; TM2.bR: {violations.count()} violations'
        for pair in list(violations.each())[:5]:
            box = pair.bbox()
            print(f'TM2.bR at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to '
                  f'({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um')
        return verdict('TopMetal2', False, figure)
    return verdict('TopMetal2', True, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', default=RESULTS / '6_final.gds')
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    arguments = parser.parse_args()
    main_guard('TopMetal2', lambda: check(arguments))


if __name__ == '__main__':
    main()
