#!/usr/bin/env python3
"""Applies each patch of tests/cases/mutants to a copy of rtl/ and expects the gating bench to fail on it."""

import argparse
import filecmp
import json
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def same_tree(left, right):
    compare = filecmp.dircmp(left, right)
    if compare.left_only or compare.right_only or compare.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(left, right, compare.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(left / name, right / name) for name in compare.common_dirs)


def try_patch(patch, folder, jobs, run_names):
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(ROOT / 'rtl', folder / 'rtl')

    # Apply
    applied = subprocess.run(['patch', '-p1', '--batch', '--forward', '--fuzz=0', '--no-backup-if-mismatch', '-i',
                              str(patch)], cwd=folder, capture_output=True, text=True)
    (folder / 'patch.log').write_text(applied.stdout + applied.stderr)
    if applied.returncode != 0:
        return False, f'patch does not apply, see {folder / "patch.log"}'
    if same_tree(ROOT / 'rtl', folder / 'rtl'):
        return False, 'patch changes nothing'

    # Gating bench on the copy
    out = folder / 'out'
    bench = subprocess.run([sys.executable, str(ROOT / 'tb/gating.py'), '--rtl', str(folder / 'rtl'), '--out', str(out),
                            '-j', str(jobs)], cwd=ROOT, capture_output=True, text=True)
    (folder / 'gating.log').write_text(bench.stdout + bench.stderr)
    if bench.returncode == 0:
        return False, 'gating bench passes'
    if bench.stdout.startswith('build failed'):
        return False, f'build fails, see {out / "build.log"}'
    results = {name: verdict for verdict, name in re.findall(r'^(PASS|FAIL)  (\S+)', bench.stdout, re.MULTILINE)}
    if sorted(results) != sorted(run_names):
        return False, f'gating bench stopped before reporting every run, see {folder / "gating.log"}'

    # Caught only through the bench's own failure count
    caught = []
    for name in run_names:
        if results[name] != 'FAIL':
            continue
        if 'BENCH FAIL' in (out / f'{name}.log').read_text().splitlines():
            caught.append(name)
    if not caught:
        return False, f'no run ended in BENCH FAIL, see {folder / "gating.log"}'
    if len(caught) == len(run_names):
        return True, f'all {len(run_names)} runs failed'
    return True, f'{len(caught)} of {len(run_names)} runs failed: {" ".join(caught)}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patches', default='tests/cases/mutants', help='folder of *.patch files')
    parser.add_argument('--out', default='build/gating-mutants', help='build folder')
    parser.add_argument('-j', '--jobs', type=int, default=2)
    arguments = parser.parse_args()

    design = json.loads((ROOT / 'design.json').read_text())
    run_names = [entry.replace('+', '').replace(' ', ',') for entry in design['bench']['plusargs']]
    patches = sorted((ROOT / arguments.patches).glob('*.patch'))
    if not patches:
        print(f'no patches in {arguments.patches}')
        return 1

    missed = 0
    for patch in patches:
        started = time.monotonic()
        caught, detail = try_patch(patch.resolve(), (ROOT / arguments.out).resolve() / patch.stem, arguments.jobs,
                                   run_names)
        seconds = time.monotonic() - started
        print(f'{"PASS" if caught else "FAIL"}  {patch.stem}  {detail}  ({seconds:.0f} s)', flush=True)
        missed += not caught
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())
