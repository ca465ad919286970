#!/usr/bin/env python3
"""Spare cells: their share of the block, the mix of every group, their ties, and their reach."""

import argparse
import re
from collections import defaultdict

from check_tools import RESULTS, CannotRun, main_guard, need, openroad, tcl_path, verdict, work_folder

MIN_PCT = 1.0
MAX_PCT = 3.0
REACH_UM = 100.0

# The mix of one group, by the name's last part and the master's family
KINDS = {
    'inv': r'^sg13g2_inv_',
    'nand2': r'^sg13g2_nand2_',
    'nor2': r'^sg13g2_nor2_',
    'and2': r'^sg13g2_and2_',
    'or2': r'^sg13g2_or2_',
    'xor2': r'^sg13g2_xor2_',
    'mux2': r'^sg13g2_mux2_',
    'buf4': r'^sg13g2_buf_4$',
    'buf8': r'^sg13g2_buf_8$',
    'delay': r'^sg13g2_dlygate',
    'flop': r'^sg13g2_sdfrbpq_',
    'diode0': r'^sg13g2_antennanp$',
    'diode1': r'^sg13g2_antennanp$',
}
TIE = r'^sg13g2_tielo$'

INSTANCES = """
read_db {database}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence [$block findGroup regfile_cells]
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{ [$master isBlock] }} {{
    continue
  }}
  set box [$inst getBBox]
  set in_fence [expr {{ $fence ne "NULL" && [$inst getGroup] eq $fence }}]
  puts [format "inst %s %s %s %.3f %.3f %.3f %.3f %d %d" [$inst getName] [$master getName] [$master getType] \\
    [expr {{ [$box xMin] / double($dbu) }}] [expr {{ [$box yMin] / double($dbu) }}] \\
    [expr {{ [$box xMax] / double($dbu) }}] [expr {{ [$box yMax] / double($dbu) }}] $in_fence [$inst isDoNotTouch]]
  if {{ ![string match spare_* [$inst getName]] }} {{
    continue
  }}
  foreach iterm [$inst getITerms] {{
    if {{ [$iterm isInputSignal] || [$iterm isOutputSignal] }} {{
      set net [$iterm getNet]
      set driver "-"
      if {{ $net ne "NULL" }} {{
        foreach other [$net getITerms] {{
          if {{ [$other isOutputSignal] }} {{
            set driver [[$other getInst] getName]
          }}
        }}
      }}
      puts [format "pin %s %s %s %s %s" [$inst getName] [[$iterm getMTerm] getName] \\
        [expr {{ [$iterm isInputSignal] ? "in" : "out" }}] [expr {{ $net eq "NULL" ? "-" : [$net getName] }}] $driver]
    }}
  }}
}}
puts "end of instances"
"""


def read_database(database, folder, name):
    text = openroad(INSTANCES.format(database=tcl_path(need(database, 'database'))), folder, name)
    if 'end of instances' not in text:
        raise CannotRun(f'the instance listing of {database} is incomplete')
    cells, pins = [], defaultdict(list)
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in ('inst', 'pin'):
            continue
        if words[0] == 'inst':
            if len(words) != 10:
                raise CannotRun(f'unparsed line: {line}')
            cells.append({'name': words[1], 'master': words[2], 'type': words[3],
                          'box': tuple(float(word) for word in words[4:8]),
                          'fence': words[8] == '1', 'dont_touch': words[9] == '1'})
        else:
            if len(words) != 6:
                raise CannotRun(f'unparsed line: {line}')
            pins[words[1]].append({'pin': words[2], 'direction': words[3], 'net': words[4], 'driver': words[5]})
    if not cells:
        raise CannotRun(f'{database} holds no cells')
    return cells, pins


def distance(point, box):
    x, y = point
    x0, y0, x1, y1 = box
    return max(x0 - x, 0, x - x1) + max(y0 - y, 0, y - y1)


