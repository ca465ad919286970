#!/usr/bin/env python3
"""Fingerprint of a routed layout: what a metal-only ECO must leave as it is."""

import argparse
import concurrent.futures
import gzip
import hashlib
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as kdb
except ImportError:
    if os.environ.get('PYTHON_EXE') and os.path.realpath(os.environ['PYTHON_EXE']) != os.path.realpath(sys.executable):
        os.execv(os.environ['PYTHON_EXE'], [os.environ['PYTHON_EXE'], *sys.argv])
    raise

from check_tools import PDK_ROOT, CannotRun, main_guard, need, run, verdict, work_folder

KIT_TECH = PDK_ROOT / 'ihp-sg13g2/libs.tech/klayout/tech'
FORMAT = 1
GZIP_FROM_BYTES = 5_000_000
LISTED = 20

DATABASE = """
import odb
import sys

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
die = block.getDieArea()
core = block.getCoreArea()
with open(sys.argv[2], 'w') as output:
    output.write(f'design {block.getName()}\\n')
    output.write(f'units {block.getDbUnitsPerMicron()}\\n')
    output.write(f'die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\\n')
    output.write(f'core {core.xMin()} {core.yMin()} {core.xMax()} {core.yMax()}\\n')
    for inst in block.getInsts():
        x, y = inst.getLocation()
        output.write(f'inst {inst.getName()}\\t{inst.getMaster().getName()} {x} {y} {inst.getOrient()}\\n')
"""


# Kit layer table
def kit_layer_names(path=None):
    """Names of the kit's layers by (layer, datatype), from the layer properties."""
    path = need(path or KIT_TECH / 'sg13g2.lyp', 'kit layer properties')
    names = {}
    for entry in ElementTree.parse(path).getroot().iter('properties'):
        match = re.match(r'^(\d+)/(\d+)', entry.findtext('source') or '')
        if match and entry.findtext('name'):
            names[(int(match.group(1)), int(match.group(2)))] = entry.findtext('name')
    if not names:
        raise CannotRun(f'no layers in {path}')
    return names


def kit_metal_stack(path=None):
    """GDS layer numbers of Metal1 and everything wired above it.

    The kit's connectivity lists each conductor, its via and the conductor
    above, so we walk it up from Metal1. Every datatype of these numbers
    belongs to the metal stack.
    """
    path = need(path or KIT_TECH / 'sg13g2.lyt', 'kit technology')
    connectivity = ElementTree.parse(path).getroot().find('connectivity')
    if connectivity is None:
        raise CannotRun(f'no connectivity in {path}')
    symbols = {}
    for entry in connectivity.iter('symbols'):
        match = re.match(r"^\s*(\w+)\s*=\s*'(\d+)/\d+", entry.text or '')
        if match:
            symbols[match.group(1)] = int(match.group(2))
    upward = {}
    for entry in connectivity.iter('connection'):
        lower, via, upper = [name.strip() for name in (entry.text or '').split(',')]
        upward[lower] = (via, upper)
    names = ['Metal1']
    while names[-1] in upward:
        names += upward[names[-1]]
    missing = [name for name in names if name not in symbols]
    if len(names) < 3 or missing:
        raise CannotRun(f'no metal stack in {path} (missing {missing})')
    return {symbols[name] for name in names}


def plural(count, noun, nouns=None):
    return f'{count} {noun if count == 1 else nouns or noun + "s"}'


def layer_name(names, key):
    if key in names:
        return names[key]
    same_layer = [name.split('.')[0] for (layer, _), name in names.items() if layer == key[0]]
    return f'{same_layer[0]}.{key[1]}' if same_layer else 'unknown'


# GDS layers
_layouts = {}


def gds_top(path):
    """The only top cell of a GDS, read once per process."""
    if path not in _layouts:
        layout = kdb.Layout()
        try:
            layout.read(str(need(path, 'GDS')))
        except RuntimeError as error:
            raise CannotRun(f'{path} is not readable as GDS: {error}')
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f'{path} has {len(tops)} top cells')
        _layouts[path] = (layout, tops[0])
    return _layouts[path]


