#!/usr/bin/env python3
"""The register file's region: its share of the core, and every register-file cell inside it."""

import argparse
import os
import re

from check_tools import RESULTS, ROOT, THREADS, CannotRun, main_guard, need, run, verdict, work_folder

LIMIT_PCT = 15.0


def check(arguments):
    folder = work_folder('regfile_region')
    database = need(arguments.odb, 'database')

    # The flow's report finds the unit's cells through the synthesized netlist in RESULTS_DIR.
    results = folder / 'results'
    results.mkdir(exist_ok=True)
    link = results / '1_2_yosys.v'
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(need(arguments.netlist, 'netlist').resolve())
    environment = dict(os.environ, CALTRG_ODB=str(database), RESULTS_DIR=str(results), DESIGN_NAME='caltrg')
    text = run(['openroad', '-exit', '-no_init', '-no_splash', '-threads', THREADS, ROOT / 'flow/report_region.tcl'],
               folder / 'region.log', cwd=ROOT, env=environment, check=False)
    print('\n'.join(line for line in text.splitlines() if line.startswith(('Register-file', '  '))))

    share = re.search(r'^\s+(\d+) um2, ([\d.]+)% of the (\d+) um2 core$', text, re.M)
    cells = re.search(r'^\s+(\d+) cells of (\d+) um2, ([\d.]+)% of the region, (\d+) outside it$', text, re.M)
    if not share or not cells:
        raise CannotRun(f'the region report gave no share or cell count (log {folder / "region.log"})')
    percent, outside, count = float(share.group(2)), int(cells.group(4)), int(cells.group(1))
    if count == 0:
        raise CannotRun('the region report found no register-file cell')
    flow_passed = re.search(r'^register-file region within its limits$', text, re.M) is not None
    passed = percent < LIMIT_PCT and outside == 0 and flow_passed
    return verdict('register-file region', passed,
                   f'{percent:.2f}% of the core (limit {LIMIT_PCT:.0f}%), {count} cells, {outside} outside')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    parser.add_argument('--netlist', default=RESULTS / '1_2_yosys.v')
    arguments = parser.parse_args()
    main_guard('register-file region', lambda: check(arguments))


if __name__ == '__main__':
    main()
