#!/usr/bin/env python3
"""Scan shift through every chain of the final netlist, in Verilator."""

import argparse
import re
from pathlib import Path

from check_tools import (REPORTS, RESULTS, ROOT, CannotRun, cell_models, main_guard, need, run, verdict, verilator,
                         work_folder, write_netlist)

CHAINS = 8
AXI_CHAINS = {7}


def read_report(path):
    """Chain number: (clock, length, flops) from the flow's chain report."""
    chains = {}
    current = None
    for line in need(path, 'scan chain report').read_text().splitlines():
        header = re.match(r'chain (\d+) (\w+) (\d+)$', line)
        if header:
            current = int(header.group(1))
            if current in chains:
                raise CannotRun(f'chain {current} appears twice in {path}')
            chains[current] = (header.group(2), int(header.group(3)), [])
        elif line.startswith('  ') and current is not None:
            chains[current][2].append(line.strip())
        elif line.strip():
            raise CannotRun(f'unexpected line in {path}: {line}')
    return chains


def scan_flops(netlist):
    """Scan flip-flops of the netlist, less the spares, which stay out of the chains."""
    names = re.findall(r'^\s*sg13g2_sdf\w+\s+\\?(\S+)', Path(netlist).read_text(), re.M)
    return sum(1 for name in names if not name.startswith('spare_'))


def check(arguments):
    folder = work_folder('scan_shift')
    chains = read_report(arguments.chains)

    # Report against the plan
    problems = []
    if sorted(chains) != list(range(CHAINS)):
        problems.append(f'chains {sorted(chains)} in the report, expected 0 to {CHAINS - 1}')
    for k, (clock, length, flops) in sorted(chains.items()):
        wanted = 'axi_clk' if k in AXI_CHAINS else 'clk'
        if clock != wanted:
            problems.append(f'chain {k} is on {clock}, expected {wanted}')
        if length != len(flops) or length < 1:
            problems.append(f'chain {k} claims {length} flops and lists {len(flops)}')
    if problems:
        return verdict('scan shift', False, '; '.join(problems))

    if arguments.netlist:
        netlist = need(arguments.netlist, 'netlist')
    else:
        netlist = write_netlist(need(arguments.odb, 'database'), folder)
    total = sum(length for _, length, _ in chains.values())
    found = scan_flops(netlist)
    if found != total:
        return verdict('scan shift', False, f'{found} scan flip-flops in the netlist, {total} on the reported chains')

    program = verilator('scan_shift_tb', [*cell_models(folder), netlist, ROOT / 'tests/scan_shift_tb.sv'], folder)
    plusargs = [f'+length{k}={length}' for k, (_, length, _) in chains.items()]
    plusargs += [f'+axi{k}={int(k in AXI_CHAINS)}' for k in chains]
    text = run([program, *plusargs], folder / 'run.log', cwd=ROOT, timeout=1200)
    rows = re.findall(r'^chain (\d+) on (\w+): (\d+) flops, walking one out after (-?\d+) shifts, '
                      r'(\d+) bits compared, (\d+) mismatches.*$', text, re.M)
    for line in re.findall(r'^chain \d+ on .*$', text, re.M):
        print(line)
    if len(rows) != CHAINS or not re.search(r'^SCAN (PASS|FAIL)$', text, re.M):
        raise CannotRun(f'the scan bench ended without its summary (log {folder / "run.log"})')
    failing = [f'chain {k}' for k, _, length, shifts, _, wrong in rows
               if int(wrong) != 0 or int(shifts) != int(length) or int(length) != chains[int(k)][1]]
    lengths = '/'.join(str(chains[k][1]) for k in range(CHAINS))
    if re.search(r'^SCAN PASS$', text, re.M) and not failing:
        return verdict('scan shift', True, f'{CHAINS} chains, {total} flops, each pattern out after exactly its '
                       f'chain length ({lengths}), chains 0-6 on clk and 7 on axi_clk')
    return verdict('scan shift', False, f"{', '.join(failing) or 'the bench'} failed (lengths {lengths}, "
                   f"log {folder / 'run.log'})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    parser.add_argument('--netlist', help='a netlist to use in place of the database')
    parser.add_argument('--chains', default=REPORTS / 'scan_chains.txt')
    arguments = parser.parse_args()
    main_guard('scan shift', lambda: check(arguments))


if __name__ == '__main__':
    main()
