#!/usr/bin/env python3
"""Idle power of the routed layout at the typical and slow corners, standard cells and SRAMs apart."""

import argparse
import re
import time
from collections import Counter

from check_tools import (BENCH, LIBERTY, RESULTS, ROOT, CannotRun, cell_models, figures, main_guard, need, openroad, run,
                         tcl_path, verdict, verilator, work_folder)
from idle_power import annotation, trace_ports_only

LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0
CORNERS = ('typ', 'slow')
RUNS = {'workload': ('workload_start_ns', 'workload_end_ns'), 'idle': ('idle_start_ns', 'idle_end_ns')}
SCOPE = 'power_dump_tb/bench/dut'
ROOT_GATE = 'sg13g2_slgcp_1'

# The front end holds this high through the sustained run and low through the idle one
STREAM_PORT = 'fe_valid_i'

# Same short names as idle_power.py gives, so that the VCD matches the
# database without escapes. The power session renames only after the SDC and
# the SPEF are read, because both use the flow's names.
RENAME = """
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  $inst rename "cell_[$inst getId]"
}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [llength [$net getBTerms]] == 0 } {
    $net rename "net_[$net getId]"
  }
}
"""

PREPARE = """
read_db {database}
foreach inst [[ord::get_db_block] getInsts] {{
  if {{ [[$inst getMaster] getName] eq "{gate}" && [string match "*_gate.gate" [$inst getName]] }} {{
    puts "root gate cell_[$inst getId] [$inst getName]"
  }}
}}
{rename}
write_verilog {netlist}
"""

POWER = """
read_db {database}
foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
read_sdc {sdc}
read_spef {spef}
{rename}
read_vcd -scope {scope} {vcd}
report_activity_annotation
report_power -digits 4
foreach port {{{ports}}} {{
  puts "activity port $port [get_property [get_ports $port] activity]"
}}
foreach pin {{{pins}}} {{
  puts "activity pin $pin [get_property [get_pins $pin] activity]"
}}
"""


def power_rows(text):
    """Internal, switching, leakage and total power of each group of report_power, in W."""
    rows = {}
    for name in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
        match = re.search(rf'^{name}((?:\s+\S+){{4}})\s+\S+%$', text, re.M)
        if not match:
            raise CannotRun(f'report_power gave no {name} row')
        try:
            rows[name] = tuple(float(word) for word in match.group(1).split())
        except ValueError:
            raise CannotRun(f'unreadable {name} row of report_power: {match.group(0)}') from None
        if abs(sum(rows[name][:3]) - rows[name][3]) > 1e-3 * max(rows[name][3], 1e-9) + 1e-9:
            raise CannotRun(f'the {name} row of report_power does not add up: {match.group(0)}')
    return rows


def standard_cells(groups):
    """Internal, switching, leakage and total power of every cell but the macros and pads."""
    return [all_cells - macro - pad for all_cells, macro, pad in zip(groups['Total'], groups['Macro'], groups['Pad'])]


def instance_counts(netlist):
    """Instances of each cell in a netlist from write_verilog."""
    pattern = re.compile(r'^\s+(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\($', re.M)
    return Counter(pattern.findall(need(netlist, 'netlist').read_text()))


def vcd_span(path):
    """First and last time stamp of a VCD, in ns."""
    units = {'s': 1e9, 'ms': 1e6, 'us': 1e3, 'ns': 1.0, 'ps': 1e-3, 'fs': 1e-6}
    head = []
    first = None
    with open(path, errors='replace') as vcd:
        for line in vcd:
            if len(head) < 50:
                head.append(line)
            if line.startswith('$enddefinitions'):
                break
        for line in vcd:
            stamp = re.match(r'#(\d+)\s*$', line)
            if stamp:
                first = int(stamp.group(1))
                break
    with open(path, 'rb') as vcd:
        vcd.seek(0, 2)
        vcd.seek(max(0, vcd.tell() - (1 << 16)))
        last = re.findall(r'^#(\d+)\s*$', vcd.read().decode(errors='replace'), re.M)
    scale = re.search(r'\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end', ''.join(head))
    if not scale or first is None or not last:
        raise CannotRun(f'{path} has no time scale or time stamps')
    factor = int(scale.group(1)) * units[scale.group(2)]
    return first * factor, int(last[-1]) * factor


def activities(text):
    """Toggles per second, duty and source of each pin and port that the session printed."""
    found = {}
    for kind, name, rest in re.findall(r'^activity (port|pin) (\S+) (.*)$', text, re.M):
        fields = re.fullmatch(r'(\S+) (\S+) (\w+)', rest.strip())
        if not fields:
            raise CannotRun(f'unreadable activity of {kind} {name}: {rest}')
        try:
            found[name] = (float(fields.group(1)), float(fields.group(2)), fields.group(3))
        except ValueError:
            raise CannotRun(f'unreadable activity of {kind} {name}: {rest}') from None
    return found