def gds_layers(path):
    """Every layer of a GDS that holds a shape or a text, with its flat shape count."""
    layout, top = gds_top(path)
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = kdb.Region(top.begin_shapes_rec(index)).count() + kdb.Texts(top.begin_shapes_rec(index)).count()
        if shapes:
            counts[(info.layer, info.datatype)] = shapes
    return layout.dbu, counts


def layer_digest(path, key):
    """Flat shape count and hash of one layer.

    The top cell is flattened and the polygons merged before hashing, so
    that the hash follows the drawn area alone. A GDS written again with
    another cell hierarchy, with shapes split or overlapping differently,
    or in another order, keeps its hash, while one moved edge changes it.
    Texts are hashed beside the polygons, sorted by string and place.
    """
    layout, top = gds_top(path)
    index = layout.find_layer(*key)
    digest = hashlib.sha256()
    shapes = 0
    if index is not None:
        region = kdb.Region(top.begin_shapes_rec(index))
        shapes = region.count()
        merged = region.merged()
        count = merged.count()

        # One string of the whole region is many times faster than a loop
        # over the polygons. Within a polygon the points are separated by ';'
        # only, so ');(' splits polygons.
        text = merged.to_s(count) if count else ''
        polygons = text[1:-1].split(');(') if text else []
        if len(polygons) != count or text.endswith('...'):
            raise CannotRun(f'{path}: layer {key[0]}/{key[1]} gave {len(polygons)} of {count} polygons')
        polygons.sort()
        digest.update(('\n'.join(polygons) + '\n').encode())

        texts = sorted(f'{label.string!r} {label.trans}' for label in kdb.Texts(top.begin_shapes_rec(index)).each())
        shapes += len(texts)
        digest.update(('texts\n' + '\n'.join(texts) + '\n').encode())
    return path, key, shapes, digest.hexdigest()


def database_instances(odb_path, folder):
    """Design, units, outline and instances of a database, as fingerprint lines."""
    script = Path(folder) / 'instances.py'
    script.write_text(DATABASE)
    output = Path(folder) / 'instances.txt'
    output.unlink(missing_ok=True)
    run(['openroad', '-python', '-exit', '-no_splash', '-threads', 1, script, need(odb_path, 'database'), output],
        Path(folder) / 'instances.log')
    lines = need(output, 'instance list').read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith('inst '):
            name, rest = line[5:].split('\t')
            if not name or re.search(r'\s', name):
                raise CannotRun(f'{odb_path}: instance name {name!r} holds white space')
            lines[number] = f'inst {name} {rest}'
    return lines


class Digests:
    """Runs the database dump and the layer hashes on a fixed number of processes."""

    def __init__(self, jobs):
        self.pool = concurrent.futures.ProcessPoolExecutor(max_workers=jobs,
                                                           mp_context=multiprocessing.get_context('spawn'))
        self.database = None
        self.layers = []

    def add_database(self, odb_path, folder):
        self.database = self.pool.submit(database_instances, str(odb_path), str(folder))

    def add_layers(self, path, counts, keys):
        # The largest layers go first, so that both processes end together.
        for key in sorted(keys, key=lambda key: -counts[key]):
            self.layers.append(self.pool.submit(layer_digest, str(path), key))

    def results(self):
        try:
            lines = self.database.result() if self.database else None
            digests = {}
            for future in self.layers:
                path, key, shapes, sha = future.result()
                digests[(path, key)] = (shapes, sha)
            return lines, digests
        finally:
            self.pool.shutdown(cancel_futures=True)


# Fingerprint files
class Fingerprint:

    def __init__(self):
        self.header = {}
        self.instances = {}
        self.metal_stack = set()
        self.layers = {}

    def is_metal(self, key):
        return key[0] in self.metal_stack


def read_text(path):
    """A fingerprint file's text, gzip-compressed or not."""
    path = Path(path)
    try:
        data = path.read_bytes()
        if data[:2] == b'\x1f\x8b':
            data = gzip.decompress(data)
        return data.decode('ascii')
    except (OSError, EOFError, gzip.BadGzipFile, UnicodeDecodeError) as error:
        raise CannotRun(f'fingerprint {path} is not readable: {type(error).__name__}: {error}')


