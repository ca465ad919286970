"""Each of the own sign-off scripts fails on a bad input made from the flow's results."""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / 'scripts'
RESULTS = Path(os.environ.get('OWN_RESULTS', ROOT / 'build/flow/results/ihp-sg13g2/caltrg/base'))
REPORTS = Path(os.environ.get('OWN_REPORTS', ROOT / 'build/flow/reports/ihp-sg13g2/caltrg/base'))
sys.path.insert(0, str(SCRIPTS))
from check_tools import LIBERTY  # noqa: E402

TECH_LEF = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/ihp-sg13g2/lef/sg13g2_tech.lef'
LAYOUT_POWER = Path(os.environ.get('OWN_WORK', ROOT / 'build/own')) / 'layout_power'


def flow_file(*names):
    """The first of the flow's results that exists, latest stage first."""
    for name in names:
        if (RESULTS / name).is_file():
            return RESULTS / name
    pytest.skip(f"the flow has not written {' or '.join(names)}")


def latest_database():
    return flow_file('6_final.odb', '5_route.odb', '4_cts.odb', '3_place.odb')


def run_script(script, *arguments, work, timeout=900):
    environment = dict(os.environ, OWN_WORK=str(work))
    result = subprocess.run([sys.executable, SCRIPTS / script, *map(str, arguments)], capture_output=True, text=True,
                            cwd=ROOT, env=environment, timeout=timeout)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r'^[\w -]+: (PASS|FAIL) ', line)]
    assert verdicts, result.stdout + result.stderr
    return result.returncode, verdicts[-1]


def assert_fails(outcome, reason):
    code, line = outcome
    assert code != 0, line
    assert ': FAIL ' in line and 'cannot run' not in line, line
    assert re.search(reason, line), line


def openroad_tcl(script, folder):
    path = folder / 'edit.tcl'
    path.write_text(script)
    subprocess.run(['openroad', '-exit', '-no_init', '-no_splash', path], check=True, capture_output=True, cwd=folder,
                   timeout=300)


def test_clock_slew_limit_added(tmp_path):
    constraints = tmp_path / 'constraints'
    shutil.copytree(ROOT / 'constraints', constraints)
    with open(constraints / 'caltrg_func.sdc', 'a') as sdc:
        sdc.write('set_max_transition 0.5 \\\n  -clock_path [all_clocks]\n')
    assert_fails(run_script('clock_slew_limit.py', '--constraints', constraints, work=tmp_path),
                 r'1 clock-path slew limits')


def small_database(path, top_metal2=None):
    script = path.with_suffix('.py')
    script.write_text(f"""
import odb
db = odb.dbDatabase.create()
odb.read_lef(db, '{TECH_LEF}')
tech = db.getTech()
block = odb.dbBlock_create(odb.dbChip_create(db, tech), 'caltrg')
block.setDieArea(odb.Rect(0, 0, 100000, 100000))
layer = tech.findLayer('TopMetal2')
if '{top_metal2}' == 'supply':
    net = odb.dbNet_create(block, 'VSS')
    net.setSpecial()
    net.setSigType('GROUND')
    odb.dbSBox_create(odb.dbSWire_create(net, 'ROUTED'), layer, 0, 0, 80000, 8000, 'STRIPE')
if '{top_metal2}' == 'signal':
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(odb.dbNet_create(block, 'trig_word')))
    encoder.newPath(layer, 'ROUTED')
    encoder.addPoint(2000, 2000)
    encoder.addPoint(60000, 2000)
    encoder.end()
odb.write_db(db, '{path}')
""")
    subprocess.run(['openroad', '-python', '-exit', '-no_splash', script], check=True, capture_output=True, timeout=300)
    return path


def small_gds(path, top_metal2):
    klayout = pytest.importorskip('klayout.db')
    layout = klayout.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('caltrg')
    top.shapes(layout.layer(8, 0)).insert(klayout.Box(0, 0, 10000, 1000))
    if top_metal2:
        top.shapes(layout.layer(134, 0)).insert(klayout.Box(0, 0, 80000, 8000))
        top.shapes(layout.layer(134, 0)).insert(klayout.Box(0, 11000, 80000, 13000))
    layout.write(str(path))
    return path


def test_top_metal2_in_gds(tmp_path):
    database = small_database(tmp_path / 'clean.odb')
    code, line = run_script('top_metal2.py', '--gds', small_gds(tmp_path / 'clean.gds', False), '--odb', database,
                            work=tmp_path)
    assert code == 0, line
    assert_fails(run_script('top_metal2.py', '--gds', small_gds(tmp_path / 'bad.gds', True), '--odb', database,
                            work=tmp_path), r'2 shapes on TopMetal2.*TM2\.bR: 1 violations')