def simulate(folder, netlist, overrides):
    """VCD of each run over its power window. A VCD given on the command line is taken as it is."""
    vcds = {}
    program = None
    for name, window in RUNS.items():
        if overrides.get(name):
            vcd = need(overrides[name], f'{name} VCD')
            first, last = vcd_span(vcd)
            if last <= first:
                raise CannotRun(f'{vcd} spans no time')
            vcds[name] = (vcd, (first, last))
            continue

        if program is None:
            models = cell_models(folder)
            models[0] = trace_ports_only(models[0])
            program = verilator('power_dump_tb', [*models, netlist, BENCH,
                                                  ROOT / 'tests/power_dump_tb.sv'], folder, trace=True)

        log = run([program, f'+test={name}'], folder / f'{name}.log', cwd=ROOT)
        if not re.search(r'^BENCH PASS$', log, re.M):
            raise CannotRun(f'the {name} run fails on the routed netlist (log {folder / f"{name}.log"})')
        found = figures(log)
        if not all(key in found for key in window) or found[window[1]] <= found[window[0]]:
            raise CannotRun(f'the {name} run printed no window {window[0]} to {window[1]}')
        start, end = found[window[0]], found[window[1]]

        vcd = folder / f'{name}.vcd'
        log = run([program, f'+test={name}', f'+dump_file={vcd}', f'+dump_from_ns={start}', f'+dump_to_ns={end}'],
                  folder / f'{name}_dump.log', cwd=ROOT)
        if not re.search(r'^dumped ', log, re.M):
            raise CannotRun(f'the {name} run wrote no VCD')
        first, last = vcd_span(need(vcd, f'{name} VCD'))
        if abs(first - start) > 1.0 or abs(last - end) > 1.0:
            raise CannotRun(f'the {name} VCD spans {first:.1f} to {last:.1f} ns, the window {start} to {end} ns')
        vcds[name] = (vcd, (start, end))
    return vcds


def measure(folder, database, sdc, spef, corner, name, vcd, gates):
    """Power groups, annotation and the activity of the root gates' outputs for one corner and run."""
    pins = [f'{cell}/{pin}' for cell in gates for pin in ('CLK', 'GCLK')]
    text = openroad(POWER.format(database=tcl_path(database), liberty=' '.join(str(path) for path in LIBERTY[corner]),
                                 sdc=tcl_path(sdc), spef=tcl_path(spef), rename=RENAME, scope=SCOPE,
                                 vcd=tcl_path(vcd), ports=STREAM_PORT,
                                 pins=' '.join(pins)), folder, f'power_{corner}_{name}')
    groups = power_rows(text)
    annotated, total = annotation(text)
    toggles = activities(text)
    missing = [pin for pin in (STREAM_PORT, *pins) if pin not in toggles]
    if missing:
        raise CannotRun(f"no activity reported for {', '.join(missing)}")

    # OpenSTA gives a pin ahead of the gate its clock's activity, whatever the VCD holds
    sources = {pin: toggles[pin][2] for pin in (STREAM_PORT, *pins)}
    guessed = [pin for pin, source in sources.items()
               if source != 'vcd' and not (pin.endswith('/CLK') and source == 'clock')]
    if guessed:
        raise CannotRun(f"activity of {', '.join(guessed)} does not come from the {name} VCD")
    unclocked = [gates[pin.split('/')[0]] for pin in pins if pin.endswith('/CLK') and toggles[pin][0] <= 0]
    if unclocked:
        raise CannotRun(f"no clock reaches {', '.join(unclocked)} in the {name} VCD")
    return groups, 100.0 * annotated / total, toggles