PATTERNS = {
    'fingerprint': r'(\d+)',
    'design': r'(\S+)',
    'units': r'(\d+)',
    'die': r'(-?\d+) (-?\d+) (-?\d+) (-?\d+)',
    'core': r'(-?\d+) (-?\d+) (-?\d+) (-?\d+)',
    'instances': r'(\d+)',
    'inst': r'(\S+) (\S+) (-?\d+) (-?\d+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90)',
    'metal-stack': r'(\d+(?: \d+)*)',
    'front-end-layers': r'((?:\d+/\d+(?: \d+/\d+)*)?)',
    'gds-dbu': r'([0-9.]+)',
    'layers': r'(\d+)',
    'layer': r'(\d+)/(\d+) (metal|front-end) (\S+) shapes (\d+) sha256 ([0-9a-f]{64})',
    'end': r'',
}
ORDER = ['fingerprint', 'design', 'units', 'die', 'core', 'instances', 'metal-stack', 'front-end-layers', 'gds-dbu',
         'layers', 'end']


def parse(path):
    """A fingerprint file. Any line that does not parse, a missing section or a wrong count is an error."""
    fingerprint = Fingerprint()
    seen = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line or line.startswith('#'):
            continue
        keyword, _, rest = line.partition(' ')
        match = re.fullmatch(PATTERNS[keyword], rest) if keyword in PATTERNS else None
        if not match or 'end' in seen:
            raise CannotRun(f'fingerprint {path} line {number} does not parse: {line[:80]!r}')
        if keyword == 'inst':
            name, master, x, y, orient = match.groups()
            if 'instances' not in seen or 'metal-stack' in seen or name in fingerprint.instances:
                raise CannotRun(f'fingerprint {path} line {number}: instance {name} out of place or twice')
            fingerprint.instances[name] = (master, int(x), int(y), orient)
        elif keyword == 'layer':
            layer, datatype, kind, name, shapes, sha = match.groups()
            key = (int(layer), int(datatype))
            if 'layers' not in seen or key in fingerprint.layers:
                raise CannotRun(f'fingerprint {path} line {number}: layer {layer}/{datatype} out of place or twice')
            fingerprint.layers[key] = (kind, name, int(shapes), sha)
        else:
            if keyword in seen:
                raise CannotRun(f'fingerprint {path} line {number}: {keyword} twice')
            seen.append(keyword)
            fingerprint.header[keyword] = match.groups()
    if seen != ORDER:
        missing = [keyword for keyword in ORDER if keyword not in seen]
        raise CannotRun(f'fingerprint {path}: sections {missing or seen} missing or out of order')

    # Counts and classes
    header = fingerprint.header
    if int(header['fingerprint'][0]) != FORMAT:
        raise CannotRun(f'fingerprint {path} is format {header["fingerprint"][0]}, not {FORMAT}')
    if int(header['instances'][0]) != len(fingerprint.instances):
        raise CannotRun(f'fingerprint {path} lists {len(fingerprint.instances)} instances of '
                        f'{header["instances"][0]}')
    if int(header['layers'][0]) != len(fingerprint.layers) or not fingerprint.layers:
        raise CannotRun(f'fingerprint {path} lists {len(fingerprint.layers)} layers of {header["layers"][0]}')
    fingerprint.metal_stack = {int(layer) for layer in header['metal-stack'][0].split()}
    front_end = {tuple(map(int, key.split('/'))) for key in header['front-end-layers'][0].split()}
    for key, (kind, *_) in fingerprint.layers.items():
        if (kind == 'metal') != fingerprint.is_metal(key):
            raise CannotRun(f'fingerprint {path}: layer {key[0]}/{key[1]} is listed as {kind}')
    listed = {key for key, (kind, *_) in fingerprint.layers.items() if kind == 'front-end'}
    if listed != front_end:
        raise CannotRun(f'fingerprint {path}: front-end layers {sorted(front_end ^ listed)} listed on one line only')
    return fingerprint


