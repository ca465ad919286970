#!/usr/bin/env python3
"""Layers of a metal-only revision that differ from the release, and so the masks to remake."""

import argparse
from pathlib import Path

from check_tools import CannotRun, main_guard, need, verdict
from layout_fingerprint import Digests, gds_digests, kit_layer_names, kit_metal_stack, layer_name, parse, plural


def differing(expected, actual, metal_stack, names):
    """Rows of the layers that differ: name, layer/datatype, class, shapes before and after."""
    rows = []
    for key in sorted(expected.keys() | actual.keys()):
        before = expected.get(key)
        after = actual.get(key)
        if before and after and before[1] == after[1]:
            continue
        kind = 'metal' if key[0] in metal_stack else 'front end'
        rows.append((layer_name(names, key), f'{key[0]}/{key[1]}', kind, before[0] if before else 0,
                     after[0] if after else 0))
    return rows


def table(rows):
    lines = [f'  {"Layer":<22} {"GDS":<8} {"Class":<10} {"Shapes before":>14} {"Shapes after":>14}']
    for name, number, kind, before, after in rows:
        lines.append(f'  {name:<22} {number:<8} {kind:<10} {before:>14} {after:>14}')
    return lines if rows else ['  none']


def report(arguments):
    fingerprint = parse(need(arguments.fingerprint, 'fingerprint'))
    metal_stack = kit_metal_stack()
    if metal_stack != fingerprint.metal_stack:
        raise CannotRun(f'the kit\'s metal stack {sorted(metal_stack)} is not the fingerprint\'s '
                        f'{sorted(fingerprint.metal_stack)}')
    names = kit_layer_names()

    # Every layer of both GDS files
    revision = str(need(arguments.gds, 'revision GDS'))
    base = str(need(arguments.base_gds, 'base GDS'))
    digests = Digests(arguments.jobs)
    _, _, revision_keys = gds_digests(digests, revision, metal_stack)
    _, _, base_keys = gds_digests(digests, base, metal_stack)
    _, results = digests.results()
    revision_layers = {key: results[(revision, key)] for key in revision_keys}
    base_layers = {key: results[(base, key)] for key in base_keys}
    released = {key: (shapes, sha) for key, (_, _, shapes, sha) in fingerprint.layers.items()}

    comparisons = [
        (f'Against the fingerprint {arguments.fingerprint}', differing(released, revision_layers, metal_stack, names)),
        (f'Against the rebuilt base {arguments.base_gds}', differing(base_layers, revision_layers, metal_stack, names)),
    ]
    lines = [f'Mask report of {arguments.gds}', f'{len(revision_layers)} layers in the revision, '
             f'{len(fingerprint.layers)} in the fingerprint, {len(base_layers)} in the rebuilt base', '']
    for title, rows in comparisons:
        lines += [f'{title}: {plural(len(rows), "layer differs", "layers differ")}'] + table(rows) + ['']

    # Masks are named by the kit's layer, whatever datatype changed.
    masks = sorted({row[0].split('.')[0] for _, rows in comparisons for row in rows})
    front_end = sorted({row[0] for _, rows in comparisons for row in rows if row[2] == 'front end'})
    lines.append(f'Masks to remake: {", ".join(masks) or "none"}')
    if front_end:
        lines.append(f'Front-end layers that differ, which a metal-only ECO must not change: {", ".join(front_end)}')
    text = '\n'.join(lines) + '\n'

    path = Path(arguments.report)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(text, end='')
    return verdict('masks', not front_end,
                   f'{plural(len(masks), "mask")} to remake ({", ".join(masks) or "none"}), '
                   f'{plural(len(front_end), "front-end layer differs", "front-end layers differ")}; '
                   f'report {arguments.report}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True, help='GDS of the metal-only revision')
    parser.add_argument('--base-gds', required=True, help='GDS of the rebuilt release')
    parser.add_argument('--fingerprint', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--jobs', type=int, default=2)
    arguments = parser.parse_args()
    main_guard('masks', lambda: report(arguments))


if __name__ == '__main__':
    main()
