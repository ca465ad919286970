#!/usr/bin/env python3
"""Clock-network power of the routed layout at the typical corner, by part, in the workload and idle runs."""

import argparse
import csv
import re
import time
from collections import defaultdict
from pathlib import Path

from check_tools import LIBERTY, RESULTS, CannotRun, main_guard, need, openroad, tcl_path, verdict, work_folder
from idle_power import annotation
from layout_power import ANNOTATED_MIN_PCT, RENAME, SCOPE, instance_counts, power_rows, simulate

# The tree builder's balancing buffers sit in series or as tapped chains,
# just as its single-load tree buffers do, so only their name tells them apart.
DELAY_BUFFER = r'(^|/)delaybuf_'
ORIGINS = (('tree builder', r'(^|/)clkbuf_'), ('fanout split', r'(^|/)clkfan_'), ('dummy load', r'(^|/)clkload'))
WRAPPER_GATE = r'_gate\.gate$'
TITLES = {1: 'root buffering and balancing chains', 2: 'root clock gates', 3: 'inferred clock gates',
          4: 'tree buffers and other clock cells'}

# Clock network from the SDC clocks' sources and the nets marked CLOCK,
# followed through buffers, inverters and the clock pins of clock gates. Each
# cell of the network is printed with its real name before the renaming.
TOPOLOGY = """
set gates [dict create {gates}]
set block [ord::get_db_block]
set dbu [expr {{ double([$block getDbUnitsPerMicron]) }}]

# Sources
set queue {{}}
foreach clock [all_clocks] {{
  foreach source [get_property $clock sources] {{
    if {{ [sta::Pin_is_top_level_port $source] }} {{
      set net [[$block findBTerm [get_full_name $source]] getNet]
    }} else {{
      set net [[sta::sta_to_db_pin $source] getNet]
    }}
    if {{ $net eq "NULL" }} {{
      error "clock [get_name $clock] has an unconnected source"
    }}
    puts "source [$net getId] [get_name $clock]"
    lappend queue $net
  }}
}}
foreach net [$block getNets] {{
  if {{ [$net getSigType] eq "CLOCK" }} {{
    lappend queue $net
  }}
}}

# Fan-out
set functions [dict create]
set visited [dict create]
set cells [dict create]
while {{ [llength $queue] > 0 }} {{
  set queue [lassign $queue net]
  if {{ [dict exists $visited [$net getId]] }} {{
    continue
  }}
  dict set visited [$net getId] 1
  puts "net [$net getId] [$net getSigType] [$net getName]"
  foreach iterm [$net getITerms] {{
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {{ ![dict exists $functions $master] }} {{
      set cell [get_lib_cells -quiet $master]
      if {{ [dict exists $gates $master] }} {{
        dict set functions $master gate
      }} elseif {{ $cell ne "" && [get_property $cell is_buffer] }} {{
        dict set functions $master buffer
      }} elseif {{ $cell ne "" && [get_property $cell is_inverter] }} {{
        dict set functions $master inverter
      }} else {{
        dict set functions $master other
      }}
    }}
    set function [dict get $functions $master]
    set pin [[$iterm getMTerm] getName]
    if {{ [$iterm isOutputSignal] }} {{
      dict lappend cells [$inst getId] "out $pin [$net getId]"
      continue
    }}
    if {{ ![$iterm isInputSignal] }} {{
      continue
    }}
    if {{ $function in {{buffer inverter}} || ($function eq "gate" && $pin eq [dict get $gates $master]) }} {{
      dict lappend cells [$inst getId] "in $pin [$net getId]"
      foreach output [$inst getITerms] {{
        if {{ [$output isOutputSignal] && [$output getNet] ne "NULL" }} {{
          lappend queue [$output getNet]
        }}
      }}
      continue
    }}
    set clock_pin [get_lib_pins -quiet $master/$pin]
    set is_clock [expr {{ $clock_pin ne "" && [get_property $clock_pin is_clock] }}]
    puts "sink [$inst getId] $master $pin [$net getId] [[$inst getMaster] isBlock] $is_clock [$inst getName]"
  }}
}}
foreach id [dict keys $cells] {{
  set inst [odb::dbInst_getInst $block $id]
  set box [$inst getBBox]
  set master [[$inst getMaster] getName]
  puts [format "cell %d %s %s %.2f %.2f {{%s}} %s" $id $master [dict get $functions $master] \\
    [expr {{ ([$box xMin] + [$box xMax]) / 2 / $dbu }}] [expr {{ ([$box yMin] + [$box yMax]) / 2 / $dbu }}] \\
    [join [dict get $cells $id] ,] [$inst getName]]
}}
"""

