#!/usr/bin/env python3
"""Clock-network power of the routed layout by part, and the idle and average standard-cell power by part."""

import argparse
import csv
import re
import time
from collections import defaultdict
from pathlib import Path

from check_tools import LIBERTY, RESULTS, CannotRun, main_guard, need, openroad, tcl_path, verdict, work_folder
from idle_power import annotation
from layout_power import (ANNOTATED_MIN_PCT, CORNERS, RENAME, RUNS, SCOPE, instance_counts, power_rows,
                          standard_cells, vcd_span)

# Balancing buffers, the tree builder's (delaybuf_) and the flow's own below
# the gates (clkdelay_), sit in series or as tapped chains, just as the
# single-load tree buffers do, so only their name tells them apart.
DELAY_BUFFER = r'(^|/)(delaybuf|clkdelay)_'
DELAY_CELL = r'^sg13g2_dlygate'
TREE_BUFFER = r'(^|/)clkbuf_'
ORIGINS = (('tree builder', TREE_BUFFER), ('fanout split', r'(^|/)clkfan_'), ('dummy load', r'(^|/)clkload'))
TITLES = {1: 'balancing cells above the gates', 2: 'tree buffers above the gates', 3: 'clock gates on the free trunk',
          4: 'clock cells below the gates'}

# Power session parts, by the detailed table's part
ROLES = {1: 'balancing', 2: 'trunk', 3: 'trunk_gate', 4: 'below'}
PARTS = (('a', 'balancing cells above the gates'), ('b', 'other buffers above the gates'),
         ('c', 'clock gates on the free trunk'), ('d', 'ungated registers, clock pins alone'),
         ('e', 'everything else'))
SESSIONS = (('idle', 'typ'), ('idle', 'slow'), ('workload', 'typ'))

# Average power
EVENT_CYCLES = 48
CLOCK_HZ = 137.5e6
TRIGGER_RATES_HZ = (10e3, 50e3)

# The parts must add up to report_power's standard cells in the same session
# and to the figure that layout_power.py printed. Its report has five digits.
SUM_TOLERANCE_PCT = 0.1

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

# Macros and pads
foreach inst [$block getInsts] {{
  if {{ [[$inst getMaster] isBlock] || [[$inst getMaster] isPad] }} {{
    puts "macro [$inst getId]"
  }}
}}
puts "instances [llength [$block getInsts]]"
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