def examine(cells, pins, label):
    """Problems and figures of one database."""
    problems = []
    spares = [cell for cell in cells if cell['name'].startswith('spare_')]
    counted = [cell for cell in cells if cell['type'] not in ('CORE_SPACER', 'CORE_WELLTAP')]
    logic = [cell for cell in counted if not cell['name'].startswith('spare_')]
    if not spares:
        raise CannotRun(f'the {label} database holds no spare cell')

    groups = defaultdict(list)
    for cell in spares:
        match = re.match(r'^spare_(\d+)_(\w+)$', cell['name'])
        if not match:
            problems.append(f"{cell['name']}: not a spare group's name")
            continue
        groups[int(match.group(1))].append((match.group(2), cell))

    used = []
    for number, members in sorted(groups.items()):
        kinds = {kind: cell for kind, cell in members}
        for kind, pattern in KINDS.items():
            if kind not in kinds:
                problems.append(f'group {number}: no {kind}')
            elif not re.match(pattern, kinds[kind]['master']):
                problems.append(f"group {number}: {kind} is a {kinds[kind]['master']}")
        ties = {cell['name'] for kind, cell in members if kind.startswith('tie')}
        for kind, cell in members:
            if kind.startswith('tie'):
                if not re.match(TIE, cell['master']):
                    problems.append(f"{cell['name']}: a tie cell of master {cell['master']}")
            elif kind not in KINDS:
                problems.append(f"{cell['name']}: a kind outside the plan")
            sequential = kind == 'flop'
            if not sequential and not cell['dont_touch']:
                problems.append(f"{cell['name']}: not dont_touch")
            if kind.startswith('tie'):
                continue
            outputs = [pin for pin in pins[cell['name']] if pin['direction'] == 'out']
            inputs = [pin for pin in pins[cell['name']] if pin['direction'] == 'in']
            if any(pin['net'] != '-' for pin in outputs):
                used.append(cell['name'])
                continue
            for pin in inputs:
                if pin['driver'] not in ties:
                    problems.append(f"{cell['name']}/{pin['pin']}: held by {pin['driver']}, not by its group's tie")
        fenced = {cell['fence'] for kind, cell in members}
        if len(fenced) != 1:
            problems.append(f'group {number}: partly in the register-file fence group')

    # Reach: each logic cell's centre to the nearest group's outline. A cell
    # in the fence counts only the groups in the fence.
    outlines = []
    for number, members in groups.items():
        boxes = [cell['box'] for kind, cell in members]
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                   max(box[2] for box in boxes), max(box[3] for box in boxes))
        outlines.append((outline, members[0][1]['fence']))
    fence_groups = sum(1 for outline, fenced in outlines if fenced)
    if fence_groups == 0:
        problems.append('no group in the register-file fence')
    farthest, farthest_cell = 0.0, None
    for cell in logic:
        x0, y0, x1, y1 = cell['box']
        centre = ((x0 + x1) / 2, (y0 + y1) / 2)
        nearest = min((distance(centre, outline) for outline, fenced in outlines if fenced or not cell['fence']),
                      default=float('inf'))
        if nearest > farthest:
            farthest, farthest_cell = nearest, cell['name']
    if farthest > REACH_UM:
        problems.append(f'{farthest_cell} is {farthest:.1f} um from every spare group (limit {REACH_UM:.0f} um)')

    share = 100.0 * len(spares) / len(counted)
    if not MIN_PCT <= share <= MAX_PCT:
        problems.append(f'spares are {share:.2f}% of the cells (target {MIN_PCT:.0f} to {MAX_PCT:.0f}%)')
    figure = (f'{label}: {len(spares)} spare cells in {len(groups)} groups ({fence_groups} in the fence), '
              f'{share:.2f}% of {len(counted)} cells, {len(used)} used, farthest logic cell {farthest:.1f} um '
              f'({farthest_cell})')
    return problems, figure, used


def check(arguments):
    folder = work_folder('spare_cells')
    placed = read_database(arguments.placed, folder, 'placed')
    final = read_database(arguments.final, folder, 'final')
    problems, placed_figure, _ = examine(*placed, 'placed')
    final_problems, final_figure, used = examine(*final, 'final')
    problems += final_problems
    print(placed_figure)
    print(final_figure)
    if used:
        print('used spares: ' + ' '.join(sorted(used)))
    for problem in problems[:40]:
        print(problem)
    return verdict('spare cells', not problems, f'{final_figure}; {len(problems)} problems')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--placed', default=RESULTS / '3_place.odb')
    parser.add_argument('--final', default=RESULTS / '6_final.odb')
    arguments = parser.parse_args()
    main_guard('spare cells', lambda: check(arguments))


if __name__ == '__main__':
    main()
