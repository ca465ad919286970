#!/usr/bin/env python3
"""Idle standard-cell power as a share of the power under sustained load."""

import argparse
import re

from check_tools import (BENCH, LIBERTY, PLATFORM, RESULTS, ROOT, CannotRun, cell_models, figures, main_guard, need, openroad,
                         run, tcl_path, verdict, verilator, work_folder)

LIMIT_PCT = 15.0
ANNOTATED_MIN_PCT = 95.0
SDC = ROOT / 'constraints/caltrg_func.sdc'

# Every instance and inner net gets a short plain name, so that the names in
# the VCD match the database's without escapes. Nets on ports keep theirs.
PREPARE = """
read_db {database}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  $inst rename "cell_[$inst getId]"
}}
foreach net [$block getNets] {{
  if {{ ![$net isSpecial] && [llength [$net getBTerms]] == 0 }} {{
    $net rename "net_[$net getId]"
  }}
}}
write_verilog {netlist}
set routed 0
foreach net [$block getNets] {{
  if {{ ![$net isSpecial] && [$net getWire] ne "NULL" }} {{
    set routed 1
    break
  }}
}}
if {{ $routed }} {{
  define_process_corner -ext_model_index 0 typ
  extract_parasitics -ext_model_file {rules}
  write_spef {spef}
}}
write_db {renamed}
puts "routed $routed"
"""

POWER = """
read_db {database}
foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
set ::clock_tree_built {tree}
read_sdc {sdc}
{parasitics}
read_vcd -scope {scope} {vcd}
report_activity_annotation
report_power
"""


def trace_ports_only(models):
    """Keeps the cells' inner signals out of the VCD, which needs only their pins."""
    text = models.read_text()
    out = []
    ports = set()
    for line in text.splitlines():
        header = re.match(r'module \S+\((.*)\);', line)
        if header:
            ports = {name.strip() for name in header.group(1).split(',') if name.strip()}
        declaration = re.match(r'\s*(reg|wire)\s+(?:\[[^]]*\]\s*)?(\S+);', line)
        if declaration and declaration.group(2) not in ports:
            line = f'/*verilator tracing_off*/ {line} /*verilator tracing_on*/'
        out.append(line)
    path = models.with_name('cells_traced.v')
    path.write_text('\n'.join(out) + '\n')
    return path


def power_groups(text):
    """Total power of each group of report_power, in W."""
    groups = {}
    for name in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Pad', 'Total'):
        match = re.search(rf'^{name}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)', text, re.M)
        if not match:
            raise CannotRun(f'report_power gave no {name} row')
        groups[name] = float(match.group(4))
    return groups


def annotation(text):
    """Pins annotated from the VCD, and all pins."""
    vcd = re.search(r'^vcd\s+(\d+)', text, re.M)
    unannotated = re.search(r'^unannotated\s+(\d+)', text, re.M)
    if not vcd or not unannotated:
        raise CannotRun('report_activity_annotation gave no vcd and unannotated rows')
    return int(vcd.group(1)), int(vcd.group(1)) + int(unannotated.group(1))


