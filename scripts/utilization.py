#!/usr/bin/env python3
"""Core utilization at the start (first synthesis), after placement and at the end."""

import argparse
import re
import sys

from check_tools import LIBERTY, RESULTS, ROOT, SRAM, CannotRun, main_guard, need, openroad, tcl_path, verdict, work_folder

sys.path.insert(0, str(ROOT / 'flow'))
from outline import SRAM_AREA_UM2, synthesis_figures  # noqa: E402

START_PCT = 53.0
START_TOLERANCE = 2.0
END_PCT = 62.0

# Fill and decap cells (class CORE SPACER) only occupy what is left, so they
# are not counted.
AREAS = """
read_db {database}
set block [ord::get_db_block]
set dbu [expr {{ double([$block getDbUnitsPerMicron]) }}]
set core [$block getCoreArea]
set cells 0.0
set macros 0.0
set count 0
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set area [expr {{ [$master getWidth] / $dbu * [$master getHeight] / $dbu }}]
  if {{ [$master isBlock] }} {{
    set macros [expr {{ $macros + $area }}]
  }} elseif {{ [$master getType] ne "CORE_SPACER" }} {{
    set cells [expr {{ $cells + $area }}]
    incr count
  }}
}}
puts [format "figures %.3f %.3f %.3f %d" [expr {{ [$core dx] / $dbu * [$core dy] / $dbu }}] $cells $macros $count]
"""


def database_figures(database, folder, name):
    text = openroad(AREAS.format(database=tcl_path(need(database, 'database'))), folder, name)
    match = re.search(r'^figures (\S+) (\S+) (\S+) (\d+)$', text, re.M)
    if not match:
        raise CannotRun(f'no area figures from {database}')
    core, cells, macros, count = float(match.group(1)), float(match.group(2)), float(match.group(3)), int(match.group(4))
    if core <= 0 or macros <= 0:
        raise CannotRun(f'{database} has no core or no macros')
    return core, cells, macros, count


def check(arguments):
    folder = work_folder('utilization')

    # Start: the synthesized logic without ABC's buffers, with the SRAMs, in the final core
    final_core, final_cells, final_macros, final_count = database_figures(arguments.final, folder, 'final')
    synthesis = synthesis_figures(str(need(arguments.netlist, 'netlist')), [str(path) for path in LIBERTY['slow']],
                                  'caltrg', SRAM)
    if synthesis['macros'] != 6:
        raise CannotRun(f"the synthesized netlist holds {synthesis['macros']} SRAMs, not 6")
    start = 100.0 * (synthesis['logic_area'] + SRAM_AREA_UM2) / final_core

    placed_core, placed_cells, placed_macros, placed_count = database_figures(arguments.placed, folder, 'placed')
    placed = 100.0 * (placed_cells + placed_macros) / placed_core
    final = 100.0 * (final_cells + final_macros) / final_core
    if abs(placed_core - final_core) > 1.0:
        raise CannotRun(f'the core changed from {placed_core:.0f} to {final_core:.0f} um2 after placement')

    print(f"start   {synthesis['logic_cells']:6d} cells {synthesis['logic_area']:9.0f} um2  {start:5.1f}%")
    print(f'placed  {placed_count:6d} cells {placed_cells:9.0f} um2  {placed:5.1f}%')
    print(f'final   {final_count:6d} cells {final_cells:9.0f} um2  {final:5.1f}%')
    print(f'SRAMs {final_macros:.0f} um2, core {final_core:.0f} um2')
    passed = abs(start - START_PCT) <= START_TOLERANCE
    return verdict('utilization', passed,
                   f'start {start:.1f}% (target {START_PCT:.0f}% +/- {START_TOLERANCE:.0f}), placed {placed:.1f}%, '
                   f'final {final:.1f}% (about {END_PCT:.0f}% expected, {final - END_PCT:+.1f} points)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', default=RESULTS / '1_2_yosys.v')
    parser.add_argument('--placed', default=RESULTS / '3_place.odb')
    parser.add_argument('--final', default=RESULTS / '6_final.odb')
    arguments = parser.parse_args()
    main_guard('utilization', lambda: check(arguments))


if __name__ == '__main__':
    main()