@pytest.mark.parametrize('kind', ['supply', 'signal'])
def test_top_metal2_in_database(tmp_path, kind):
    assert_fails(run_script('top_metal2.py', '--gds', small_gds(tmp_path / 'clean.gds', False),
                            '--odb', small_database(tmp_path / 'bad.odb', kind), work=tmp_path), rf'{kind} 1')


def antenna_gds(path, diode):
    """A gate whose Metal1 wire is 277 times its area, with or without a diode on the wire."""
    klayout = pytest.importorskip('klayout.db')
    layout = klayout.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('caltrg')
    shapes = [((1, 0), (0, 0, 2, 0.5)), ((5, 0), (0.9, -0.3, 1.03, 1.2)), ((6, 0), (0.88, 0.9, 1.04, 1.06)),
              ((8, 0), (0.8, 0.8, 60.8, 1.1))]
    if diode:
        shapes += [((1, 0), (60, 2, 61, 3)), ((6, 0), (60.4, 2.4, 60.56, 2.56)), ((8, 0), (60.3, 0.8, 60.7, 2.7))]
    for layer, box in shapes:
        top.shapes(layout.layer(*layer)).insert(klayout.DBox(*box))
    layout.write(str(path))
    return path


def test_gds_antennas_long_wire(tmp_path):
    database = small_database(tmp_path / 'clean.odb')
    code, line = run_script('gds_antennas.py', '--gds', antenna_gds(tmp_path / 'diode.gds', True), '--odb', database,
                            '--threads', '2', work=tmp_path)
    assert code == 0, line
    assert_fails(run_script('gds_antennas.py', '--gds', antenna_gds(tmp_path / 'bare.gds', False), '--odb', database,
                            '--threads', '2', work=tmp_path), r'1 gates over a cumulative ratio limit \(highest metal ratio 276\.9')


SRAM_DIODES = """
import odb
import sys

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
with open(sys.argv[2], 'w') as output:
    for inst in db.getChip().getBlock().getInsts():
        if inst.getName().startswith('sram_diode_'):
            box = inst.getBBox()
            output.write(f'{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\\n')
"""


@pytest.mark.slow
def test_gds_antennas_without_sram_diodes(tmp_path):
    """The final GDS with the diodes at the SRAMs taken out."""
    import klayout.db as klayout
    database = flow_file('6_final.odb')
    script = tmp_path / 'sram_diodes.py'
    script.write_text(SRAM_DIODES)
    listing = tmp_path / 'sram_diodes.txt'
    subprocess.run(['openroad', '-python', '-exit', '-no_splash', script, database, listing], check=True,
                   capture_output=True, timeout=600)
    boxes = {tuple(map(int, line.split())) for line in listing.read_text().splitlines()}
    assert boxes, 'no SRAM diodes in the database'

    # Both the database and the GDS count in nanometres
    layout = klayout.Layout()
    layout.read(str(flow_file('6_final.gds')))
    assert round(layout.dbu * 1e6) == 1000
    top = layout.top_cell()
    diode = layout.cell('sg13g2_antennanp')
    removed = 0
    for inst in list(top.each_inst()):
        if inst.cell_index == diode.cell_index():
            box = inst.trans * klayout.Box(0, 0, 1440, 3780)
            if (box.left, box.bottom, box.right, box.top) in boxes:
                inst.delete()
                removed += 1
    assert removed == len(boxes), f'{removed} of {len(boxes)} SRAM diodes found in the GDS'
    bare = tmp_path / 'bare.gds'
    layout.write(str(bare))
    assert_fails(run_script('gds_antennas.py', '--gds', bare, '--odb', database, work=tmp_path, timeout=3600),
                 r'[1-9]\d* gates over a cumulative ratio limit')


def test_reset_unknowns_lost_reset(tmp_path):
    text = flow_file('1_2_yosys.v').read_text()

    # The flip-flop that drives fe_ready_o keeps its own value, so it never leaves X.
    flop = re.search(r'(\.D\()([^)]*)(\),\s*\.Q\(fe_ready_o\))', text)
    assert flop, 'no flip-flop drives fe_ready_o'
    bad = tmp_path / 'lost_reset.v'
    bad.write_text(text[:flop.start(2)] + 'fe_ready_o' + text[flop.end(2):])
    assert_fails(run_script('reset_unknowns.py', '--netlist', bad, work=tmp_path), r'fe_ready_o')


