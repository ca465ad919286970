"""The layout fingerprint and the mask report against changed layouts."""

import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / 'scripts'
RESULTS = Path(os.environ.get('OWN_RESULTS', ROOT / 'build/flow/results/ihp-sg13g2/caltrg/base'))
LEF = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow')) / 'platforms/ihp-sg13g2/lef'

# Copies of the release's database and GDS are large, so they go to the
# build folder rather than the system's temporary folder.
WORK = Path(os.environ.get('OWN_WORK', ROOT / 'build/own')) / 'layout_fingerprint_tests'

kdb = pytest.importorskip('klayout.db')
sys.path.insert(0, str(SCRIPTS))
from layout_fingerprint import kit_layer_names  # noqa: E402

KIT = {name: key for key, name in kit_layer_names().items()}
SITE_UM = float(re.search(r'SITE\s+CoreSite\b.*?SIZE\s+([\d.]+)', (LEF / 'sg13g2_stdcell.lef').read_text(),
                          re.S).group(1))


def folder(name):
    path = WORK / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def run_script(script, *arguments, work):
    """Exit code, verdict line and whole output of one of the scripts."""
    result = subprocess.run([sys.executable, SCRIPTS / script, *map(str, arguments)], capture_output=True, text=True,
                            cwd=ROOT, env=dict(os.environ, OWN_WORK=str(work)), timeout=900)
    print(result.stdout)
    verdicts = [line for line in result.stdout.splitlines() if re.match(r'^[\w -]+: (PASS|FAIL) ', line)]
    assert verdicts, result.stdout + result.stderr
    return result.returncode, verdicts[-1], result.stdout


def fingerprint(action, odb, gds, path, work, *options):
    return run_script('layout_fingerprint.py', action, '--odb', odb, '--gds', gds, '--fingerprint', path, *options,
                      work=work)


def assert_passes(outcome):
    code, line, output = outcome
    assert code == 0 and ': PASS ' in line, output


def assert_fails(outcome, *reasons):
    code, line, output = outcome
    assert code != 0 and ': FAIL ' in line, output
    for reason in reasons:
        assert re.search(reason, output, re.M), output


def openroad_python(script, work):
    path = work / 'edit.py'
    path.write_text(script)
    subprocess.run(['openroad', '-python', '-exit', '-no_splash', '-threads', '1', path], check=True,
                   capture_output=True, timeout=600)


def openroad_tcl(script, work):
    path = work / 'edit.tcl'
    path.write_text(script)
    subprocess.run(['openroad', '-exit', '-no_init', '-no_splash', '-threads', '1', path], check=True,
                   capture_output=True, timeout=600)


# Small design
# Three cells in one row and a few shapes, enough for the file format and
# each kind of instance change.
def small_database(path, change='none'):
    cells = [('inverter', 'sg13g2_inv_1', 1440, 3780, 'R0'), ('gate', 'sg13g2_nand2_1', 2880, 3780, 'R0'),
             ('filler', 'sg13g2_fill_2', 4800, 3780, 'R0')]
    if change == 'moved':
        cells[0] = ('inverter', 'sg13g2_inv_1', 1440 + round(SITE_UM * 1000), 3780, 'R0')
    if change == 're-oriented':
        cells[1] = ('gate', 'sg13g2_nand2_1', 2880, 3780, 'MY')
    if change == 'remastered':
        cells[0] = ('inverter', 'sg13g2_inv_2', 1440, 3780, 'R0')
    if change == 'added':
        cells.append(('spare', 'sg13g2_inv_1', 6720, 3780, 'R0'))
    if change == 'removed':
        cells.pop()
    openroad_python(f"""
import odb
db = odb.dbDatabase.create()
odb.read_lef(db, '{LEF / 'sg13g2_tech.lef'}')
odb.read_lef(db, '{LEF / 'sg13g2_stdcell.lef'}')
block = odb.dbBlock_create(odb.dbChip_create(db, db.getTech()), 'caltrg')
block.setDieArea(odb.Rect(0, 0, 20160, 15120))
block.setCoreArea(odb.Rect(960, 3780, 19200, 11340))
for name, master, x, y, orient in {cells!r}:
    inst = odb.dbInst_create(block, db.findMaster(master), name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus('PLACED')
odb.write_db(db, '{path}')
""", path.parent)
    return path


def small_gds(path, extra=None, flat=False):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('caltrg')
    cell = layout.create_cell('sg13g2_inv_1')
    if flat:
        cell.shapes(layout.layer(*KIT['Activ.drawing'])).insert(kdb.Box(200, 300, 800, 1100))
        cell.shapes(layout.layer(*KIT['Activ.drawing'])).insert(kdb.Box(600, 300, 1200, 1100))
    else:
        cell.shapes(layout.layer(*KIT['Activ.drawing'])).insert(kdb.Box(200, 300, 1200, 1100))
    cell.shapes(layout.layer(*KIT['Cont.drawing'])).insert(kdb.Box(600, 600, 760, 760))
    cell.shapes(layout.layer(*KIT['Metal1.drawing'])).insert(kdb.Box(500, 500, 860, 3000))
    cell.shapes(layout.layer(*KIT['Metal1.text'])).insert(kdb.Text('Y', kdb.Trans(680, 2000)))
    for x in (1440, 2880):
        top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(x, 3780)))
    if flat:
        top.flatten(True)
    if extra:
        top.shapes(layout.layer(*KIT[extra])).insert(kdb.Box(8000, 5000, 8160, 5160))
    layout.write(str(path))
    return path


