#!/usr/bin/env python3
"""Builds the gating bench on the RTL of design.json and runs every bench run of design.json in it."""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2/libs.ref'
MODELS = [
    KIT / 'sg13g2_stdcell/verilog/sg13g2_udp.v',
    KIT / 'sg13g2_stdcell/verilog/sg13g2_stdcell.v',
    KIT / 'sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    KIT / 'sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v',
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rtl', default='rtl', help='folder that stands in for rtl/, such as a copy with a change')
    parser.add_argument('--out', default='build/gating', help='build folder')
    parser.add_argument('-j', '--jobs', type=int, default=2)
    arguments = parser.parse_args()

    design = json.loads((ROOT / 'design.json').read_text())
    rtl = pathlib.Path(arguments.rtl).resolve()
    files = [rtl / pathlib.Path(name).relative_to('rtl') for name in design['files']]
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Build
    command = ['verilator', '--binary', '--timing', '--timescale', design['bench']['timescale'], '-Wno-fatal',
               '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD', '-DFUNCTIONAL',
               '-DUNIT_DELAY=', '-j', str(arguments.jobs), '--Mdir', str(out / 'obj'), '--top-module',
               'caltrg_gating_tb', '-o', 'gating', f'-I{rtl}', f'-I{ROOT / "tb"}', *map(str, MODELS),
               *map(str, files), str(ROOT / 'tb/caltrg_tb.sv'), str(ROOT / 'tb/caltrg_gating_tb.sv')]
    with open(out / 'build.log', 'w') as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print(f'build failed, see {out / "build.log"}')
            return 1

    # Runs, from the project root so that the bench finds tests/cases
    period = design['clocks'][0]['period_ns']
    failed = 0
    for entry in design['bench']['plusargs']:
        name = entry.replace('+', '').replace(' ', ',')
        log = out / f'{name}.log'
        with open(log, 'w') as stream:
            subprocess.run([str(out / 'obj/gating'), *shlex.split(entry), f'+period_ns={period}'], cwd=ROOT,
                           stdout=stream, stderr=subprocess.STDOUT, timeout=600)
        lines = log.read_text().splitlines()
        passed = 'BENCH PASS' in lines and 'BENCH FAIL' not in lines
        counted = [line for line in lines if re.fullmatch(r'\d+ failures', line)]
        failures = counted[-1].split()[0] if counted else 'no count of'
        print(f'{"PASS" if passed else "FAIL"}  {name}' + ('' if passed else f'  ({failures} failures, see {log})'))
        failed += not passed
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