def test_utilization_larger_netlist(tmp_path):
    netlist = flow_file('1_2_yosys.v')
    bad = tmp_path / 'larger.v'
    bad.write_text(re.sub(r'\bsg13g2_inv_1 ', 'sg13g2_inv_16 ', netlist.read_text()))
    assert_fails(run_script('utilization.py', '--netlist', bad, '--placed', flow_file('3_place.odb'),
                            '--final', latest_database(), work=tmp_path), r'start [\d.]+%')


def test_regfile_region_cell_outside(tmp_path):
    bad = tmp_path / 'outside.odb'
    openroad_tcl(f"""
read_db {{{latest_database()}}}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {{
  if {{ [string match "register_file/*_DFF*" [$inst getName]] }} {{
    $inst setPlacementStatus PLACED
    $inst setLocation [$core xMin] [$core yMin]
    break
  }}
}}
write_db {{{bad}}}
""", tmp_path)
    assert_fails(run_script('regfile_region.py', '--odb', bad, '--netlist', flow_file('1_2_yosys.v'), work=tmp_path),
                 r', 1 outside')


@pytest.mark.parametrize('fault', ['missing', 'untied'])
def test_spare_cells_broken_group(tmp_path, fault):
    bad = tmp_path / f'{fault}.odb'
    # Spare gates are dont_touch, which odb enforces on edits too
    gate = 'spare_0_and2' if fault == 'missing' else 'spare_0_xor2'
    edit = (f'set gate [$block findInst {gate}]\n$gate setDoNotTouch 0\n'
            'foreach iterm [$gate getITerms] {\n'
            '  if { [$iterm getNet] ne "NULL" } { [$iterm getNet] setDoNotTouch 0 }\n'
            '}\n' +
            ('odb::dbInst_destroy $gate' if fault == 'missing' else
             '[$gate findITerm B] disconnect\n$gate setDoNotTouch 1'))
    openroad_tcl(f"""
read_db {{{latest_database()}}}
set block [ord::get_db_block]
{edit}
write_db {{{bad}}}
""", tmp_path)
    assert_fails(run_script('spare_cells.py', '--placed', flow_file('3_place.odb'), '--final', bad, work=tmp_path),
                 r'; 1 problems$')


def test_clock_skew_without_tree(tmp_path):
    assert_fails(run_script('clock_skew.py', '--odb', flow_file('3_place.odb'), '--estimate', work=tmp_path),
                 r'no clock tree: clk_i drives')


def test_clock_skew_unbalanced_domains(tmp_path):
    database = flow_file('4_cts.odb')
    broken = tmp_path / 'unbalanced.odb'
    libraries = ''.join(f'read_liberty {{{path}}}\n' for path in LIBERTY['slow'])
    openroad_tcl(libraries + f'read_db {{{database}}}\n'
                 'set names {}\n'
                 'foreach inst [[ord::get_db_block] getInsts] {\n'
                 '  if { [string match axi_clock_delay_* [$inst getName]] } { lappend names [$inst getName] }\n'
                 '}\n'
                 'if { [llength $names] == 0 } { error "no axi_clk delay buffers" }\n'
                 'remove_buffers [get_cells $names]\n'
                 f'write_db {{{broken}}}\n', tmp_path)
    assert_fails(run_script('clock_skew.py', '--odb', broken, '--estimate', work=tmp_path),
                 r'clk and axi_clk mean arrivals \+[0-9.]+ ns apart')


def layout_power_results():
    """The reports and VCDs of the last layout_power.py run, which clock_power.py reads."""
    needed = [LAYOUT_POWER / name for name in ('power_typ_idle.log', 'power_typ_idle.tcl', 'idle.vcd', 'workload.vcd')]
    if not all(path.is_file() for path in needed):
        pytest.skip(f'layout_power.py has not run into {LAYOUT_POWER}')
    return LAYOUT_POWER


def clock_power_inputs():
    return ['--odb', flow_file('6_final.odb'), '--netlist', flow_file('6_final.v'), '--sdc', flow_file('6_final.sdc'),
            '--spef', flow_file('6_final.spef'), '--spef-slow', flow_file('6_1_fill_slow.spef')]


