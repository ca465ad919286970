"""Shared pieces of the project's own sign-off scripts."""

import os
import re
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RESULTS = ROOT / 'build/flow/results/ihp-sg13g2/caltrg/base'
REPORTS = ROOT / 'build/flow/reports/ihp-sg13g2/caltrg/base'
PDK_ROOT = Path(os.environ.get('PDK_ROOT', '/opt/pdk'))
FLOW_HOME = Path(os.environ.get('FLOW_HOME', '/opt/orfs/flow'))
PLATFORM = FLOW_HOME / 'platforms/ihp-sg13g2'
SRAM = 'RM_IHPSG13_1P_256x32_c2_bm_bist'
SRAM_DIR = PDK_ROOT / 'ihp-sg13g2/libs.ref/sg13g2_sram'
CELL_VERILOG = PDK_ROOT / 'ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog'
THREADS = int(os.environ.get('OWN_THREADS', '4'))

# The bench and its cases. A metal-only revision's own scripts take them from
# its patched copy (OWN_BENCH_SOURCE=build/eco/source), since the revision's
# netlist follows the patched rule.
BENCH_SOURCE = Path(os.environ.get('OWN_BENCH_SOURCE', '.'))
BENCH = ROOT / BENCH_SOURCE / 'tb/caltrg_tb.sv'
BENCH_DEFINES = ([f'-DCALTRG_CASES="{BENCH_SOURCE}/tests/cases/"'] if str(BENCH_SOURCE) != '.' else [])

LIBERTY = {
    'slow': [PLATFORM / 'lib/sg13g2_stdcell_slow_1p08V_125C.lib', SRAM_DIR / f'lib/{SRAM}_slow_1p08V_125C.lib'],
    'fast': [PLATFORM / 'lib/sg13g2_stdcell_fast_1p32V_m40C.lib', SRAM_DIR / f'lib/{SRAM}_fast_1p32V_m55C.lib'],
    'typ': [PLATFORM / 'lib/sg13g2_stdcell_typ_1p20V_25C.lib', SRAM_DIR / f'lib/{SRAM}_typ_1p20V_25C.lib'],
}
SRAM_MODELS = [SRAM_DIR / f'verilog/{SRAM}.v', SRAM_DIR / 'verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v']


class CannotRun(Exception):
    pass


def work_folder(name):
    folder = Path(os.environ.get('OWN_WORK', ROOT / 'build/own')) / name
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def need(path, what):
    path = Path(path).resolve()
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f'{what} {path} is missing or empty')
    return path


def run(command, log, cwd=None, timeout=3600, env=None, check=True):
    """Runs a tool with its output in log. A non-zero exit is an error unless check is off."""
    with open(log, 'w') as output:
        result = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                cwd=cwd, timeout=timeout, env=env)
    text = Path(log).read_text(errors='replace')
    if result.returncode != 0 and check:
        tail = '\n'.join(text.splitlines()[-15:])
        raise CannotRun(f'{Path(command[0]).name} exited with {result.returncode} (log {log}):\n{tail}')
    return text


def openroad(script, folder, name, timeout=3600):
    """Runs a Tcl script in a fresh OpenROAD session. Any Tcl error stops it with a non-zero exit."""
    path = Path(folder) / f'{name}.tcl'
    path.write_text(script)
    return run(['openroad', '-exit', '-no_init', '-no_splash', '-threads', THREADS, path],
               Path(folder) / f'{name}.log', cwd=ROOT, timeout=timeout)


def tcl_path(path):
    return '{' + str(path) + '}'


def write_netlist(database, folder):
    """The database's own netlist, as write_verilog gives it."""
    netlist = Path(folder) / (Path(database).stem + '.v')
    openroad(f'read_db {tcl_path(database)}\nwrite_verilog {tcl_path(netlist)}\n', folder, 'write_netlist')
    return need(netlist, 'netlist')


# Gate models for Verilator
# Yosys turns every Liberty function into a model, but it leaves out the two
# clock gates, whose behaviour is a statetable. Their latch is open while CLK
# is low, so GCLK passes only whole high phases.
CLOCK_GATES = """
module sg13g2_lgcp_1 (input GATE, input CLK, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (input GATE, input SCE, input CLK, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_models(folder):
    """Verilator models of every kit cell, from the typical Liberty, and the clock gates."""
    folder = Path(folder)
    models = folder / 'cells.v'
    liberty = need(LIBERTY['typ'][0], 'Liberty')
    run(['yosys', '-q', '-p', f'read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}'],
        folder / 'cells.log')
    need(models, 'cell models')
    gates = folder / 'clock_gates.v'
    gates.write_text(CLOCK_GATES)
    for path in SRAM_MODELS:
        need(path, 'SRAM model')
    return [models, gates, *SRAM_MODELS]


def verilator(top, sources, folder, trace=False, timeout=3600):
    """Builds a bench with Verilator and returns the program.

    The C++ is compiled without optimisation. With tracing at this size, -O1
    took 17 minutes to build and -O0 half a minute, and the runs stay short.
    """
    folder = Path(folder)
    objects = folder / 'obj'
    command = ['verilator', '--binary', '--timing', '-j', THREADS, '--top-module', top, '-Mdir', objects,
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-MULTIDRIVEN', '-Wno-UNOPTFLAT', '-Wno-TIMESCALEMOD',
               '-DFUNCTIONAL', '--timescale', '1ns/1ps', '-O1', '-CFLAGS', '-O0']
    if trace:
        command.append('--trace')
    command += BENCH_DEFINES
    command += sources
    run(command, folder / 'verilator.log', timeout=timeout)
    return need(objects / f'V{top}', 'simulation program')


def verdict(name, passed, figure):
    print(f"{name}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def main_guard(name, body):
    """Runs a check. A check that cannot run fails."""
    try:
        status = body()
    except CannotRun as error:
        first, *rest = str(error).splitlines()
        for line in rest:
            print(line)
        status = verdict(name, False, f'(cannot run: {first})')
    except subprocess.TimeoutExpired as error:
        status = verdict(name, False, f'(cannot run: {Path(str(error.cmd[0])).name} timed out)')
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        status = verdict(name, False, f'(cannot run: {type(error).__name__}: {error})')
    sys.exit(status)


def figures(text):
    """FIGURE lines of a bench run."""
    return {match.group(1): float(match.group(2)) for match in re.finditer(r'^FIGURE (\w+) (\S+)', text, re.M)}
