# Kuopio-CALTRG

CALTRG is the calorimeter energy-sum and shower-topology trigger of one tower
of the telescope's tower ASIC. It takes an event of 96 crystals (8 layers of
12, both ends, four ADC ranges) every 48 cycles, calibrates every crystal end
from its own table, sums layers and tower, fits the shower axis in both views
and sends a 32-bit trigger word at a fixed latency, while the calibrated
energies are buffered for the event builder. It is hardened flat on IHP SG13G2
at 137.5 MHz with six 256x32 SRAMs, in an outline of 1,567.20 x 990.36 um.

![Routed layout of release 1.0](runs/caltrg.png)

The routed layout of release 1.0. Green are the lanes and calibration SRAMs,
yellow the register-file fence, cyan and magenta the layer sums and moments,
red the fit unit, blue the AXI4-Lite registers, purple the readout.

## Status

Release 1.0 is the build of commit 96285f6, made from a clean checkout
(record *Release 1.0*, `runs/release.rst`). It is **not signed off**: the
sign-off command's whole run and its `--release` run both end in
`SIGNOFF FAIL` on two items, which `signoff/pending` now lists with their
causes, and on the `record` check, whose recorded setup figure came from the
closure's working build (+0.584 ns). Every other check of the command passes
or does not apply, and every own script passes. The figures below are from that build unless a row names another
run.