@pytest.mark.slow
def test_clock_power_vcd_of_ports(tmp_path):
    # Only the two clock ports toggle in this VCD, so almost no pin gets its activity from it.
    lines = ['$timescale 1ps $end', '$scope module power_dump_tb $end', '$scope module bench $end',
             '$scope module dut $end', '$var wire 1 ! clk_i $end', '$var wire 1 " axi_clk_i $end', '$upscope $end',
             '$upscope $end', '$upscope $end', '$enddefinitions $end']
    for edge in range(400):
        lines += [f'#{edge * 3636}', f'{edge % 2}!', f'{edge // 2 % 2}"']
    vcd = tmp_path / 'ports.vcd'
    vcd.write_text('\n'.join(lines) + '\n')
    code, line = run_script('clock_power.py', *clock_power_inputs(), '--layout-power', layout_power_results(),
                            '--workload-vcd', vcd, '--idle-vcd', vcd, work=tmp_path)
    assert code != 0, line
    assert re.search(r': FAIL \(cannot run: [\d.]+% of pins annotated from the idle VCD', line), line


@pytest.mark.slow
@pytest.mark.parametrize('fault', ['none', 'scaled', 'truncated'])
def test_clock_power_layout_report(tmp_path, fault):
    results = layout_power_results()
    reports = tmp_path / 'layout_power'
    reports.mkdir()
    for path in results.glob('power_*'):
        shutil.copy(path, reports)

    # The idle report at typical gives 5% more power in every column of its
    # Total row, or ends before that row.
    report = reports / 'power_typ_idle.log'
    text = report.read_text()
    row = re.search(r'^Total((?:\s+\S+){4})', text, re.M)
    assert row, 'no Total row in the idle report at typical'
    if fault == 'scaled':
        scaled = ' '.join(f'{1.05 * float(word):.4e}' for word in row.group(1).split())
        report.write_text(text[:row.start(1)] + ' ' + scaled + text[row.end(1):])
    if fault == 'truncated':
        report.write_text(text[:row.start()])

    code, line = run_script('clock_power.py', *clock_power_inputs(), '--layout-power', reports,
                            '--workload-vcd', results / 'workload.vcd', '--idle-vcd', results / 'idle.vcd',
                            work=tmp_path)
    if fault == 'none':
        assert code == 0, line
        return
    assert code != 0, line
    reason = {'scaled': r"parts of the idle run at typ add up to [\d.]+ mW, layout_power\.py's standard cells to",
              'truncated': r'power_typ_idle\.log: report_power gave no Total row'}[fault]
    assert re.search(r': FAIL \(cannot run: .*' + reason, line), line


@pytest.mark.slow
def test_scan_shift_broken_link(tmp_path):
    chains = REPORTS / 'scan_chains.txt'
    if not chains.is_file():
        pytest.skip('the flow has not written scan_chains.txt')
    subprocess.run(['openroad', '-exit', '-no_init', '-no_splash'], input=f'read_db {{{latest_database()}}}\n'
                   f'write_verilog {{{tmp_path / "good.v"}}}\n', text=True, check=True, capture_output=True)
    text = (tmp_path / 'good.v').read_text()

    # The hundredth flip-flop of chain 3 takes a constant in place of its predecessor.
    names = re.split(r'^chain \d+ .*$', chains.read_text(), flags=re.M)[4].split()
    name = names[100].replace('\\', '')
    start = text.index(f'\\{name} ')
    end = text.index(';', start)
    cell = re.sub(r'\.SCD\([^)]*\)', ".SCD(1'b0)", text[start:end])
    bad = tmp_path / 'broken_link.v'
    bad.write_text(text[:start] + cell + text[end:])
    assert_fails(run_script('scan_shift.py', '--netlist', bad, '--chains', chains, work=tmp_path), r'chain 3 failed')


@pytest.mark.slow
def test_idle_power_gate_held_open(tmp_path):
    bad = tmp_path / 'open_gates.odb'

    # The lane, reader and fit gates are enabled from a tie cell.
    openroad_tcl(f"""
read_db {{{latest_database()}}}
set block [ord::get_db_block]
set high [odb::dbNet_create $block held_open]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] held_open_tie]
[$tie findITerm L_HI] connect $high
foreach name {{lane_gate.gate reader_gate.gate fit_gate.gate}} {{
  set pin [[$block findInst $name] findITerm GATE]
  $pin disconnect
  $pin connect $high
}}
write_db {{{bad}}}
""", tmp_path)
    assert_fails(run_script('idle_power.py', '--odb', bad, '--tree', work=tmp_path), r'limit 15%')