PREPARE = """
read_db {database}
foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
read_sdc {sdc}
{topology}
{rename}
write_verilog {netlist}
"""

# For the clock pins alone, every other pin of a flip-flop or SRAM keeps its
# duty from the VCD but stops toggling. What the sinks draw then is the
# internal power of their clock pins, under the same when conditions as in
# the full figure. Duties are read before any activity is set, because each
# change makes the next read propagate the whole design again.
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
report_power -digits 6
set scene [sta::cmd_scene]
set block [ord::get_db_block]

# Clock cells
foreach id {{{cells}}} {{
  puts "cell $id [sta::instance_power [get_cells cell_$id] $scene]"
}}

# Clock nets
foreach {{id driver}} {{{nets}}} {{
  set net [get_nets [[odb::dbNet_getNet $block $id] getName]]
  if {{ [string first / $driver] < 0 }} {{
    set object [get_ports $driver]
  }} else {{
    set object [get_pins $driver]
  }}
  puts "net $id [$net capacitance $scene max] [$net pin_capacitance $scene max] [$net wire_capacitance $scene max] \\
[get_property $object activity]"
}}

# Sinks
foreach {{id clock_pin}} {{{sinks}}} {{
  puts "sink $id [sta::instance_power [get_cells cell_$id] $scene]"
}}

# Clock pins alone
set held {{}}
foreach {{id clock_pin}} {{{sinks}}} {{
  foreach pin [get_pins -of_objects [get_cells cell_$id]] {{
    if {{ [get_property $pin lib_pin_name] ne $clock_pin }} {{
      lappend held $pin [lindex [get_property $pin activity] 1]
    }}
  }}
}}
foreach {{pin duty}} $held {{
  set_power_activity -pins $pin -density 0 -duty $duty
}}
puts "held [expr {{ [llength $held] / 2 }}] [get_property [lindex $held 0] activity]"
foreach {{id clock_pin}} {{{sinks}}} {{
  puts "clock pin $id [sta::instance_power [get_cells cell_$id] $scene]"
}}
"""

ARRIVALS = """
read_db {database}
foreach lib {{{liberty}}} {{
  read_liberty $lib
}}
read_sdc {sdc}
read_spef {spef}
{rename}