# Every instance by part
set roles [dict create {roles}]
set sums [dict create]
set counts [dict create]
foreach inst [get_cells *] {{
  set id [string range [get_name $inst] 5 end]
  set role rest
  if {{ [dict exists $roles $id] }} {{
    set role [dict get $roles $id]
  }}
  set power [sta::instance_power $inst $scene]
  if {{ [dict exists $sums $role] }} {{
    set power [lmap sum [dict get $sums $role] value $power {{ expr {{ $sum + $value }} }}]
  }}
  dict set sums $role $power
  dict incr counts $role
}}
dict for {{role power}} $sums {{
  puts "part $role [dict get $counts $role] $power"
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
    """Sources, nets, cells and sinks of the clock network, the macros, and the count of instances."""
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
    macros = set(re.findall(r'^macro (\d+)$', text, re.M))
    count = re.search(r'^instances (\d+)$', text, re.M)
    if not count:
        raise CannotRun('the prepare session gave no instance count')
    return sources, nets, cells, sinks, macros, int(count.group(1))


def unit(name):
    """Unit of an instance from its hierarchy prefix, such as lanes[2] for lanes[2].lane_unit/_5834_."""
    return re.split(r'[./]', name)[0] if '/' in name else 'top'


def classify(sources, nets, cells, sinks):
    """Part and group of every clock cell, the sinks on the free trunk, and where each balancing cell feeds.

    A cell is below the gates when a clock gate drives its clock input, directly
    or through buffers, inverters and delay cells, whatever its name. A gate
    below another gate is a nested gate.
    """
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

    def upstream(net):
        """Clock gates above a net, nearest first, and the source net of its branch."""
        above = []
        seen = set()
        while net in driver:
            if net in seen:
                raise CannotRun(f'the clock network loops through net {nets.get(net, net)}')
            seen.add(net)
            cell = cells[driver[net]]
            if cell['function'] == 'gate':
                above.append(driver[net])
            if not cell['inputs']:
                break
            net = cell['inputs'][0][1]
        return above, net

    def gates_above(number):
        inputs = cells[number]['inputs']
        return upstream(inputs[0][1])[0] if inputs else []

    # Root chains
    # A chain of single loads from a clock port is balancing delay until it
    # reaches the tree builder's first buffer.
    chains = {}
    for net in sources:
        while len(loads[net]) == 1 and not sink_loads[net]:
            number = loads[net][0]
            cell = cells[number]
            if cell['function'] not in ('buffer', 'inverter') or len(cell['outputs']) != 1 or \
                    re.search(TREE_BUFFER, cell['name']):
                break
            chains[number] = f'root chain {nets[net]}'
            net = cell['outputs'][0][1]

    # Parts by position, then by role
    parts = {}
    for number, cell in cells.items():
        name, master = cell['name'], cell['master']
        balancing = number in chains or re.search(DELAY_BUFFER, name) or re.search(DELAY_CELL, master)
        origin = next((label for label, pattern in ORIGINS if re.search(pattern, name)), 'other')
        if cell['function'] == 'gate':
            parts[number] = (4, 'nested clock gates') if gates_above(number) else (3, unit(name))
        elif gates_above(number):
            parts[number] = (4, 'balancing cells') if balancing else (4, f'{origin} {master}')
        elif number in chains:
            parts[number] = (1, f'{chains[number]} {master}')
        elif re.search(DELAY_BUFFER, name):
            parts[number] = (1, 'delay buffers')
        elif balancing:
            parts[number] = (1, f'delay cells {master}')
        elif cell['function'] == 'other':
            parts[number] = (2, f'other driver {master}')
        elif not any(loads[net] or sink_loads[net] for _, net in cell['outputs']):
            parts[number] = (2, f'dummy load {master}')
        else:
            parts[number] = (2, f'{origin} {master}')
    ungated = {number for number, sink in sinks.items() if not upstream(sink['net'])[0]}

    # Feeding points of the balancing cells
    # A balancing cell feeds the first clock gates below it, or the clock pins
    # that it reaches through tree buffers alone. Gates count per unit, but for
    # the top level's own gates.
    def gate_group(number):
        name = cells[number]['name']
        return name if unit(name) == 'top' else f'gates of {unit(name)}'

    feeds = {}
    for number, (part, label) in parts.items():
        if part != 1 and label != 'balancing cells':
            continue
        targets = set()
        queue = [number]
        while queue:
            for _, net in cells[queue.pop()]['outputs']:
                for load in loads[net]:
                    if cells[load]['function'] != 'gate':
                        queue.append(load)
                    else:
                        targets.add(gate_group(load) if parts[load][0] == 3 else f'nested {gate_group(load)}')
                for kind in {'SRAMs' if sinks[sink]['macro'] else 'registers' for sink in sink_loads[net]}:
                    above, source = upstream(net)
                    targets.add(f'{kind} below {gate_group(above[0])}' if above else
                                f'{kind} on {nets.get(source, source)}')
        feeds[number] = sorted(targets) or ['nothing']
    return parts, ungated, feeds


def session_rows(text, tag, kinds, key=r'\d+'):
    """Rows '<tag> <key> <values...>' of a session by key, each value read by its kind."""
    found = {}
    for line in re.findall(rf'^{tag} {key} .*$', text, re.M):
        fields = line[len(tag) + 1:].split()
        if len(fields) != 1 + len(kinds):
            raise CannotRun(f'unreadable line: {line}')
        try:
            found[fields[0]] = [kind(word) for kind, word in zip(kinds, fields[1:])]
        except ValueError:
            raise CannotRun(f'unreadable line: {line}') from None
    return found


def numbers(text, tag, expected, width):
    """Rows '<tag> <id> <values...>' of a session, all of the expected ids."""
    found = session_rows(text, tag, [float] * width)
    missing = [number for number in expected if number not in found]
    if missing:
        raise CannotRun(f'no {tag} line for {len(missing)} of {len(expected)}, first id {missing[0]}')
    return found


def session_roles(parts, ungated, sinks, macros):
    """Part of each instance in the power session. Instances left out count as 'rest'."""
    roles = {number: ROLES[part] for number, (part, _) in parts.items()}
    roles.update({number: 'macro' for number in macros})
    for number in ungated:
        roles[number] = 'ungated_sram' if sinks[number]['macro'] else 'ungated_register'
    return roles


def measure(folder, arguments, name, corner, vcd, cells, nets, sinks, drivers, roles, instances):
    """Power of the clock cells, capacitance and activity of the clock nets, the sinks' internal power, and the
    power of every instance summed by part."""
    spef = arguments.spef if corner == 'typ' else arguments.spef_slow
    text = openroad(POWER.format(database=tcl_path(arguments.odb), sdc=tcl_path(arguments.sdc),
                                 liberty=' '.join(str(path) for path in LIBERTY[corner]), spef=tcl_path(spef),
                                 rename=RENAME, scope=SCOPE, vcd=tcl_path(vcd), cells=' '.join(cells),
                                 nets=' '.join(f'{net} {drivers[net]}' for net in nets),
                                 sinks=' '.join(f'{number} {sink["pin"]}' for number, sink in sinks.items()),
                                 roles=' '.join(f'{number} {role}' for number, role in roles.items())),
                    folder, f'power_{corner}_{name}')
    groups = power_rows(text)
    annotated, total = annotation(text)
    percent = 100.0 * annotated / total
    if percent < ANNOTATED_MIN_PCT:
        raise CannotRun(f'{percent:.1f}% of pins annotated from the {name} VCD, under {ANNOTATED_MIN_PCT:.0f}%')

    # Nets: capacitance, pin capacitance, wire capacitance, density, duty, source
    net_rows = session_rows(text, 'net', [float] * 5 + [str])
    missing = [net for net in nets if net not in net_rows]
    if missing:
        raise CannotRun(f'no capacitance or activity of {len(missing)} clock nets, first {nets[missing[0]]}')
    unknown = [nets[net] for net, row in net_rows.items() if row[5] not in ('vcd', 'clock', 'propagated')]
    if unknown:
        raise CannotRun(f"clock nets {', '.join(unknown[:3])} have no activity from the VCD or the clock")

    # Parts: count, internal, switching, leakage, total
    summed = session_rows(text, 'part', [int] + [float] * 4, key=r'\S+')
    counted = sum(values[0] for values in summed.values())
    if counted != instances:
        raise CannotRun(f'the {name} session at {corner} summed {counted} instances of {instances}')

    held = re.search(r'^held (\d+) (\S+) (\S+) (\w+)$', text, re.M)
    if not held or int(held.group(1)) == 0 or float(held.group(2)) != 0.0 or held.group(4) != 'user':
        raise CannotRun("the sinks' other pins did not take the held activity")
    result = {'groups': groups, 'annotated': percent, 'nets': net_rows, 'cells': numbers(text, 'cell', cells, 4),
              'sinks': numbers(text, 'sink', sinks, 4), 'clock_pins': numbers(text, 'clock pin', sinks, 4),
              'summed': summed}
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


def subtract(total, values):
    return [a - b for a, b in zip(total, values)]


def agrees(value, reference):
    return abs(value - reference) <= 1e-9 + SUM_TOLERANCE_PCT / 100 * abs(reference)


def layout_figures(folder, arguments):
    """Standard-cell power of each corner and run as layout_power.py reported it on the same database, in W."""
    spefs = {'typ': arguments.spef, 'slow': arguments.spef_slow}
    if not any(folder.glob('power_*.log')):
        raise CannotRun(f'{folder} holds no layout_power.py reports: run it first (make own-layout-power)')
    figures = {}
    for corner in CORNERS:
        for name in RUNS:
            log = need(folder / f'power_{corner}_{name}.log', 'layout_power.py report')
            script = need(log.with_suffix('.tcl'), 'layout_power.py session').read_text()
            database = re.search(r'^read_db \{(.*)\}$', script, re.M)
            spef = re.search(r'^read_spef \{(.*)\}$', script, re.M)
            if not database or Path(database.group(1)) != arguments.odb or not spef or \
                    Path(spef.group(1)) != spefs[corner]:
                raise CannotRun(f'{log} was not made from {arguments.odb} and {spefs[corner]}: '
                                'run layout_power.py on them first')
            if log.stat().st_mtime < arguments.odb.stat().st_mtime:
                raise CannotRun(f'{log} is older than {arguments.odb}: run layout_power.py again')
            try:
                figures[corner, name] = standard_cells(power_rows(log.read_text()))[3]
            except CannotRun as error:
                raise CannotRun(f'{log}: {error}') from None
    return figures


def power_by_part(label, result, ungated, sinks, figure):
    """Parts a to e of the standard-cell power, each as internal, switching, leakage and total in W, with counts.

    The ungated registers give the internal power of their clock pins alone to
    part d, and the rest of their power to part e.
    """
    summed = result['summed']
    empty = [0, 0.0, 0.0, 0.0, 0.0]
    registers = [number for number in ungated if not sinks[number]['macro']]
    srams = [number for number in ungated if sinks[number]['macro']]
    alone = sum(result['clock_pins'][number][0] for number in registers)
    pins = [len(registers), alone, 0.0, 0.0, alone]
    others = {'below': summed.get('below', empty), 'registers': subtract(summed.get('ungated_register', empty), pins),
              'rest': summed.get('rest', empty)}
    parts = {'a': summed.get('balancing', empty), 'b': summed.get('trunk', empty),
             'c': summed.get('trunk_gate', empty), 'd': pins,
             'e': add(add(others['below'], others['registers']), others['rest'])}
    total = empty
    for values in parts.values():
        total = add(total, values)

    # Sums against report_power and layout_power.py
    reported = standard_cells(result['groups'])
    if not agrees(total[4], reported[3]):
        raise CannotRun(f'the parts of the {label} add up to {1e3 * total[4]:.5f} mW, report_power\'s standard '
                        f'cells to {1e3 * reported[3]:.5f} mW')
    if not agrees(total[4], figure):
        raise CannotRun(f'the parts of the {label} add up to {1e3 * total[4]:.5f} mW, layout_power.py\'s standard '
                        f'cells to {1e3 * figure:.5f} mW (tolerance {SUM_TOLERANCE_PCT:g}%)')
    macros = add(summed.get('macro', empty), summed.get('ungated_sram', empty))
    reported_macros = result['groups']['Macro'][3] + result['groups']['Pad'][3]
    if not agrees(macros[4], reported_macros):
        raise CannotRun(f'the macros of the {label} add up to {1e3 * macros[4]:.5f} mW, report_power\'s macro '
                        f'and pad groups to {1e3 * reported_macros:.5f} mW')
    sram_pins = sum(result['clock_pins'][number][0] for number in srams)
    return {'parts': parts, 'others': others, 'total': total, 'reported': reported[3], 'figure': figure,
            'srams': (len(srams), sram_pins)}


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
    for corner in CORNERS:
        for path in LIBERTY[corner]:
            need(path, f'{corner} Liberty')
    gates = clock_gate_cells(LIBERTY['typ'][0])
    voltages = {corner: supply_voltage(LIBERTY[corner][0]) for corner in CORNERS}

    # Standard-cell figures and activity from layout_power.py
    # Its VCDs are those of the same netlist and bench runs, so the clock
    # power reuses them and leaves out a second simulation.
    layout = Path(arguments.layout_power) if arguments.layout_power else work_folder('layout_power')
    figures = layout_figures(layout, arguments)
    vcds = {}
    for name in RUNS:
        vcd = need(getattr(arguments, f'{name}_vcd') or layout / f'{name}.vcd', f'{name} VCD')
        vcds[name] = (vcd, vcd_span(vcd))

    # Clock network, short names, and the netlist against the flow's
    netlist = folder / 'final.v'
    topology_script = TOPOLOGY.format(gates=' '.join(f'{cell} {pin}' for cell, pin in gates.items()))
    text = openroad(PREPARE.format(database=tcl_path(arguments.odb), sdc=tcl_path(arguments.sdc),
                                   liberty=' '.join(str(path) for path in LIBERTY['typ']), topology=topology_script,
                                   rename=RENAME, netlist=tcl_path(netlist)), folder, 'prepare')
    sources, nets, cells, sinks, macros, instances = topology(text)
    ours, flows = instance_counts(netlist), instance_counts(arguments.netlist)
    if ours != flows:
        differing = sorted(cell for cell in ours.keys() | flows.keys() if ours[cell] != flows[cell])
        raise CannotRun(f"{arguments.netlist} and {arguments.odb} differ in {', '.join(differing[:5])}")
    parts, ungated, feeds = classify(sources, nets, cells, sinks)
    groups = sorted(set(parts.values()))

    drivers = {net: nets[net] for net in sources}
    for number, cell in cells.items():
        for pin, net in cell['outputs']:
            drivers[net] = f'cell_{number}/{pin}'
    clocked = {number: sink for number, sink in sinks.items() if sink['clock_pin']}
    strays = [sink['name'] for sink in sinks.values() if not sink['clock_pin']]
    ungated &= clocked.keys()
    roles = session_roles(parts, ungated, sinks, macros)

    # Power of each run and corner
    results, tables, by_part = {}, {}, {}
    for name, corner in SESSIONS:
        label = f'{name} run at {corner}'
        results[name, corner] = measure(folder, arguments, name, corner, vcds[name][0], cells, nets, clocked,
                                        drivers, roles, instances)
        tables[name, corner] = run_table(label, results[name, corner], parts, groups, sources, clocked,
                                         voltages[corner])
        by_part[name, corner] = power_by_part(label, results[name, corner], ungated, sinks,
                                              figures[corner, name])

    # Standard cells by part
    lines = []
    for letter, title in PARTS:
        lines.append((f'{letter}  {title}', by_part[SESSIONS[0]]['parts'][letter][0],
                      [split['parts'][letter][4] for split in by_part.values()]))
    for key, text, counted in (('below', 'clock cells below the gates', True),
                               ('registers', 'other pins and leakage of the ungated registers', False),
                               ('rest', 'all other cells', True)):
        lines.append((f'     {text}', by_part[SESSIONS[0]]['others'][key][0] if counted else None,
                      [split['others'][key][4] for split in by_part.values()]))
    lines.append(('   total', None, [split['total'][4] for split in by_part.values()]))
    lines.append(("   report_power's standard cells, same session", None,
                  [split['reported'] for split in by_part.values()]))
    lines.append(("   layout_power.py's standard cells", None, [split['figure'] for split in by_part.values()]))
    lines.append(('   SRAM clock pins on the free trunk, macro power outside the total', by_part[SESSIONS[0]]['srams'][0],
                  [split['srams'][1] for split in by_part.values()]))
    print(f"{'standard-cell power by part (mW)':72} {'count':>7}"
          + ''.join(f' {name + " " + corner:>13}' for name, corner in SESSIONS))
    for label, count, values in lines:
        print(f"{label:72} {'' if count is None else count:>7}" + ''.join(f' {1e3 * value:13.4f}' for value in values))
    print(f'The total agrees with both within {SUM_TOLERANCE_PCT:g}%. Windows: '
          + ', '.join(f'{name} {start:.1f} to {end:.1f} ns' for name, (_, (start, end)) in vcds.items()) + '.')
    print()

    # Average over the trigger rate
    # The block draws its sustained power for one event interval per trigger and
    # its idle power for the rest.
    print(f"average standard-cell power (mW)  {'duty':>7} {'typical':>9} {'slow':>9}")
    averages = []
    for label, duty in (('idle', 0.0), *((f'{rate / 1e3:g} kHz', EVENT_CYCLES * rate / CLOCK_HZ)
                                          for rate in TRIGGER_RATES_HZ), ('sustained', 1.0)):
        values = [figures[corner, 'idle'] + duty * (figures[corner, 'workload'] - figures[corner, 'idle'])
                  for corner in CORNERS]
        averages.append((label, duty, values))
        print(f'  {label:31} {100 * duty:6.2f}%' + ''.join(f' {1e3 * value:9.4f}' for value in values))
    print(f'The duty is {EVENT_CYCLES} cycles of {CLOCK_HZ / 1e6:g} MHz per trigger.')
    print()

    # Clock network by part
    for (name, corner), rows in tables.items():
        if corner != 'typ':
            continue
        vcd, (start, end) = vcds[name]
        print(f'clock network, {name} run, {start:.1f} to {end:.1f} ns, typical corner, '
              f'{results[name, corner]["annotated"]:.1f}% of pins annotated (mW)')
        print(f"{'part':4} {'':56} {'count':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
        for part, label, count, *values in rows:
            columns = f' {count:6d}' if count is not None else ' ' * 7
            columns += ''.join(f' {1e3 * value:9.4f}' if value is not None else ' ' * 10 for value in values)
            print(f'{part!s:4} {label:56}{columns}')
        print()
    print('Part 6 holds every pin of the flip-flops and SRAMs but the clock pin at its duty from the VCD, with no '
          'toggles,\nand takes the internal power that is left.')
    if strays:
        print(f'{len(strays)} loads of clock nets are no clock pins, first {strays[0]}')
    print()

    # Balancing cells
    balancing = sorted(feeds, key=lambda number: cells[number]['name'])
    print(f'balancing cells: {len(balancing)}, {sum(len(feeds[number]) > 1 for number in balancing)} of them feed '
          'more than one point')
    print(f"  {'feeds':48} {'above gates':>11} {'below':>6} {'mean x':>8} {'mean y':>8} (um)")
    summary = defaultdict(list)
    for number in balancing:
        for target in feeds[number]:
            summary[target].append(number)
    for target, members in sorted(summary.items()):
        below = sum(parts[number][0] == 4 for number in members)
        print(f"  {target:48} {len(members) - below:11d} {below:6d} "
              f"{sum(cells[number]['x'] for number in members) / len(members):8.1f} "
              f"{sum(cells[number]['y'] for number in members) / len(members):8.1f}")
    with open(folder / 'balancing.txt', 'w') as listing:
        for number in balancing:
            cell = cells[number]
            position = 'below' if parts[number][0] == 4 else 'above'
            listing.write(f"{cell['name']} {cell['master']} {cell['x']:.2f} {cell['y']:.2f} {position} "
                          f"{' + '.join(feeds[number])}\n")
    print()

    # Gates by unit
    gate_cells = sorted((number for number, cell in cells.items() if cell['function'] == 'gate'),
                        key=lambda number: cells[number]['name'])
    gate_arrivals = arrivals(folder, arguments, {number: gates[cells[number]['master']] for number in gate_cells})
    units = defaultdict(list)
    for number in gate_cells:
        units[unit(cells[number]['name'])].append(number)
    columns = ''.join(f' {name + " " + corner:>13}' for name, corner in SESSIONS)
    print('clock gates by unit: their own power (mW) and the clock arrival at their clock pins at slow (ns)')
    print(f"  {'unit':20} {'free trunk':>10} {'nested':>6}{columns} {'arrival':>15}")
    for name, members in sorted(units.items()):
        nested = sum(parts[number][0] == 4 for number in members)
        values = ''.join(f" {1e3 * sum(results[session]['cells'][number][3] for number in members):13.4f}"
                         for session in SESSIONS)
        times = [gate_arrivals[number] for number in members]
        print(f'  {name:20} {len(members) - nested:10d} {nested:6d}{values} {min(times):7.3f} {max(times):7.3f}')
    print(f'Each gate is listed in {folder / "clock_gates.csv"}.')
    with open(folder / 'clock_gates.csv', 'w', newline='') as output:
        writer = csv.writer(output)
        writer.writerow(['gate', 'unit', 'position', 'x_um', 'y_um',
                         *(f'{name}_{corner}_mw' for name, corner in SESSIONS), 'arrival_slow_ns'])
        for number in gate_cells:
            cell = cells[number]
            writer.writerow([cell['name'], unit(cell['name']), 'nested' if parts[number][0] == 4 else 'free trunk',
                             f"{cell['x']:.2f}", f"{cell['y']:.2f}",
                             *(f"{1e3 * results[session]['cells'][number][3]:.6f}" for session in SESSIONS),
                             f'{gate_arrivals[number]:.3f}'])
    print()

    if arguments.csv:
        path = Path(arguments.csv)
        path.parent.mkdir(parents=True, exist_ok=True)
        with open(path, 'w', newline='') as output:
            writer = csv.writer(output)
            writer.writerow(['run', 'corner', 'part', 'label', 'count', 'internal_mw', 'switching_mw', 'leakage_mw',
                             'total_mw'])
            for (name, corner), split in by_part.items():
                for letter, title in PARTS:
                    count, *values = split['parts'][letter]
                    writer.writerow([name, corner, letter, title, count, *(f'{1e3 * value:.6f}' for value in values)])
                writer.writerow([name, corner, 'a-e', 'total', '', *(f'{1e3 * value:.6f}' for value in
                                                                     split['total'][1:])])
            for label, duty, values in averages:
                writer.writerow(['average', 'typ', '', f'{label}, duty {duty:.6f}', '', '', '', '',
                                 f'{1e3 * values[0]:.6f}'])
                writer.writerow(['average', 'slow', '', f'{label}, duty {duty:.6f}', '', '', '', '',
                                 f'{1e3 * values[1]:.6f}'])
            for (name, corner), rows in tables.items():
                for part, label, count, *values in rows:
                    writer.writerow([name, corner, part, label.strip(), '' if count is None else count,
                                     *('' if value is None else f'{1e3 * value:.6f}' for value in values)])
    print(f'run time {time.monotonic() - started:.0f} s')

    network = ', '.join(f"{name} {1e3 * row[6]:.2f} mW" for name in RUNS for row in tables[name, 'typ']
                        if row[1] == 'clock network cells')
    idle = ', '.join(f"{corner} {1e3 * by_part['idle', corner]['total'][4]:.3f} mW" for corner in CORNERS)
    return verdict('clock power', True, f'clock network cells at typical: {network} ({len(cells)} cells); '
                   f'idle standard cells {idle}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--odb', default=RESULTS / '6_final.odb')
    parser.add_argument('--netlist', default=RESULTS / '6_final.v')
    parser.add_argument('--sdc', default=RESULTS / '6_final.sdc')
    parser.add_argument('--spef', default=RESULTS / '6_final.spef', help='typical SPEF')
    parser.add_argument('--spef-slow', default=RESULTS / '6_1_fill_slow.spef', help='slow SPEF')
    parser.add_argument('--layout-power', help="layout_power.py's work folder, with its reports and VCDs")
    parser.add_argument('--workload-vcd', help="a VCD of the workload window, in place of layout_power.py's")
    parser.add_argument('--idle-vcd', help="a VCD of the idle window, in place of layout_power.py's")
    parser.add_argument('--csv', help='also write the tables to this file')
    arguments = parser.parse_args()
    main_guard('clock power', lambda: check(arguments))


if __name__ == '__main__':
    main()
