#!/usr/bin/env python3
"""Clock insertion delay and skew over every register of each clock, at the slow and fast corners."""

import argparse
import re
from collections import defaultdict

from check_tools import LIBERTY, PLATFORM, RESULTS, ROOT, main_guard, need, openroad, tcl_path, verdict, work_folder

CLOCKS = ('clk', 'axi_clk')
MAX_FANOUT = 8
SDC = ROOT / 'constraints/caltrg_func.sdc'

# The input gate's enable starts 3.3 ns after the edge and must reach the
# gate 0.22 ns ahead of the next one, less the insertion below the gate.
INPUT_GATE_BUDGET_NS = 7.2727 - 3.3 - 0.22

# Paths between the domains see the difference of the two trees' mean
# insertion delays on top of the chip's 100 ps between the clock pins. The
# trees are built to one insertion delay, and what is left may not exceed
# twice that allowance at any corner.
MAX_DOMAIN_GAP_NS = 0.2

# report_clock_skew read far more than the registers' arrivals spread on this
# kit, so the arrival at every register's clock pin is read instead. Each
# register is also traced back to the root gate of its subtree.
ARRIVALS = """
read_db {database}
foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
set ::clock_tree_built 1
read_sdc {sdc}
{parasitics}

proc root_gate {{ net }} {{
  while {{ $net ne "NULL" }} {{
    set driver ""
    foreach iterm [$net getITerms] {{
      if {{ [$iterm isOutputSignal] }} {{
        set driver $iterm
      }}
    }}
    if {{ $driver eq "" }} {{
      return "-"
    }}
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {{ [string match "*lgcp*" $master] }} {{
      return [$inst getName]
    }} elseif {{ [regexp {{^sg13g2_(buf|inv|dlygate)}} $master] }} {{
      set net [[$inst findITerm A] getNet]
    }} else {{
      return "-"
    }}
  }}
  return "-"
}}

foreach port {{clk_i axi_clk_i}} {{
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  puts "port $port [llength [$net getITerms]]"
}}

foreach clock {{{clocks}}} {{
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {{
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    puts "arrival $clock [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] isBlock] \\
[get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [root_gate $net]"
  }}
}}
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {{
  set pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  set name [[sta::sta_to_db_inst $cell] getName]
  puts "gate $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}}
"""

EXTRACT = """
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file {rules}
write_spef {spef}
read_spef {spef}
"""

ESTIMATE = """
source {rc}
estimate_parasitics -placement
"""


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def corner(database, corner_name, parasitics, folder):
    text = openroad(ARRIVALS.format(database=tcl_path(database), liberty=' '.join(map(str, LIBERTY[corner_name])),
                                    sdc=tcl_path(SDC), parasitics=parasitics, clocks=' '.join(CLOCKS)),
                    folder, f'arrivals_{corner_name}')
    sinks = {port: int(count) for port, count in re.findall(r'^port (\S+) (\d+)$', text, re.M)}
    registers = defaultdict(list)
    macros = defaultdict(list)
    missing = []
    for clock, name, master, block, early, late, gate in re.findall(
            r'^arrival (\S+) (\S+) (\S+) (\d)\s+(\S+) (\S+) (\S+)$', text, re.M):
        early, late = number(early), number(late)
        if early is None or late is None:
            missing.append(name)
            continue
        (macros if block == '1' else registers)[clock].append((name, early, late, gate))
    gates = {name: (number(early), number(late))
             for name, early, late in re.findall(r'^gate (\S+) (\S+) (\S+)$', text, re.M)}
    return sinks, registers, macros, missing, gates