# A pin's arrival read before the first timing update crashes this OpenSTA
report_worst_slack -max -digits 3
foreach {{id pin}} {{{gates}}} {{
  puts "arrival $id [get_property [get_pins cell_$id/$pin] arrival_max_rise]"
}}
"""


def clock_gate_cells(liberty):
    """Integrated clock gates of a Liberty file, each with its clock input and gated output."""
    gates = {}
    for block in re.split(r'^\s*cell\s*\(', need(liberty, 'Liberty').read_text(), flags=re.M)[1:]:
        if 'clock_gating_integrated_cell' not in block:
            continue
        name = re.match(r'\s*"?(\w+)"?\s*\)', block).group(1)
        pins = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)', block)
        clock = [pin for pin, text in pins if re.search(r'clock_gate_clock_pin\s*:\s*"?true', text)]
        output = [pin for pin, text in pins if re.search(r'clock_gate_out_pin\s*:\s*"?true', text)]
        if len(clock) != 1 or len(output) != 1:
            raise CannotRun(f'clock gate {name} in {liberty} has no single clock input and output')
        gates[name] = clock[0]
    if not gates:
        raise CannotRun(f'{liberty} has no integrated clock gate')
    return gates


def supply_voltage(liberty):
    match = re.search(r'^\s*nom_voltage\s*:\s*([\d.]+)\s*;', need(liberty, 'Liberty').read_text(), re.M)
    if not match:
        raise CannotRun(f'{liberty} gives no nominal voltage')
    return float(match.group(1))


def topology(text):
    """Sources, nets, cells and sinks of the clock network as the prepare session printed them."""
    sources = {net: clock for net, clock in re.findall(r'^source (\d+) (\S+)$', text, re.M)}
    nets = {net: name.replace('\\', '') for net, name in re.findall(r'^net (\d+) \S+ (.+)$', text, re.M)}
    cells = {}
    for line in re.findall(r'^cell .*$', text, re.M):
        fields = re.fullmatch(r'cell (\d+) (\S+) (\w+) (\S+) (\S+) \{(.*)\} (.+)', line)
        if not fields:
            raise CannotRun(f'unreadable clock cell: {line}')
        number, master, function, x, y, pins, name = fields.groups()
        inputs, outputs = [], []
        for pin in pins.split(','):
            direction, port, net = pin.split()
            (inputs if direction == 'in' else outputs).append((port, net))
        cells[number] = {'master': master, 'function': function, 'x': float(x), 'y': float(y),
                         'inputs': inputs, 'outputs': outputs, 'name': name.replace('\\', '')}
    sinks = {}
    for number, master, pin, net, block, clock_pin, name in re.findall(
            r'^sink (\d+) (\S+) (\S+) (\d+) ([01]) ([01]) (.+)$', text, re.M):
        if number in sinks:
            raise CannotRun(f'{name} takes the clock at two pins')
        sinks[number] = {'master': master, 'pin': pin, 'net': net, 'macro': block == '1',
                         'clock_pin': clock_pin == '1', 'name': name.replace('\\', '')}
    if not sources or not cells or not sinks:
        raise CannotRun(f'no clock network found ({len(sources)} sources, {len(cells)} cells, {len(sinks)} sinks)')
    missing = [net for net in sources if net not in nets]
    if missing:
        raise CannotRun(f'clock source net {missing[0]} was not traced')
    return sources, nets, cells, sinks


def classify(sources, nets, cells, sinks):
    """Part and group of every clock cell, and the feeding points of the balancing cells."""
    driver = {}
    loads = defaultdict(list)
    for number, cell in cells.items():
        for _, net in cell['outputs']:
            driver[net] = number
        for _, net in cell['inputs']:
            loads[net].append(number)
    sink_loads = defaultdict(list)
    for number, sink in sinks.items():
        sink_loads[sink['net']].append(number)
    orphans = [net for net in nets if net not in driver and net not in sources]
    if orphans:
        raise CannotRun(f'clock net {nets[orphans[0]]} has no driver in the clock network')

    def upstream(number):
        """Clock gates above a cell, nearest first, and the source net of its branch."""
        above = []
        net = cells[number]['inputs'][0][1] if cells[number]['inputs'] else None
        while net in driver:
            cell = cells[driver[net]]
            if cell['function'] == 'gate':
                above.append(driver[net])
            if not cell['inputs']:
                break
            net = cell['inputs'][0][1]
        return above, net

    # Root chains
    parts = {}
    for net in sources:
        label = f'root chain {nets[net]}'
        while len(loads[net]) == 1 and not sink_loads[net]:
            cell = cells[loads[net][0]]
            if cell['function'] not in ('buffer', 'inverter') or len(cell['outputs']) != 1:
                break
            parts[loads[net][0]] = (1, label)
            net = cell['outputs'][0][1]

    # Gates by depth, buffers by position and origin
    for number, cell in cells.items():
        if number in parts:
            continue
        name = cell['name']
        if cell['function'] == 'gate':
            above, _ = upstream(number)
            parts[number] = (3, name.split('/')[0] if '/' in name else 'top') if above else (2, name)
        elif cell['function'] == 'other':
            parts[number] = (4, f"other driver {cell['master']}")
        elif not any(loads[net] or sink_loads[net] for _, net in cell['outputs']):
            parts[number] = (4, f"dummy load {cell['master']}")
        elif re.search(DELAY_BUFFER, name):
            parts[number] = (1, 'delay buffers')
        else:
            origin = next((label for label, pattern in ORIGINS if re.search(pattern, name)), 'other')
            parts[number] = (4, f"{origin} {cell['master']}")

    # Feeding points of the balancing cells
    # A chain feeds the first clock gates below it, or the clock pins that it
    # reaches through tree buffers alone. Inferred gates count per unit.
    feeds = {}
    for number, (part, _) in parts.items():
        if part != 1:
            continue
        targets = set()
        queue = [number]
        while queue:
            for _, net in cells[queue.pop()]['outputs']:
                for load in loads[net]:
                    if cells[load]['function'] != 'gate':
                        queue.append(load)
                    elif parts[load][0] == 2:
                        targets.add(cells[load]['name'])
                    else:
                        targets.add(f'inferred gates in {parts[load][1]}')
                for kind in {'SRAMs' if sinks[sink]['macro'] else 'registers' for sink in sink_loads[net]}:
                    above, source = upstream(number)
                    targets.add(f"{kind} below {cells[above[0]]['name']}" if above else
                                f'{kind} on {nets.get(source, source)}')
        feeds[number] = sorted(targets) or ['nothing']

    # Gates below each root gate
    below = defaultdict(list)
    for number, (part, _) in parts.items():
        if part == 3:
            above, _ = upstream(number)
            below[above[-1]].append(number)
    names_off = [cells[number]['name'] for number, (part, _) in parts.items()
                 if (part == 2) != bool(re.search(WRAPPER_GATE, cells[number]['name'])) and part in (2, 3)]
    return parts, feeds, below, names_off


def numbers(text, tag, expected, width):
    """Rows '<tag> <id> <values...>' of a session, all of the expected ids."""
    found = {}
    for line in re.findall(rf'^{tag} \d+ .*$', text, re.M):
        fields = line[len(tag) + 1:].split()
        if len(fields) != 1 + width:
            raise CannotRun(f'unreadable line: {line}')
        try:
            found[fields[0]] = [float(word) for word in fields[1:]]
        except ValueError:
            raise CannotRun(f'unreadable line: {line}') from None
    missing = [number for number in expected if number not in found]
    if missing:
        raise CannotRun(f'no {tag} line for {len(missing)} of {len(expected)}, first id {missing[0]}')
    return found


def measure(folder, arguments, name, vcd, cells, nets, sinks, drivers):
    """Power of the clock cells, capacitance and activity of the clock nets, and the sinks' internal power."""
    text = openroad(POWER.format(database=tcl_path(arguments.odb), sdc=tcl_path(arguments.sdc),
                                 liberty=' '.join(str(path) for path in LIBERTY['typ']), spef=tcl_path(arguments.spef),
                                 rename=RENAME, scope=SCOPE, vcd=tcl_path(vcd), cells=' '.join(cells),
                                 nets=' '.join(f'{net} {drivers[net]}' for net in nets),
                                 sinks=' '.join(f'{number} {sink["pin"]}' for number, sink in sinks.items())),
                    folder, f'power_{name}')
    groups = power_rows(text)
    annotated, total = annotation(text)
    percent = 100.0 * annotated / total
    if percent < ANNOTATED_MIN_PCT:
        raise CannotRun(f'{percent:.1f}% of pins annotated from the {name} VCD, under {ANNOTATED_MIN_PCT:.0f}%')

    # Nets: capacitance, pin capacitance, wire capacitance, density, duty, source
    net_rows = {}
    for line in re.findall(r'^net \d+ .*$', text, re.M):
        fields = line.split()
        if len(fields) != 8:
            raise CannotRun(f'unreadable line: {line}')
        try:
            net_rows[fields[1]] = [float(word) for word in fields[2:7]] + [fields[7]]
        except ValueError:
            raise CannotRun(f'unreadable line: {line}') from None
    missing = [net for net in nets if net not in net_rows]
    if missing:
        raise CannotRun(f'no capacitance or activity of {len(missing)} clock nets, first {nets[missing[0]]}')
    unknown = [nets[net] for net, row in net_rows.items() if row[5] not in ('vcd', 'clock', 'propagated')]
    if unknown:
        raise CannotRun(f"clock nets {', '.join(unknown[:3])} have no activity from the VCD or the clock")

    held = re.search(r'^held (\d+) (\S+) (\S+) (\w+)$', text, re.M)
    if not held or int(held.group(1)) == 0 or float(held.group(2)) != 0.0 or held.group(4) != 'user':
        raise CannotRun("the sinks' other pins did not take the held activity")
    result = {'groups': groups, 'annotated': percent, 'nets': net_rows, 'cells': numbers(text, 'cell', cells, 4),
              'sinks': numbers(text, 'sink', sinks, 4), 'clock_pins': numbers(text, 'clock pin', sinks, 4)}
    alone = sum(values[0] for values in result['clock_pins'].values())
    whole = sum(values[0] for values in result['sinks'].values())
    if alone > whole * (1 + 1e-3):
        raise CannotRun(f'the clock pins alone draw {1e3 * alone:.4f} mW of internal power in the {name} run, '
                        f'more than the sinks in all ({1e3 * whole:.4f} mW)')
    return result