def check(arguments):
    folder = work_folder('idle_power')
    database = need(arguments.odb, 'database')

    # Short names and parasitics
    netlist = folder / 'final.v'
    renamed = folder / 'final.odb'
    spef = folder / 'final.spef'
    text = openroad(PREPARE.format(database=tcl_path(database), netlist=tcl_path(netlist), renamed=tcl_path(renamed),
                                   rules=tcl_path(need(PLATFORM / 'rcx_patterns.rules', 'extraction rules')),
                                   spef=tcl_path(spef)), folder, 'prepare')
    routed = re.search(r'^routed 1$', text, re.M) is not None
    need(netlist, 'netlist')

    # Gate-level bench
    models = cell_models(folder)
    models[0] = trace_ports_only(models[0])
    sources = [*models, netlist, BENCH, ROOT / 'tests/power_dump_tb.sv']
    program = verilator('power_dump_tb', sources, folder, trace=True)

    # Windows from plain runs, then a VCD of each
    results = {}
    for run_name, window in (('workload', ('workload_start_ns', 'workload_end_ns')),
                             ('idle', ('idle_start_ns', 'idle_end_ns'))):
        log = run([program, f'+test={run_name}'], folder / f'{run_name}.log', cwd=ROOT, timeout=3600)
        if not re.search(r'^BENCH PASS$', log, re.M):
            raise CannotRun(f'the {run_name} run fails on the netlist (log {folder / f"{run_name}.log"})')
        found = figures(log)
        if not all(name in found for name in window) or found[window[1]] <= found[window[0]]:
            raise CannotRun(f'the {run_name} run printed no window {window[0]} to {window[1]}')
        start, end = found[window[0]], found[window[1]]
        vcd = folder / f'{run_name}.vcd'
        log = run([program, f'+test={run_name}', f'+dump_file={vcd}', f'+dump_from_ns={start}', f'+dump_to_ns={end}'],
                  folder / f'{run_name}_dump.log', cwd=ROOT, timeout=3600)
        if not re.search(r'^dumped ', log, re.M):
            raise CannotRun(f'the {run_name} run wrote no VCD')
        need(vcd, 'VCD')

        # Power at the typical corner, as sign-off takes it
        parasitics = f'read_spef {tcl_path(spef)}' if routed else \
            f'source {tcl_path(PLATFORM / "setRC.tcl")}\nestimate_parasitics -placement'
        text = openroad(POWER.format(database=tcl_path(renamed), liberty=' '.join(str(path) for path in LIBERTY['typ']),
                                     tree=int(routed or arguments.tree), sdc=tcl_path(SDC), parasitics=parasitics,
                                     scope='power_dump_tb/bench/dut', vcd=tcl_path(vcd)), folder, f'power_{run_name}')
        groups = power_groups(text)
        annotated, pins = annotation(text)
        results[run_name] = (start, end, groups, annotated, pins)
        vcd.unlink()

    # Ratio of the standard cells' power, SRAMs left out
    rows = []
    for run_name, (start, end, groups, annotated, pins) in results.items():
        cells = groups['Total'] - groups['Macro'] - groups['Pad']
        rows.append((run_name, cells, groups['Macro'], 100.0 * annotated / pins))
        print(f'{run_name:8} {start:9.1f} to {end:9.1f} ns  standard cells {1e3 * cells:8.3f} mW  '
              f'SRAMs {1e3 * groups["Macro"]:7.3f} mW  total {1e3 * groups["Total"]:8.3f} mW  '
              f'{annotated} of {pins} pins from the VCD')
    workload, idle = rows
    if workload[1] <= 0:
        raise CannotRun('the workload shows no standard-cell power')
    share = 100.0 * idle[1] / workload[1]
    with_macros = 100.0 * (idle[1] + idle[2]) / (workload[1] + workload[2])
    low_annotation = [name for name, _, _, percent in rows if percent < ANNOTATED_MIN_PCT]
    figure = (f'{share:.1f}% (idle {1e3 * idle[1]:.3f} mW of {1e3 * workload[1]:.3f} mW in standard cells, limit '
              f'{LIMIT_PCT:.0f}%; {with_macros:.1f}% with the SRAMs)')
    if not routed:
        figure += ', parasitics estimated from placement'
    if low_annotation:
        return verdict('idle power', False, f'{figure}; under {ANNOTATED_MIN_PCT:.0f}% of pins annotated in '
                       f"{', '.join(low_annotation)}")
    return verdict('idle power', share <= LIMIT_PCT, figure)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    parser.add_argument('--tree', action='store_true', help='propagate clocks on an unrouted database')
    arguments = parser.parse_args()
    main_guard('idle power', lambda: check(arguments))


if __name__ == '__main__':
    main()