def write_fingerprint(path, database_lines, dbu, metal_stack, layers, sources):
    lines = [
        f'# Generated by scripts/layout_fingerprint.py write (make fingerprint) from {sources}. Do not edit.',
        '# Check a build against it with make fingerprint-check.',
        f'fingerprint {FORMAT}',
    ]
    instances = sorted(line for line in database_lines if line.startswith('inst '))
    lines += [line for line in database_lines if not line.startswith('inst ')]
    lines.append(f'instances {len(instances)}')
    lines += instances

    front_end = sorted(key for key in layers if key[0] not in metal_stack)
    lines += [
        '# Front-end layers are every GDS layer outside the metal stack, which is Metal1 and every via and',
        '# metal above it in the kit\'s connectivity. They cover wells, implants, Activ, GatPoly, Cont and',
        '# the cells\' marker and text layers, and a metal-only ECO must leave each of them as it is.',
        f'# Each hash is over the merged polygons and the texts of the flattened top cell (KLayout {kdb.__version__}).',
        'metal-stack ' + ' '.join(str(layer) for layer in sorted(metal_stack)),
        'front-end-layers ' + ' '.join(f'{layer}/{datatype}' for layer, datatype in front_end),
        f'gds-dbu {dbu:g}',
        f'layers {len(layers)}',
    ]
    for key, (kind, name, shapes, sha) in sorted(layers.items()):
        lines.append(f'layer {key[0]}/{key[1]} {kind} {name} shapes {shapes} sha256 {sha}')
    lines.append('end')
    data = ('\n'.join(lines) + '\n').encode('ascii')

    # No name and no time stamp in the gzip header, so the same layout
    # gives the same bytes.
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.suffix == '.gz':
        with open(path, 'wb') as raw, gzip.GzipFile(filename='', mode='wb', fileobj=raw, mtime=0) as output:
            output.write(data)
    elif len(data) > GZIP_FROM_BYTES:
        raise CannotRun(f'{len(data)} bytes of fingerprint: give {path} a .gz name')
    else:
        path.write_bytes(data)
    return len(instances), len(data)


def gds_digests(digests, path, metal_stack, front_end_only=False):
    """Queues the hashes of a GDS's layers and returns its unit and flat shape counts."""
    dbu, counts = gds_layers(path)
    keys = [key for key in counts if not (front_end_only and key[0] in metal_stack)]
    digests.add_layers(path, counts, keys)
    return dbu, counts, keys


def collect(arguments, front_end_only):
    names = kit_layer_names()
    metal_stack = kit_metal_stack()
    folder = work_folder('layout_fingerprint')
    digests = Digests(arguments.jobs)
    digests.add_database(arguments.odb, folder)
    gds = str(need(arguments.gds, 'GDS'))
    dbu, counts, keys = gds_digests(digests, gds, metal_stack, front_end_only)
    database_lines, results = digests.results()
    layers = {}
    for key in keys:
        shapes, sha = results[(gds, key)]
        kind = 'metal' if key[0] in metal_stack else 'front-end'
        layers[key] = (kind, layer_name(names, key), shapes, sha)
    return database_lines, dbu, metal_stack, layers


def write(arguments):
    database_lines, dbu, metal_stack, layers = collect(arguments, front_end_only=False)
    sources = f'{Path(arguments.odb).name} and {Path(arguments.gds).name}'
    instances, size = write_fingerprint(arguments.fingerprint, database_lines, dbu, metal_stack, layers, sources)
    front_end = sum(kind == 'front-end' for kind, *_ in layers.values())
    return verdict('fingerprint', True, f'wrote {arguments.fingerprint}: {instances} instances, {len(layers)} layers '
                                        f'({front_end} front-end), {size} bytes of text')


# Comparison
def compare_instances(expected, actual):
    kinds = {'added': [], 'removed': [], 'remastered': [], 'moved': [], 're-oriented': []}
    for name in sorted(expected.keys() | actual.keys()):
        if name not in actual:
            kinds['removed'].append(f'{name} {expected[name][0]}')
        elif name not in expected:
            kinds['added'].append(f'{name} {actual[name][0]}')
        else:
            (master, x, y, orient), (new_master, new_x, new_y, new_orient) = expected[name], actual[name]
            if master != new_master:
                kinds['remastered'].append(f'{name} {master} -> {new_master}')
            if (x, y) != (new_x, new_y):
                kinds['moved'].append(f'{name} {new_master} ({x}, {y}) -> ({new_x}, {new_y})')
            if orient != new_orient:
                kinds['re-oriented'].append(f'{name} {new_master} {orient} -> {new_orient}')
    return kinds


