# Kuopio-CALTRG

CALTRG is the calorimeter energy-sum and shower-topology trigger of one tower
of the telescope's tower ASIC. It takes an event of 96 crystals (8 layers of
12, both ends, four ADC ranges) every 48 cycles, calibrates every crystal end
from its own table, sums layers and tower, fits the shower axis in both views
and sends a 32-bit trigger word at a fixed latency, while the calibrated
energies are buffered for the event builder. It is hardened flat on IHP SG13G2
at 137.5 MHz with six 256x32 SRAMs.

![Routed design](runs/first-pass-routed.png)

The picture is the routed layout of the first full pass (run *First full
pass to GDS*, commit f0a7277). Green are the lanes and calibration SRAMs,
yellow the register-file fence, cyan and magenta the layer sums and moments
beside it, red the fit unit, blue the AXI4-Lite registers, purple the readout.

## Status

The RTL is frozen at commit 1257aa0: after it, an RTL change needs a reason
from a report, a review or a failing test. The outline is fixed with it: die
1,567.20 x 990.36 um, core 1,547.04 x 967.68 um (1,497,040 um2, 1.6:1),
52.4% utilization at the first synthesis.

The block is **not signed off**. The first full pass reached a routed GDS and
a whole run of the sign-off command in both modes; its open items, each with
its figure and cause, stand in `signoff/pending`. The main ones are setup at
the slow corner (−0.93 ns, the table read-data path into the AXI read
register, which meets a clock tree that reaches `clk` registers about 1.1 ns
after `axi_clk` ones and an unbuffered 170 fF wire), a few hold misses at the
calibration SRAMs' address pins and on `rst_ni` in shift mode, and slew,
capacitance and fanout on a handful of pins.

Figures are from the first full pass at commit f0a7277 unless a row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload` |
| Energy-trigger latency | at most 13 cycles | 11 in every run | bench |
| Trigger-word latency | at most 72 cycles | 53 in every run | bench |
| Bench on RTL and netlists | every run passes | pass (bench, gatesim) | sign-off |
| Coverage | 90% of lines and branches | 99.8% | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off |
| Setup, slow corner, func | met | −0.931 ns, 59 endpoints | sign-off `slack` |
| Hold, fast corner, func | met | −0.055 ns, 5 endpoints | sign-off `slack` |
| Hold, shift mode | met | −0.069 ns, 6 endpoints (`rst_ni`) | sign-off `slack` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | 15, 3 and 1 pins over | sign-off `electrical` |
| Static IR drop | 2.5% per rail | 0.05% (0.64 mV), pins fed as ideal supplies | sign-off `ir` |
| Idle standard-cell power | at most 15% of full load | 4.2% (estimate, typical corner) | `make own-checks` |
| LVS, routing, antennas | clean | pass | sign-off |
| DRC | clean | see `signoff/pending` | sign-off `drc` |
| Cells at first synthesis | about 31,000 planned | 41,047 at depth 2 (42,784 at 4) | *Trial synthesis* |
| Starting utilization | 53% at 1.6:1 | 52.4% | `flow-check` |
| Register-file region | under 15% of the core | 6.12% | `make own-checks` |
| TopMetal2 | none in the block | none | `make own-checks` |
| Scan | 8 chains, no clock mixing | 7 x 479 on `clk`, 209 on `axi_clk`, shift verified | `make own-checks` |

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's unit tests, checks that the committed cases are what
`tests/gen_cases.py` writes, runs `signoff run signoff/caltrg.toml --only
lock,design,bench,mutants`, takes the flow through global placement with the
placement, floorplan and scan checks, and runs the early sign-off on the
placed database, in about 6 minutes. Other targets: `make function` (RTL
and bench only), `make synth`, `make floorplan`, `make place`, `make
flow-check`, `make final` (to GDS through the ECO), `make views` (GDS, LEF,
Liberty at the slow and fast corners, netlist, SPEF, SDC in `build/views`)
and `make signoff`, which rebuilds everything from a clean checkout and runs
`signoff run signoff/caltrg.toml` and `make own-checks`. It takes about two
hours on 8 threads.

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