@pytest.fixture(scope='module')
def small(tmp_path_factory):
    work = tmp_path_factory.mktemp('small')
    database = small_database(work / 'small.odb')
    gds = small_gds(work / 'small.gds')
    path = work / 'small.fingerprint.gz'
    assert_passes(fingerprint('write', database, gds, path, work))
    return database, gds, path


def test_small_passes_and_repeats(small, tmp_path):
    database, gds, path = small
    assert_passes(fingerprint('compare', database, gds, path, tmp_path))
    text = gzip.decompress(path.read_bytes()).decode()
    assert text.startswith('# Generated by scripts/layout_fingerprint.py write (make fingerprint)'), text[:200]

    # Written again, the file is the same to the byte.
    again = tmp_path / 'again.fingerprint.gz'
    assert_passes(fingerprint('write', database, gds, again, tmp_path))
    assert again.read_bytes() == path.read_bytes()


@pytest.mark.parametrize('change', ['moved', 're-oriented', 'remastered', 'added', 'removed'])
def test_small_instance_changed(small, tmp_path, change):
    _, gds, path = small
    database = small_database(tmp_path / f'{change}.odb', change)
    assert_fails(fingerprint('compare', database, gds, path, tmp_path), rf'^1 instance {change}',
                 r'instances \(1 differ\)')


def test_small_front_end_shape_added(small, tmp_path):
    database, _, path = small
    assert_fails(fingerprint('compare', database, small_gds(tmp_path / 'cont.gds', 'Cont.drawing'), path, tmp_path),
                 r'^1 front-end layer differs', rf'^  {KIT["Cont.drawing"][0]}/0 Cont\.drawing: shapes 2 -> 3$')


def test_small_flattened_gds(small, tmp_path):
    # The same drawn area from other shapes in another hierarchy
    database, _, path = small
    assert_passes(fingerprint('compare', database, small_gds(tmp_path / 'flat.gds', flat=True), path, tmp_path))


def test_small_metal_shape_added(small, tmp_path):
    database, _, path = small
    assert_passes(fingerprint('compare', database, small_gds(tmp_path / 'metal.gds', 'Metal2.drawing'), path,
                              tmp_path))


def test_small_metal_shape_added_all_layers(small, tmp_path):
    # A rebuilt release is held to the shipped layout on every layer
    database, gds, path = small
    assert_passes(fingerprint('compare', database, gds, path, tmp_path, '--all-layers'))
    assert_fails(fingerprint('compare', database, small_gds(tmp_path / 'metal.gds', 'Metal2.drawing'), path,
                             tmp_path, '--all-layers'),
                 r'^1 layer differs', rf'^  {KIT["Metal2.drawing"][0]}/0 Metal2\.drawing: shapes 0 -> 1')


def corrupt(text, fault):
    lines = text.splitlines(keepends=True)
    if fault == 'no layer section':
        return ''.join(line for line in lines if not line.startswith(('layer', 'metal-stack', 'front-end', 'gds-dbu')))
    if fault == 'unparsed line':
        return text.replace('inst gate ', 'inst  gate ')
    if fault == 'cut short':
        return ''.join(lines[:-2])
    if fault == 'layer count':
        return re.sub(r'^layers (\d+)$', lambda match: f'layers {int(match.group(1)) + 1}', text, flags=re.M)
    raise ValueError(fault)


BAD_FINGERPRINTS = {
    'no layer section': r'sections .*metal-stack.* missing',
    'unparsed line': r'line \d+ does not parse',
    'cut short': r'sections .*end.* missing',
    'layer count': r'lists \d+ layers of \d+',
    'not gzip': r'not readable',
    'missing': r'missing or empty',
}