def check(arguments):
    folder = work_folder('layout_power')
    started = time.monotonic()
    database = need(arguments.odb, 'database')
    sdc = need(arguments.sdc, 'SDC')
    spefs = {'typ': need(arguments.spef_typ, 'typical SPEF'), 'slow': need(arguments.spef_slow, 'slow SPEF')}
    for corner in CORNERS:
        for path in LIBERTY[corner]:
            need(path, f'{corner} Liberty')

    # Short names, root gates, and the netlist against the flow's
    netlist = folder / 'final.v'
    text = openroad(PREPARE.format(database=tcl_path(database), gate=ROOT_GATE, rename=RENAME,
                                   netlist=tcl_path(netlist)), folder, 'prepare')
    gates = {cell: name.replace('\\', '') for cell, name in re.findall(r'^root gate (\S+) (\S+)$', text, re.M)}
    if not gates:
        raise CannotRun(f'no {ROOT_GATE} named *_gate.gate in {database}')
    ours, flows = instance_counts(netlist), instance_counts(arguments.netlist)
    if ours != flows:
        differing = sorted(cell for cell in ours.keys() | flows.keys() if ours[cell] != flows[cell])
        raise CannotRun(f"{arguments.netlist} and {database} differ in {', '.join(differing[:5])}")

    # Activity from the routed netlist
    vcds = simulate(folder, netlist, {'workload': arguments.workload_vcd, 'idle': arguments.idle_vcd})
    simulated = time.monotonic()
    for name, (vcd, (start, end)) in vcds.items():
        print(f'{name:8} {start:9.1f} to {end:9.1f} ns  {vcd}')

    # Power of each run at each corner
    results = {}
    for corner in CORNERS:
        for name, (vcd, _) in vcds.items():
            results[corner, name] = measure(folder, database, sdc, spefs[corner], corner, name, vcd, gates)
            density, duty, _ = results[corner, name][2][STREAM_PORT]
            if name == 'workload' and duty <= 0:
                raise CannotRun(f'{STREAM_PORT} is never high in the workload VCD')
            if name == 'idle' and (density > 0 or duty > 0):
                raise CannotRun(f'{STREAM_PORT} is high in the idle VCD, which therefore holds no idle window')
    workload = results[CORNERS[0], 'workload'][2]
    idle = results[CORNERS[0], 'idle'][2]

    problems = [f'{percent:.1f}% of pins annotated in the {name} run at {corner}'
                for (corner, name), (_, percent, _) in results.items() if percent < ANNOTATED_MIN_PCT]
    closed_in_workload = [gates[cell] for cell in gates if workload[f'{cell}/GCLK'][0] <= 0]

    # Figures
    print(f"{'corner':6} {'run':8} {'internal':>9} {'switching':>9} {'leakage':>9} {'cells':>9} {'SRAMs':>9}  (mW)")
    shares = {}
    for corner in CORNERS:
        cells = {}
        totals = {}
        for name in RUNS:
            groups = results[corner, name][0]
            cells[name] = standard_cells(groups)
            totals[name] = groups['Total'][3] - groups['Pad'][3]
            print(f"{corner:6} {name:8} {1e3 * cells[name][0]:9.3f} {1e3 * cells[name][1]:9.3f} "
                  f"{1e3 * cells[name][2]:9.4f} {1e3 * cells[name][3]:9.3f} {1e3 * groups['Macro'][3]:9.3f}")
        if cells['workload'][3] <= 0:
            raise CannotRun(f'the workload shows no standard-cell power at {corner}')
        shares[corner] = (100.0 * cells['idle'][3] / cells['workload'][3], 100.0 * totals['idle'] / totals['workload'])
    for corner, (share, with_macros) in shares.items():
        print(f'{corner:6} idle {share:.2f}% of the workload in standard cells, {with_macros:.2f}% with the SRAMs '
              f'(estimate)')

    print('root clock gates in the idle window:')
    for cell, name in sorted(gates.items(), key=lambda item: item[1]):
        density = idle[f'{cell}/GCLK'][0]
        state = f'toggles, {density * 1e-6:.2f} edges per us' if density > 0 else 'closed'
        print(f'  {name:32} {state}')
    print(f'run time {time.monotonic() - started:.0f} s, of which simulation {simulated - started:.0f} s')

    figure = ', '.join(f'{corner} {share:.1f}%' for corner, (share, _) in shares.items())
    figure += f' of the workload in standard cells (limit {arguments.limit:g}%, zero-delay activity)'
    if closed_in_workload:
        problems.append(f"{', '.join(closed_in_workload)} never opens in the workload")
    passed = all(share <= arguments.limit for share, _ in shares.values()) and not problems
    return verdict('layout power', passed, '; '.join([figure, *problems]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    parser.add_argument('--netlist', default=RESULTS / '6_final.v')
    parser.add_argument('--sdc', default=RESULTS / '6_final.sdc')
    parser.add_argument('--spef-typ', default=RESULTS / '6_final.spef')
    parser.add_argument('--spef-slow', default=RESULTS / '6_1_fill_slow.spef')
    parser.add_argument('--workload-vcd', help='a VCD of the workload window, in place of the simulation')
    parser.add_argument('--idle-vcd', help='a VCD of the idle window, in place of the simulation')
    parser.add_argument('--limit', type=float, default=LIMIT_PCT, help='idle share limit in percent')
    arguments = parser.parse_args()
    main_guard('layout power', lambda: check(arguments))


if __name__ == '__main__':
    main()
