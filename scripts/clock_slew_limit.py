#!/usr/bin/env python3
"""No SDC limits the slew on clock paths unless a script of ours measures it on the layout."""

import argparse
import re
from pathlib import Path

from check_tools import ROOT, CannotRun, main_guard, verdict

MEASUREMENT = 'clock_slew.py'


def commands(path):
    """The SDC's commands, with continued lines joined and comments left out."""
    text = re.sub(r'\\\n', ' ', path.read_text())
    for line in text.splitlines():
        for command in line.split(';'):
            command = command.strip()
            if command and not command.startswith('#'):
                yield command


def check(arguments):
    files = sorted(Path(arguments.constraints).glob('*.sdc'))
    if not files:
        raise CannotRun(f'no SDC in {arguments.constraints}')
    limits = [f'{path.name}: {command}' for path in files for command in commands(path)
              if re.search(r'\bset_max_transition\b', command) and re.search(r'\s-clock_path\b', command)]
    measured = (Path(arguments.scripts) / MEASUREMENT).is_file()
    for line in limits:
        print(line)
    figure = f'{len(limits)} clock-path slew limits in {len(files)} SDC files'
    if limits and not measured:
        return verdict('clock slew limit', False, f'{figure}, and no scripts/{MEASUREMENT} to measure them')
    return verdict('clock slew limit', True, figure + (f', measured by scripts/{MEASUREMENT}' if limits else ''))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--constraints', default=ROOT / 'constraints')
    parser.add_argument('--scripts', default=ROOT / 'scripts')
    arguments = parser.parse_args()
    main_guard('clock slew limit', lambda: check(arguments))


if __name__ == '__main__':
    main()
