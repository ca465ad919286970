# Kuopio-CALTRG

CALTRG is the calorimeter energy-sum and shower-topology trigger of one tower
of the telescope's tower ASIC. It takes an event of 96 crystals (8 layers of
12, both ends, four ADC ranges) every 48 cycles, calibrates every crystal end
from its own table, sums layers and tower, fits the shower axis in both views
and sends a 32-bit trigger word at a fixed latency, while the calibrated
energies are buffered for the event builder. It is hardened flat on IHP SG13G2
at 137.5 MHz with six 256x32 SRAMs.

![Placed design](runs/trial-placement.png)

The picture is the trial placement at register-file depth 2 (run
*Trial placement*, commit 3b65653 with the depth changed). Green are the lanes
and calibration SRAMs, yellow the register-file fence, cyan and magenta the
layer sums and moments beside it, red the fit unit, purple the readout.

## Status

The full RTL, the reference model, the self-checking bench and the flow
through detailed placement are in place. The block is not signed off: the
clock tree, routing, GDS and a whole sign-off run have not been made yet.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload`, 1257aa0 |
| Energy-trigger latency | at most 13 cycles | 11 (every run) | bench, 1257aa0 |
| Trigger-word latency | at most 72 cycles | 53 (every run) | bench, 1257aa0 |
| Bench, 12 runs | all pass | pass | `make function`, 1257aa0 |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | `make mutants`, fit rewrite of 1257aa0 |
| Cells at first synthesis | about 31,000 planned | 41,047 (depth 2) | *Fit unit control timing*, 1257aa0 |
| Starting utilization | 53% at 1.6:1 | 52.4% | `flow-check`, 1257aa0 |
| Register-file region | under 15% of the core | 6.1% | *Trial placement* |
| Setup at placement, slow corner | within about 5% (−0.36 ns) | −0.21 ns | *Fit unit control timing* |
| Setup and hold after routing, both corners | met | not run | |
| Static IR drop | 2.5% per rail | not run | |
| Idle power | at most 15% of full load | not run | |
| DRC, LVS, antennas | clean | not run | |

Open items are listed in `signoff/pending` once a whole sign-off run has been
made. The cell count is above the plan's estimate because of the fit unit
(about 18,900 cells); the locked ceiling is 62,000.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's unit tests, checks that the committed cases are what
`tests/gen_cases.py` writes, runs `signoff run signoff/caltrg.toml --only
lock,design,bench,mutants`, takes the flow through global placement with the
placement, floorplan and scan checks, and runs the early sign-off on the
placed database. Other targets: `make function` (RTL and bench only),
`make synth`, `make floorplan`, `make place`, `make flow-check`.

Results go to `build/`, which may be a link to a cache folder. Every stage
reruns when the content of its inputs changes.

## Tools

- `signoff`, the sign-off command installed on the machine (`signoff help`).
  Only its SIGNOFF PASS is a sign-off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), the
  IHP SG13G2 PDK with its SRAM macros, Verilator 5, Icarus Verilog, KLayout.
- Python 3.11 with pytest (installed by `.ci/run`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `caltrg` |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/cases/` | cases written by `tests/gen_cases.py` from the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hooks, checks and reports of the flow |
| `signoff/` | sign-off configuration; the limits file is the specification's |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
