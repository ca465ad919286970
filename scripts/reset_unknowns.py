#!/usr/bin/env python3
"""Four-state Icarus run of the synthesized netlist: no control output unknown after the resets."""

import argparse
import re

from check_tools import (CELL_VERILOG, RESULTS, ROOT, SRAM_MODELS, CannotRun, main_guard, need, run, verdict,
                         work_folder)


def delayed_flop_models(folder):
    """The kit's cell models, with 10 ps on every flip-flop output.

    With zero delay, a flip-flop behind a clock gate sees its edge a few delta
    cycles after the ungated ones and samples their new outputs. The delay
    puts every output change after all the sampling.
    """
    text = need(CELL_VERILOG / 'sg13g2_stdcell.v', 'cell models').read_text()
    modules = re.split(r'(?=^module )', text, flags=re.M)
    delayed = 0
    for number, module in enumerate(modules):
        if re.search(r'^\s*ihp_dff', module, re.M):
            module, count = re.subn(r'^(\s*)buf \((Q|Q_N),', r'\1buf #0.01 (\2,', module, flags=re.M)
            modules[number] = module
            delayed += count
    if delayed == 0:
        raise CannotRun('found no flip-flop output to delay in the kit models')
    path = folder / 'sg13g2_stdcell_delayed.v'
    path.write_text(''.join(modules))
    return [path, need(CELL_VERILOG / 'sg13g2_udp.v', 'cell primitives')]


def check(arguments):
    folder = work_folder('reset_unknowns')
    netlist = need(arguments.netlist, 'netlist')
    program = folder / 'reset_unknown.vvp'
    sources = [*delayed_flop_models(folder), *(need(path, 'SRAM model') for path in SRAM_MODELS), netlist,
               ROOT / 'tests/reset_unknown_tb.sv']
    run(['iverilog', '-g2012', '-gno-specify', '-DFUNCTIONAL', '-s', 'reset_unknown_tb', '-o', program, *sources],
        folder / 'iverilog.log')
    text = run(['vvp', '-n', program], folder / 'run.log', cwd=ROOT, timeout=1800)
    for line in text.splitlines():
        if re.match(r'(\w+ unknown in|\d+ samples with|\d+ energy strobes|no |the event|watchdog|checking from)', line):
            print(line)
    summary = re.search(r'^(\d+) samples of (\d+) control outputs$', text, re.M)
    if not summary or not re.search(r'^UNKNOWN (PASS|FAIL)$', text, re.M):
        raise CannotRun(f'the run ended without its summary (log {folder / "run.log"})')
    unknown = re.findall(r'^(\w+) unknown in', text, re.M)
    start = re.search(r'^checking from (\S+) ns', text, re.M).group(1)
    figure = f'{summary.group(1)} samples of {summary.group(2)} control outputs from {start} ns, {netlist.name}'
    if re.search(r'^UNKNOWN PASS$', text, re.M):
        return verdict('reset unknowns', True, f'none unknown in {figure}')
    return verdict('reset unknowns', False, f"{', '.join(unknown) or 'the bench'} failed in {figure}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', default=RESULTS / '1_2_yosys.v')
    arguments = parser.parse_args()
    main_guard('reset unknowns', lambda: check(arguments))


if __name__ == '__main__':
    main()