def check(arguments):
    folder = work_folder('clock_skew')
    database = need(arguments.odb, 'database')
    routed = not arguments.estimate
    spef = folder / 'nominal.spef'
    if routed:
        rules = need(PLATFORM / 'rcx_patterns.rules', 'extraction rules')
        first = EXTRACT.format(rules=tcl_path(rules), spef=tcl_path(spef))
        later = f'read_spef {tcl_path(spef)}'
    else:
        first = later = ESTIMATE.format(rc=tcl_path(need(PLATFORM / 'setRC.tcl', 'wire RC')))

    problems = []
    summary = []
    for corner_name, parasitics in (('slow', first), ('fast', later)):
        sinks, registers, macros, missing, gates = corner(database, corner_name, parasitics, folder)
        for port, count in sinks.items():
            if count > MAX_FANOUT:
                problems.append(f'no clock tree: {port} drives {count} pins directly')
        if missing:
            problems.append(f'{len(missing)} registers without a clock arrival at {corner_name}, first {missing[0]}')
        means = {}
        for clock in CLOCKS:
            rows = sorted(registers.get(clock, []), key=lambda row: row[2])
            if not rows:
                problems.append(f'no register on {clock} at {corner_name}')
                continue
            early = [row[1] for row in rows]
            late = [row[2] for row in rows]
            spread = late[-1] - late[0]
            print(f'{corner_name:4} {clock:7} {len(rows):5d} registers, late arrival {late[0]:.3f} to {late[-1]:.3f} ns '
                  f'(spread {spread:.3f}), early {min(early):.3f} to {max(early):.3f} ns '
                  f'(spread {max(early) - min(early):.3f})')
            print(f'     earliest {rows[0][0]} at {late[0]:.3f} ns')
            print(f'     latest {rows[-1][0]} at {late[-1]:.3f} ns')
            for name, _, macro_late, _ in macros.get(clock, []):
                print(f'     SRAM {name} at {macro_late:.3f} ns')
            means[clock] = sum((row[1] + row[2]) / 2 for row in rows) / len(rows)
            print(f'     mean arrival {means[clock]:.3f} ns')
            summary.append(f'{clock} {corner_name} {late[0]:.2f}-{late[-1]:.2f} ns (spread {spread:.3f})')
        if len(means) == len(CLOCKS):
            gap = means['clk'] - means['axi_clk']
            print(f'     clk - axi_clk mean arrival {gap:+.3f} ns (at most {MAX_DOMAIN_GAP_NS} ns)')
            summary.append(f'gap {corner_name} {gap:+.3f} ns')
            if abs(gap) > MAX_DOMAIN_GAP_NS:
                problems.append(f'clk and axi_clk mean arrivals {gap:+.3f} ns apart at {corner_name}')

        # Insertion below each root gate, and below the gates of each unit
        below = defaultdict(list)
        for clock in CLOCKS:
            for name, _, late, gate in registers.get(clock, []) + macros.get(clock, []):
                below[gate].append(late)
        groups = defaultdict(list)
        for gate, (_, gate_late) in gates.items():
            if gate_late is None or not below.get(gate):
                problems.append(f'gate {gate} has no arrival or no register at {corner_name}')
                continue
            group = gate if gate.endswith('_gate.gate') else 'gates in ' + gate.rsplit('/', 1)[0] + '/'
            groups[group].append((gate_late, below[gate]))
        for group, members in sorted(groups.items()):
            clocks = [late for late, _ in members]
            sinks = [late for _, loads in members for late in loads]
            first = min(loads_late - gate_late for gate_late, loads in members for loads_late in loads)
            last = max(loads_late - gate_late for gate_late, loads in members for loads_late in loads)
            where = f'CLK at {min(clocks):.3f} ns' if len(members) == 1 else \
                f'{len(members):2d} gates, CLK at {min(clocks):.3f} to {max(clocks):.3f} ns'
            line = f'     {group:36} {where}, {len(sinks):5d} registers, insertion below {first:.3f} to {last:.3f} ns'
            if group == 'input_gate.gate' or group == 'gates in input_stage/':
                line += f', {INPUT_GATE_BUDGET_NS - last:.2f} ns left of the enable budget'
            print(line)
        if below.get('-'):
            print(f'     {len(below["-"])} registers on no clock gate')

    note = ', one nominal extraction at both corners' if routed else ', parasitics estimated from placement'
    if problems:
        return verdict('clock skew', False, '; '.join(dict.fromkeys(problems)))
    return verdict('clock skew', True, '; '.join(summary) + note)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    parser.add_argument('--estimate', action='store_true', help='estimate parasitics from placement (before routing)')
    arguments = parser.parse_args()
    main_guard('clock skew', lambda: check(arguments))


if __name__ == '__main__':
    main()