@pytest.mark.parametrize('fault', BAD_FINGERPRINTS)
def test_small_bad_fingerprint(small, tmp_path, fault):
    database, gds, path = small
    reason = BAD_FINGERPRINTS[fault]
    bad = tmp_path / 'bad.fingerprint.gz'
    if fault == 'not gzip':
        bad.write_bytes(path.read_bytes()[:len(path.read_bytes()) // 2])
    elif fault != 'missing':
        bad.write_bytes(gzip.compress(corrupt(gzip.decompress(path.read_bytes()).decode(), fault).encode(), mtime=0))
    outcome = fingerprint('compare', database, gds, bad, tmp_path)
    assert_fails(outcome, r': FAIL \(cannot run: .*' + reason)
    assert_fails(run_script('mask_report.py', '--gds', gds, '--base-gds', gds, '--fingerprint', bad,
                            '--report', tmp_path / 'report.txt', work=tmp_path), r': FAIL \(cannot run: .*' + reason)


@pytest.mark.parametrize('kind', ['database', 'GDS'])
def test_small_unreadable_layout(small, tmp_path, kind):
    database, gds, path = small
    bad = tmp_path / ('bad.odb' if kind == 'database' else 'bad.gds')
    bad.write_bytes(b'caltrg' * 1000)
    inputs = (bad, gds) if kind == 'database' else (database, bad)
    assert_fails(fingerprint('compare', *inputs, path, tmp_path), r': FAIL \(cannot run: ')
    if kind == 'GDS':
        assert_fails(run_script('mask_report.py', '--gds', bad, '--base-gds', gds, '--fingerprint', path,
                                '--report', tmp_path / 'report.txt', work=tmp_path), r': FAIL \(cannot run: ')


# Release layout
# These need the flow's 6_final.odb and 6_final.gds in OWN_RESULTS and take
# a minute or two each.
def release_file(name):
    if not (RESULTS / name).is_file():
        pytest.skip(f'the flow has not written {name}')
    return RESULTS / name


@pytest.fixture(scope='module')
def release():
    database, gds = release_file('6_final.odb'), release_file('6_final.gds')
    work = folder('release')
    path = work / 'release.fingerprint.gz'
    assert_passes(fingerprint('write', database, gds, path, work))
    return database, gds, path


@pytest.fixture(scope='module')
def moved_cell_gds():
    """The release GDS with its first sg13g2_inv_1 one site to the right."""
    gds = release_file('6_final.gds')
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cells()[0]
    inverter = layout.cell('sg13g2_inv_1')
    assert inverter is not None, 'no sg13g2_inv_1 in the GDS'
    instance = next(instance for instance in top.each_inst() if instance.cell_index == inverter.cell_index())
    instance.transform(kdb.Trans(round(SITE_UM / layout.dbu), 0))
    path = folder('moved_cell') / 'moved_cell.gds'
    layout.write(str(path))
    return path


@pytest.mark.slow
def test_release_passes(release):
    database, gds, path = release
    assert_passes(fingerprint('compare', database, gds, path, folder('release')))


@pytest.mark.slow
def test_release_instance_moved_one_site(release):
    _, gds, path = release
    work = folder('moved_instance')
    database = work / 'moved_instance.odb'
    openroad_tcl(f"""
read_db {{{release_file('6_final.odb')}}}
set block [ord::get_db_block]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {{
  if {{ [[$inst getMaster] getName] eq "sg13g2_inv_1" }} {{
    lassign [$inst getLocation] x y
    $inst setLocation [expr {{ $x + [$site getWidth] }}] $y
    break
  }}
}}
write_db {{{database}}}
""", work)
    assert_fails(fingerprint('compare', database, gds, path, work), r'^1 instance moved',
                 r'^  \S+ sg13g2_inv_1 \((\d+), (\d+)\) -> \(\d+, \2\)$', r'instances \(1 differ\)',
                 r'front-end layers \(0 differ\)')


@pytest.mark.slow
def test_release_cell_moved_in_gds(release, moved_cell_gds):
    database, _, path = release
    assert_fails(fingerprint('compare', database, moved_cell_gds, path, folder('moved_cell')),
                 r'^\d+ front-end layers differ', r'^  \d+/0 Activ\.drawing: ', r'instances \(0 differ\)')


@pytest.mark.slow
def test_masks_cell_moved(release, moved_cell_gds):
    _, gds, path = release
    work = folder('moved_cell')
    assert_fails(run_script('mask_report.py', '--gds', moved_cell_gds, '--base-gds', gds, '--fingerprint', path,
                            '--report', work / 'report.txt', work=work),
                 r'^  Activ\.drawing +\d+/0 +front end ', r'^Front-end layers that differ, .*GatPoly\.drawing')


@pytest.mark.slow
def test_masks_metal_shape_added(release):
    _, gds, path = release
    work = folder('metal_shape')
    layout = kdb.Layout()
    layout.read(str(gds))
    top = layout.top_cells()[0]
    top.shapes(layout.layer(*KIT['Metal2.drawing'])).insert(kdb.Box(400000, 400000, 402000, 400200))
    revision = work / 'metal_shape.gds'
    layout.write(str(revision))
    outcome = run_script('mask_report.py', '--gds', revision, '--base-gds', gds, '--fingerprint', path,
                         '--report', work / 'report.txt', work=work)
    assert_passes(outcome)
    output = outcome[2]
    assert len(re.findall(r'^  Metal2\.drawing +\d+/0 +metal +(\d+) +(\d+)$', output, re.M)) == 2, output
    assert re.search(r'^Masks to remake: Metal2$', output, re.M), output