def arrivals(folder, arguments, gates):
    text = openroad(ARRIVALS.format(database=tcl_path(arguments.odb), sdc=tcl_path(arguments.sdc),
                                    liberty=' '.join(str(path) for path in LIBERTY['slow']),
                                    spef=tcl_path(arguments.spef_slow), rename=RENAME,
                                    gates=' '.join(f'{number} {pin}' for number, pin in gates.items())),
                    folder, 'arrivals_slow')
    return {number: values[0] for number, values in numbers(text, 'arrival', gates, 1).items()}


def add(total, values):
    return [a + b for a, b in zip(total, values)]


def run_table(name, result, parts, groups, sources, sinks, voltage):
    """Rows of one run: part, label, count, internal, switching, leakage and total power in W."""
    rows = []

    # Parts 1 to 4
    table = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in groups}
    for number, group in parts.items():
        table[group] = add(table[group], [1, *result['cells'][number]])
    network = [0, 0.0, 0.0, 0.0, 0.0]
    for part, title in TITLES.items():
        members = [(label, table[row_part, label]) for row_part, label in groups if row_part == part]
        subtotal = [0, 0.0, 0.0, 0.0, 0.0]
        for _, values in members:
            subtotal = add(subtotal, values)
        network = add(network, subtotal)
        rows.append((part, title, *subtotal))
        rows += [('', f'  {label}', *values) for label, values in members]
    reported = result['groups']['Clock']
    if network[0] != len(result['cells']) or abs(network[4] - reported[3]) > 1e-9 + 1e-3 * reported[3]:
        raise CannotRun(f'the parts of the {name} run add up to {1e3 * network[4]:.4f} mW in {network[0]} cells, '
                        f"report_power's Clock group to {1e3 * reported[3]:.4f} mW")
    rows.append(('1-4', 'clock network cells', *network))
    rows.append(('', 'report_power Clock group', None, *reported))

    # Wires against load pins
    # A net switches C V^2 / 2 per edge, with C the SPEF capacitance of its
    # wire plus the capacitance of its load pins, and the wire part takes the
    # wire's share of C. On nets driven by clock cells both parts are already
    # in that cell's switching power. The clock ports' nets belong to no cell.
    wires = {key: [0, 0.0, 0.0, 0.0, 0.0] for key in ('cells', 'ports')}
    for net, (total_cap, pin_cap, wire_cap, density, _, _) in result['nets'].items():
        energy = 0.5 * voltage ** 2 * density
        key = 'ports' if net in sources else 'cells'
        wires[key] = add(wires[key], [1, wire_cap, pin_cap, energy * wire_cap, energy * (total_cap - wire_cap)])
    switching = sum(values[1] for values in result['cells'].values())
    if abs(wires['cells'][3] + wires['cells'][4] - switching) > 1e-9 + 0.01 * switching:
        raise CannotRun(f"clock nets' capacitance and activity give {1e3 * (wires['cells'][3] + wires['cells'][4]):.4f}"
                        f" mW in the {name} run, the clock cells' switching power {1e3 * switching:.4f} mW")
    rows.append((5, 'clock nets, switching power', None, None, None, None, None))
    for key, label in (('cells', 'of clock cells, within 1 to 4'), ('ports', 'of clock ports')):
        count, wire_cap, pin_cap, wire_power, pin_power = wires[key]
        rows.append(('', f'  wire {1e12 * wire_cap:.3f} pF, nets {label}', count, None, wire_power, None, wire_power))
        rows.append(('', f'  load pins {1e12 * pin_cap:.3f} pF, nets {label}', count, None, pin_power, None,
                     pin_power))

    # Clock pins
    rows.append((6, 'clock pins, internal power of the clock alone', None, None, None, None, None))
    pins = {}
    for kind, macro in (('register', False), ('SRAM', True)):
        members = [number for number, sink in sinks.items() if sink['macro'] == macro]
        alone = sum(result['clock_pins'][number][0] for number in members)
        whole = sum(result['sinks'][number][0] for number in members)
        names = '/'.join(sorted({sinks[number]['pin'] for number in members})) or 'none'
        rows.append(('', f'  {kind} {names} pins, of {1e3 * whole:.3f} mW in all', len(members), alone, None, None,
                     alone))
        pins[kind] = alone

    port_nets = wires['ports'][3] + wires['ports'][4]
    rows.append(('', 'cells, port nets and register clock pins', None, None, None, None,
                 network[4] + port_nets + pins['register']))
    rows.append(('', 'grand total, with the SRAM clock pins', None, None, None, None,
                 network[4] + port_nets + pins['register'] + pins['SRAM']))
    return rows