The RTL is frozen at commit 1257aa0, with one later change that a report
called for (each lane's own beat-index register, review row IR-3). The
outline is fixed with it: die 1,567.20 x 990.36 um (1,552,092 um2, within the
locked goal of 1,552,093), core 1,547.04 x 967.68 um.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload`, release build (96285f6), *Release 1.0* |
| Energy-trigger latency | at most 13 cycles | 11 in every run | bench, release build (96285f6), *Release 1.0* |
| Trigger-word latency | at most 72 cycles | 53 in every run | bench, release build (96285f6), *Release 1.0* |
| Bench on RTL and both netlists | every run passes | pass (`bench`, `gatesim` 24 of 24) | release build (96285f6), *Release 1.0* |
| Coverage | 90% of lines and branches | 100% of lines and branches (one listed exclusion) | `coverage`, release build (96285f6), *Release 1.0* |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 proved equivalent) | `mutants`, release build (96285f6), *Release 1.0* |
| Setup, slow corner, func | met | **−0.074 ns** on one endpoint (open) | `slack`, release build (96285f6), *Release 1.0* |
| Hold, fast corner, func and shift | met | +0.095 ns | `slack`, release build (96285f6), *Release 1.0* |
| Setup and hold, shift | met | met | `slack`, release build (96285f6), *Release 1.0* |
| Slew, fanout | Liberty limits, fanout 8 | no pin over | `electrical`, release build (96285f6), *Release 1.0* |
| Capacitance | Liberty limits | **1 pin over**: SRAM `A_DOUT[14]` 64.27 fF of 64 (open) | `electrical`, release build (96285f6), *Release 1.0* |
| Clock domains' mean arrival | one insertion delay | +0.025 ns slow, +0.048 ns fast (own limit 0.2) | `clock_skew.py`, release build (96285f6), *Release 1.0* |
| Static IR drop | 2.5% per rail | 0.058% (0.696 mV), every TopMetal1 pin fed as an ideal supply | `ir`, release build (96285f6), *Release 1.0* |
| Power, sustained load | reported | 64.3 mW at typical on `test=workload` (21.2 mW of it in the SRAMs) | `power`, release build (96285f6), *Release 1.0* |
| Idle standard-cell power | at most 15% of sustained | 4.2% at typical and slow (1.819 of 42.9 mW), zero-delay activity of the routed netlist; 2.8% with the SRAMs (estimate) | `layout_power.py`, release build (96285f6), *Release 1.0* |
| DRC | clean | 0 (the kit's deck, 590 rules; density and the extra rules not run at this size) | `drc`, release build (96285f6), *Release 1.0* |
| LVS, routing, antennas | clean | pass | `lvs`, `routing`, `antenna`, release build (96285f6), *Release 1.0* |
| Die area | at most 1,552,093 um2 | 1,552,092 um2 | `goals`, release build (96285f6), *Release 1.0* |
| Cells at first synthesis | about 31,000 planned, at most 62,000 | 41,272 (size check at most 1.5 times planned: pass) | `size`, release build (96285f6), *Release 1.0* |
| Starting utilization | 53% at 1.6:1 | 52.5% | `utilization.py`, release build (96285f6), *Release 1.0* |
| Register-file region | under 15% of the core | 6.13% | `regfile_region.py`, release build (96285f6), *Release 1.0* |
| TopMetal2 | none in the block | none | `top_metal2.py`, release build (96285f6), *Release 1.0* |
| Scan | 8 chains, no clock mixing | 8 chains, 3,580 flops (481 or 482 on each of 7 `clk` chains, 209 on `axi_clk`), shifted through | `scan_shift.py`, release build (96285f6), *Release 1.0* |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built; LEF check pass; models within 3.2 ps of the block | `make views`, release build (96285f6), *Release 1.0*, *Hand-off views* |

### Closed

- The two clock domains meet at one insertion delay at both corners, so the
  table read data into `s_axil_rdata_o`, the first pass's worst path
  (−0.931 ns), now has +2.023 ns at slow.
- Repair runs on global-route and on extracted detailed-route parasitics in
  both modes; the cause of `RSZ-0074` on a routed database is found and
  worked around (*Closure on the frozen RTL*).
- Hold at the calibration SRAMs' address pins (+0.098 ns at fast, lane 0),
  the beat index's load, the register file's clock fanout and the fit unit's
  floorplan (in one piece east of the readers).
- DRC, LVS, antennas, routing, IR drop, power, equivalence, gate-level
  simulation, clocks, crossings, constraints and every own script.
- The hand-off views, with their checks, and the idle power on the layout.

### Open

- Setup −0.074 ns at slow on `fe_valid_i` into the input clock gate, and
  64.27 fF on one lane SRAM output: both come from the release build's ECO
  (its shift-mode hold pass with 0.1 ns of margin, and its 10% capacitance
  margin on the flow's own extraction). The flow now repairs shift hold
  without margin and capacitance 20% inside the limit (commits 8e8fd2c and
  639d668). A trial ECO with both on a copy of the release build moved the
  setup miss to another endpoint (−0.124 ns, `lanes[1]` into the register
  file) and left the output at 64.26 fF, so neither fix closed its item.
- The `clk` insertion delay itself was cut only from a mean of 2.67 to
  2.51 ns at slow. What sets it is the fit unit's second level of clock
  gates, which synthesis infers for its register enables.
- The bench's known weaknesses are listed in the verification notes.

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's unit tests, checks that the committed cases are what
`tests/gen_cases.py` writes, runs the gating bench (`make gating`), runs
`signoff run signoff/caltrg.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement with the placement, floorplan and
scan checks, and runs the early sign-off on the placed database, in about
ten minutes.

Other targets: `make function` (RTL and bench only), `make synth`, `make
floorplan`, `make place`, `make flow-check`, `make final` (to GDS through the
ECO), `make views` (the hand-off views in `build/views`, with their checks),
`make pictures` (the layout pictures in `runs/`) and `make signoff`, which
rebuilds everything from a clean checkout and runs `signoff run
signoff/caltrg.toml` and `make own-checks`. It takes about an hour and three quarters on 8
threads.

Results go to `build/`, which may be a link to a cache folder. Every stage
reruns when the content of its inputs changes.

## Tools

- `signoff`, the sign-off command installed on the machine (`signoff help`).
  The project needs it, and only its `SIGNOFF PASS` is a sign-off.
- OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), the
  IHP SG13G2 PDK with its SRAM macros, Verilator 5, Icarus Verilog, KLayout.
- Python 3.11 with pytest (installed by `.ci/run`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `caltrg` |
| `tb/` | the self-checking top-level bench and the gating bench |
| `model/` | the bit-exact Python reference model and its tests |
| `tests/cases/` | cases written by `tests/gen_cases.py` from the model |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hooks, checks and reports of the flow |
| `scripts/` | the project's own sign-off scripts and their fault tests |
| `signoff/` | sign-off configuration; the limits file is the specification's |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