def compare_layers(expected, actual, names, keys):
    """Lines for the layers among keys whose hash differs, or that only one side holds."""
    differences = []
    for key in sorted(keys):
        before = expected.get(key)
        after = actual.get(key)
        if before and after and before[-1] == after[-1]:
            continue
        shapes_before = before[-2] if before else 0
        shapes_after = after[-2] if after else 0
        only = '' if before and after else ', layer only in ' + ('the GDS' if after else 'the fingerprint')
        differences.append(f'{key[0]}/{key[1]} {layer_name(names, key)}: shapes {shapes_before} -> {shapes_after}{only}')
    return differences


def compare(arguments):
    fingerprint = parse(need(arguments.fingerprint, 'fingerprint'))
    database_lines, dbu, metal_stack, layers = collect(arguments, front_end_only=not arguments.all_layers)
    if metal_stack != fingerprint.metal_stack:
        raise CannotRun(f'the kit\'s metal stack {sorted(metal_stack)} is not the fingerprint\'s '
                        f'{sorted(fingerprint.metal_stack)}')
    names = kit_layer_names()
    differences = []

    # Design and outline
    header = {}
    instances = {}
    for line in database_lines:
        keyword, _, rest = line.partition(' ')
        match = re.fullmatch(PATTERNS.get(keyword, r'(?!)'), rest)
        if not match:
            raise CannotRun(f'instance list line does not parse: {line[:80]!r}')
        if keyword == 'inst':
            name, master, x, y, orient = match.groups()
            instances[name] = (master, int(x), int(y), orient)
        else:
            header[keyword] = match.groups()
    for keyword in ('design', 'units', 'die', 'core'):
        if header.get(keyword) != fingerprint.header[keyword]:
            differences.append(f'{keyword}: {" ".join(fingerprint.header[keyword])} -> '
                               f'{" ".join(header.get(keyword, ("none",)))}')
    if f'{dbu:g}' != fingerprint.header['gds-dbu'][0]:
        differences.append(f'GDS unit: {fingerprint.header["gds-dbu"][0]} -> {dbu:g} um')

    # Instances
    kinds = compare_instances(fingerprint.instances, instances)
    for kind, entries in kinds.items():
        if entries:
            differences.append(f'{plural(len(entries), "instance")} {kind}, the first {min(len(entries), LISTED)}:')
            differences += [f'  {entry}' for entry in entries[:LISTED]]

    # Layers
    # A metal-only revision keeps the front-end layers. Its start, the rebuilt
    # release, must equal the shipped layout on the metal layers as well,
    # because the revision's metal masks are drawn as changes to those.
    kinds_compared = 'layers' if arguments.all_layers else 'front-end layers'
    expected = {key: value for key, value in fingerprint.layers.items()
                if arguments.all_layers or value[0] == 'front-end'}
    layer_lines = compare_layers(expected, layers, names, expected.keys() | layers.keys())
    if layer_lines:
        differences.append(f'{len(layer_lines)} {kinds_compared} differ:' if len(layer_lines) > 1
                           else f'1 {kinds_compared[:-1]} differs:')
        differences += [f'  {line}' for line in layer_lines]

    for line in differences:
        print(line)
    changed = sum(len(entries) for entries in kinds.values())
    summary = (f'{len(instances)} instances ({changed} differ), {len(layers)} {kinds_compared} '
               f'({len(layer_lines)} differ) against {arguments.fingerprint}')
    return verdict('fingerprint', not differences, summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('action', choices=['write', 'compare'])
    parser.add_argument('--odb', required=True)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--fingerprint', required=True)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--all-layers', action='store_true', help='compare the metal layers too')
    arguments = parser.parse_args()
    main_guard('fingerprint', lambda: (write if arguments.action == 'write' else compare)(arguments))


if __name__ == '__main__':
    main()