def check(arguments):
    folder = work_folder('clock_power')
    started = time.monotonic()
    for option in ('odb', 'netlist', 'sdc', 'spef', 'spef_slow'):
        setattr(arguments, option, need(getattr(arguments, option), option.replace('_', ' ')))
    for corner in ('typ', 'slow'):
        for path in LIBERTY[corner]:
            need(path, f'{corner} Liberty')
    gates = clock_gate_cells(LIBERTY['typ'][0])
    voltage = supply_voltage(LIBERTY['typ'][0])

    # Clock network, short names, and the netlist against the flow's
    netlist = folder / 'final.v'
    topology_script = TOPOLOGY.format(gates=' '.join(f'{cell} {pin}' for cell, pin in gates.items()))
    text = openroad(PREPARE.format(database=tcl_path(arguments.odb), sdc=tcl_path(arguments.sdc),
                                   liberty=' '.join(str(path) for path in LIBERTY['typ']), topology=topology_script,
                                   rename=RENAME, netlist=tcl_path(netlist)), folder, 'prepare')
    sources, nets, cells, sinks = topology(text)
    ours, flows = instance_counts(netlist), instance_counts(arguments.netlist)
    if ours != flows:
        differing = sorted(cell for cell in ours.keys() | flows.keys() if ours[cell] != flows[cell])
        raise CannotRun(f"{arguments.netlist} and {arguments.odb} differ in {', '.join(differing[:5])}")
    parts, feeds, below, names_off = classify(sources, nets, cells, sinks)
    groups = sorted(set(parts.values()) | {(1, f'root chain {nets[net]}') for net in sources} |
                    {(1, 'delay buffers')})

    drivers = {net: nets[net] for net in sources}
    for number, cell in cells.items():
        for pin, net in cell['outputs']:
            drivers[net] = f'cell_{number}/{pin}'
    clocked = {number: sink for number, sink in sinks.items() if sink['clock_pin']}
    strays = [sink['name'] for sink in sinks.values() if not sink['clock_pin']]

    # Activity from the routed netlist
    vcds = simulate(folder, netlist, {'workload': arguments.workload_vcd, 'idle': arguments.idle_vcd})
    simulated = time.monotonic()

    # Power of each run
    tables = {}
    for name, (vcd, (start, end)) in vcds.items():
        result = measure(folder, arguments, name, vcd, cells, nets, clocked, drivers)
        tables[name] = run_table(name, result, parts, groups, sources, clocked, voltage)
        print(f'{name} run, {start:.1f} to {end:.1f} ns, typical corner, {result["annotated"]:.1f}% of pins '
              'annotated (mW)')
        print(f"{'part':4} {'':56} {'count':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
        for part, label, count, *values in tables[name]:
            columns = f' {count:6d}' if count is not None else ' ' * 7
            columns += ''.join(f' {1e3 * value:9.4f}' if value is not None else ' ' * 10 for value in values)
            print(f'{part!s:4} {label:56}{columns}')
        print()
    print('Part 6 holds every pin of the flip-flops and SRAMs but the clock pin at its duty from the VCD, with no '
          'toggles,\nand takes the internal power that is left.')
    if strays:
        print(f'{len(strays)} loads of clock nets are no clock pins, first {strays[0]}')
    if names_off:
        print(f"clock gates whose name does not match their position: {', '.join(names_off[:5])}")
    print()

    # Balancing cells
    chains = [number for number, (part, _) in parts.items() if part == 1]
    print(f'root chains and delay buffers: {len(chains)} cells, '
          f'{sum(len(feeds[number]) > 1 for number in chains)} of them feed more than one point')
    print(f"  {'feeds':44} {'root chain':>10} {'delay':>6} {'mean x':>8} {'mean y':>8} (um)")
    summary = defaultdict(list)
    for number in chains:
        for target in feeds[number]:
            summary[target].append(number)
    for target, members in sorted(summary.items()):
        delays = sum(parts[number][1] == 'delay buffers' for number in members)
        print(f"  {target:44} {len(members) - delays:10d} {delays:6d} "
              f"{sum(cells[number]['x'] for number in members) / len(members):8.1f} "
              f"{sum(cells[number]['y'] for number in members) / len(members):8.1f}")
    with open(folder / 'balancing.txt', 'w') as listing:
        for number in sorted(chains, key=lambda number: cells[number]['name']):
            cell = cells[number]
            listing.write(f"{cell['name']} {cell['master']} {cell['x']:.2f} {cell['y']:.2f} "
                          f"{' + '.join(feeds[number])}\n")
    print()

    # Gate arrivals
    gate_arrivals = arrivals(folder, arguments, {number: gates[cells[number]['master']]
                                                 for number, (part, _) in parts.items() if part in (2, 3)})
    print("clock arrival at the root gates' clock pins, and at the inferred gates below them, slow corner (ns):")
    for number in sorted((number for number, (part, _) in parts.items() if part == 2),
                         key=lambda number: cells[number]['name']):
        members = [gate_arrivals[gate] for gate in below[number]]
        line = f"  {cells[number]['name']:34} {gate_arrivals[number]:6.3f}"
        if members:
            line += f'   inferred gates below it: {len(members):3d}, {min(members):.3f} to {max(members):.3f}'
        print(line)

    if arguments.csv:
        path = Path(arguments.csv)
        path.parent.mkdir(parents=True, exist_ok=True)
        with open(path, 'w', newline='') as output:
            writer = csv.writer(output)
            writer.writerow(['run', 'part', 'label', 'count', 'internal_mw', 'switching_mw', 'leakage_mw', 'total_mw'])
            for name, rows in tables.items():
                for part, label, count, *values in rows:
                    writer.writerow([name, part, label.strip(), '' if count is None else count,
                                     *('' if value is None else f'{1e3 * value:.6f}' for value in values)])
    print(f'run time {time.monotonic() - started:.0f} s, of which simulation {simulated - started:.0f} s')

    figure = ', '.join(f"{name} {1e3 * next(row[6] for row in rows if row[1] == 'clock network cells'):.2f} mW"
                       for name, rows in tables.items())
    return verdict('clock power', True, f'clock network cells at typical: {figure} ({len(cells)} cells)')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    parser.add_argument('--netlist', default=RESULTS / '6_final.v')
    parser.add_argument('--sdc', default=RESULTS / '6_final.sdc')
    parser.add_argument('--spef', default=RESULTS / '6_final.spef', help='typical SPEF')
    parser.add_argument('--spef-slow', default=RESULTS / '6_1_fill_slow.spef', help='slow SPEF, for the gate arrivals')
    parser.add_argument('--workload-vcd', help='a VCD of the workload window, in place of the simulation')
    parser.add_argument('--idle-vcd', help='a VCD of the idle window, in place of the simulation')
    parser.add_argument('--csv', help='also write the table to this file')
    arguments = parser.parse_args()
    main_guard('clock power', lambda: check(arguments))


if __name__ == '__main__':
    main()
