# Kuopio-CALTRG

CALTRG is the calorimeter energy-sum and shower-topology trigger of one tower
of the telescope's tower ASIC. It takes an event of 96 crystals (8 layers of
12, both ends, four ADC ranges) every 48 cycles, calibrates every crystal end
from its own table, sums layers and tower, fits the shower axis in both views
and sends a 32-bit trigger word at a fixed latency, while the calibrated
energies are buffered for the event builder. It is hardened flat on IHP SG13G2
at 137.5 MHz with six 256x32 SRAMs, in an outline of 1,567.20 x 990.36 um.

![Routed layout of the signed-off build](runs/caltrg.png)

The routed layout of the signed-off build. Green are the lanes and
calibration SRAMs, yellow the register-file fence, cyan and magenta the layer
sums and moments, red the fit unit, blue the AXI4-Lite registers, purple the
readout.

## Status

**Signed off.** Release 1.1 is the build of commit ea78f6c, made from a
clean checkout (`make final` with 8 threads). After a fast-forward to commit
6346559, which only emptied `signoff/pending` and changed no input of any
flow stage, it ended in `SIGNOFF PASS` both in `make signoff` (the sign-off
command's whole run and every own script) and in `signoff run
signoff/caltrg.toml --release`. `signoff/pending` is empty. Records: *Closure on the frozen RTL*
(`runs/closure.rst`, section *The ECO in rounds*) and *Release 1.1*
(`runs/release-1.1.rst`). The figures below are from that build; the sign-off
command's `lock` check does not apply to a checkout outside the project's
folder and was run on its own in the project (pass).

Release 1.0 (commit 96285f6) was not signed off: setup −0.074 ns at slow and
one SRAM output at 64.27 fF of 64. Both came from its ECO and are closed
here.

The RTL is frozen at commit 1257aa0, with one later change that a report
called for (each lane's own beat-index register, review row IR-3). The
outline is fixed with it: die 1,567.20 x 990.36 um (1,552,092 um2, within the
locked goal of 1,552,093), core 1,547.04 x 967.68 um.

All rows: release 1.1 (build of commit ea78f6c), record *Release 1.1*,
unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload` |
| Energy-trigger latency | at most 13 cycles | 11 in every run | `bench` |
| Trigger-word latency | at most 72 cycles | 53 in every run | `bench` |
| Bench on RTL and both netlists | every run passes | pass (`bench` 16 of 16, `gatesim` 24 of 24) | `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% of lines and branches (one listed exclusion) | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (3 proved equivalent) | `mutants` |
| Setup, slow corner, func | met | +0.529 ns (`fit` slope product) | `slack` |
| Hold, fast corner, func and shift | met | +0.085 ns | `slack` |
| Setup and hold, shift | met | met (+17.05 ns setup at slow) | `slack` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over; worst SRAM output 49.18 fF of 64 | `electrical`; the SRAM output's net capacitance read by hand in OpenROAD on sign-off's slow parasitics |
| Clock domains' mean arrival | one insertion delay | gap −0.006 ns slow, +0.032 ns fast (own limit 0.2); `clk` 2.33 to 2.87 ns at slow | `clock_skew.py` |
| Static IR drop | 2.5% per rail | 0.066% (0.787 mV), every TopMetal1 pin fed as an ideal supply | `ir` |
| Power, sustained load | reported | 64.3 mW at typical on `test=workload` (21.2 mW of it in the SRAMs) | `power` |
| Idle standard-cell power | at most 15% of sustained | 4.3% at typical and slow (1.829 of 42.9 mW), zero-delay activity of the routed netlist; 2.9% with the SRAMs (estimate) | `layout_power.py` |
| DRC | clean | 0 (the kit's deck; density and the extra rules not run at this size) | `drc` |
| LVS, routing, antennas | clean | pass | `lvs`, `routing`, `antenna` |
| Die area | at most 1,552,093 um2 | 1,552,092 um2 | `goals` |
| Cells at first synthesis | about 31,000 planned, at most 62,000 | 41,272 (size check at most 1.5 times planned: pass) | `size` |
| Starting utilization | 53% at 1.6:1 | 52.5% (64.0% after routing) | `utilization.py` |
| Register-file region | under 15% of the core | 6.13% | `regfile_region.py` |
| TopMetal2 | none in the block | none | `top_metal2.py` |
| Scan | 8 chains, no clock mixing | 8 chains, 3,580 flops (481 or 482 on each of 7 `clk` chains, 209 on `axi_clk`), shifted through | `scan_shift.py` |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built; LEF check pass; models within 2.4 ps of the block | `make views`, *Hand-off views* |

### Closed

- Setup and the SRAM output load, the release's two open items: the ECO runs
  in rounds with the function mode last, on extracted parasitics, and
  buffers SRAM outputs over 80% of their limit by net capacitance.
- Shift-mode hold on `rst_ni`: the flow reads the SPEF before the SDC, as
  sign-off does, so both take the same reference pins for the port budgets.
- The two clock domains meet at one insertion delay at both corners, so the
  table read data into `s_axil_rdata_o`, the first pass's worst path
  (−0.931 ns), has +1.992 ns at slow (`flow/report_closure.tcl` on release
  1.1 with sign-off's parasitics).
- Repair on global-route and on extracted detailed-route parasitics in both
  modes; the cause of `RSZ-0074` on a routed database (*Closure on the frozen
  RTL*).
- Hold at the calibration SRAMs' address pins, the beat index's load, the
  register file's clock fanout and the fit unit's floorplan.
- DRC, LVS, antennas, routing, IR drop, power, equivalence, gate-level
  simulation, clocks, crossings, constraints, the record of figures and every
  own script.

### Open

- The `clk` insertion delay itself was cut only from a mean of 2.67 to
  2.52 ns at slow (release 1.1, `slack` figures). What sets it is the fit unit's second level of clock gates,
  which synthesis infers for its register enables.
- The ECO's rounds settled in this build (the third changed nothing); on
  another layout an antenna repair could leave a fanout miss after the last
  round, which only sign-off would then show.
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
signoff/caltrg.toml` and `make own-checks`. From a clean checkout `make
final` takes about an hour and five minutes on 8 threads (33 minutes of it
the ECO's rounds), and the sign-off run with the own scripts about an hour
more.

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
