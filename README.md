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

**Release 1.5 is signed off. Release 1.6 passed the sign-off command, and
three of its own scripts passed only in a run after its build** (see below).
Release 1.6 is the metal-only revision of release 1.5: bits 1 and 4 of the
trigger word become subsets of bit 0 (*Interface of CALTRG*, Trigger word),
made with three spare AND2 cells and new wires on Metal1 to Metal4, with
every cell where release 1.5 placed it and every layer from Via4 up as
released. Release 1.6 is the build of commit 8c498a5, made in one `make
signoff` from a clean checkout of that commit (8 threads), which rebuilds
release 1.5, signs it off, holds it to its committed fingerprint, makes the
change and signs off the revision, with `signoff run
signoff/caltrg_metal.toml --release` on the same database. Release 1.5 is
the build of commit 9c21fa5, made the same way with `signoff run
signoff/caltrg.toml --release`. Records: *Release 1.6*, *Release 1.5*,
*Metal-only ECO of release 1.6* and *Release 1.6 function on a patched copy*
in `runs/`, and *Verification of CALTRG* in `doc/`. `signoff/pending` is
empty.

In release 1.6's `make signoff` both sign-off runs ended in `SIGNOFF PASS`
(release 1.5 rebuilt: 29 passed; the revision: 30 passed), as did the
revision's `--release` run, and every own script of release 1.5 passed. On
the revision the idle-power, layout-power and clock-power scripts could not
run, because they simulated release 1.5's bench on the revision's netlist,
so that `make signoff` failed. The scripts now take the patched copy's bench
for the revision (`OWN_BENCH_SOURCE`), and run again on that build's
revision they passed. A whole `make signoff` of the fixed commit has not run. Releases 1.4 (commit e5012a4), 1.3, 1.2 and 1.1 were signed off as
well; their records stay in `runs/`.

Release 1.5 puts 81 groups of 16 spare cells into the layout after global
placement, 8 of them in the register-file fence, so that every logic cell
lies within 100 um of a group (*CALTRG design specification*, Floorplan,
Spare cells). It also repairs setup up to +0.45 ns at global route and in
the ECO, where the antenna diodes are seen, which takes setup from +0.127 to
+0.714 ns. The bench gained the checks that an independent reading of its
admission and `HALTED` model asked for, the interface states four reset
outcomes that it had left open (review row VR-3), and `make proofs` proves
the counters' wrap at 2^32. After release 1.5's build the bench also came to
check test-mode resets for `HALTED`, the counters, the trigger outputs, the
readout word at the reset edge and the first AXI transfer after it, and the
interface was corrected there (review row VR-4). The release 1.6 build
signed off release 1.5 again with that bench.

Release 1.6's RTL, model, cases and bench are release 1.5's with
`eco/trigger_subset.patch` applied to a copy, so `rtl/`, the flow and
`signoff/caltrg.toml` stay release 1.5's and `make` rebuilds release 1.5's
database. The revision's bench fails on release 1.5's RTL (9 of 12 runs,
*Release 1.6 function on a patched copy*) and passes on the patched RTL and
both netlists.

The RTL of release 1.5 is frozen at commit 1257aa0, with one later change
that a report called for (each lane's own beat-index register, review row
IR-3). The outline is fixed with it: die 1,567.20 x 990.36 um (1,552,092
um2, within the locked goal of 1,552,093), core 1,547.04 x 967.68 um.

All rows: release 1.6 (build of commit 8c498a5), record *Release 1.6*, unless
a row says otherwise. Release 1.5's own figures are in *Release 1.5*.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload` |
| Energy-trigger latency | at most 13 cycles | 11 in every run | `bench` |
| Trigger-word latency | at most 72 cycles | 53 in every run | `bench` |
| Bench on RTL and both netlists | every run passes | pass (`bench` 16 of 16, `gatesim` 24 of 24) | `bench`, `gatesim` |
| Bench runs, together | under 40 s | about 1 s of simulation for the twelve runs | `bench` |
| New bench check of bits 1 and 4 (release 1.6) | fails on release 1.5's RTL, passes on the patched RTL and both netlists | fails 9 of 12 runs on release 1.5's RTL (`make eco-bench-old`), passes on the patched RTL and both netlists | `bench`, `gatesim`, *Release 1.6 function on a patched copy* |
| Places where the bench checks less than the interface | none | 1 listed: an AXI request already held at the edge that samples a test-mode `axi_rst_ni` high, which the interface states and no run drives (release 1.4: 1, the counters' wrap, now proved); the 14 items of an independent reading of the admission and `HALTED` model are closed | *Verification of CALTRG* |
| Contention-table rows with no run or a partial one | none | none, each row names its run | *Interface of CALTRG* |
| Mutant survivors without an answer, default draw and seeds 1 to 5 | none | none: the same 18 survivors on release 1.5 and on release 1.6's patched RTL, 5 answered by gating patches and 13 by proofs | `mutants`, `make gating-mutants`, `make proofs` |
| Coverage | 90% of lines and branches | 100% of lines and branches (one listed exclusion) | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (default draw, release 1.5 and 1.6) | `mutants` |
| Spare cells | 1 to 3% of the block's cells, in groups with every kind of the plan | 81 groups of 16 (8 in the register-file fence), 1,296 cells, 2.62% of 49,416; release 1.6 used 3 AND2 | `spare_cells.py` |
| Farthest logic cell from a spare group, Manhattan | at most 100 um | 93.7 um placed, 95.7 um final | `spare_cells.py` |
| Setup, slow corner, func | at least +0.40 ns | +0.714 ns (release 1.5: +0.714; release 1.4: +0.127) | `slack`, `goals` |
| Hold, fast corner, func and shift | met | +0.083 ns (release 1.5: +0.083) | `slack` |
| Setup and hold, shift | met | met | `slack` |
| `frozen` against release 1.5 | base layers, pins, outline, ports, clock tree, and Metal5 and above unchanged | pass: 0 cells added, removed, resized or moved, 11 nets rerouted, Via4 to TopMetal1 unchanged | `frozen` |
| Layers that differ from release 1.5's GDS | metal and via layers only, fewer is better | 7: Metal1 to Metal4 and Via1 to Via3 (`make masks` pass, 0 front-end layers differ); Via4 and above unchanged (`frozen`) | `make masks` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | `electrical` |
| Idle standard-cell power, typical, `test=idle` | at most 1.2 mW | 0.991 mW, 0.836 mW at slow (run after the build, see Status) | `clock_power.py`, `layout_power.py` |
| Average standard-cell power at 10 and 50 kHz, typical | below release 1.1's 1.97 and 2.55 mW | 1.09 and 1.49 mW (run after the build, see Status) | `clock_power.py` |
| Clock-network power, typical, `test=workload` | at most 10.0 mW | 7.80 mW (release 1.5: 7.80) | `power` (`clock_power_mw`); parts by `clock_power.py` |
| Idle standard-cell power over sustained | at most 15% | 3.4% at typical and slow, zero-delay activity of the routed netlist; 2.0% with the SRAMs (estimate) | `layout_power.py` |
| `clk` mean insertion delay at slow | no worse than release 1.2's 2.026 ns | 1.783 ns (release 1.4: 1.774) | `slack` (`clock_latency_ns`) |
| `clk` arrival spread at slow | no worse than release 1.2's 0.705 ns; 0.35 ns (release 1.2) | 0.426 ns (own script 0.417; release 1.4: 0.417): met against 0.705, missed against 0.35 | `slack` (`clock_skew_ns`) |
| Gap between the domains' mean arrivals | within ±0.1 ns | +0.017 ns slow, +0.009 ns fast (release 1.4: +0.040, +0.010) | `clock_skew.py` |
| Clock-pin slew at typical | at most 150 ps | 100 ps (release 1.4: 102) | `clocks` |
| Static IR drop | 2.5% per rail | 0.04% (0.48 mV), every TopMetal1 pin fed as an ideal supply | `ir` |
| Power, sustained load | reported | 50.8 mW at typical on `test=workload` | `power` |
| DRC | clean | 0 (the kit's deck; density not checked) | `drc` |
| LVS, routing, antennas | clean | pass | `lvs`, `routing`, `antenna` |
| Die area | at most 1,552,093 um2 | 1,552,092 um2 | `goals` |
| Cells at first synthesis | about 31,000 planned, at most 62,000 | 41,708 (release 1.5: 41,712; size check at most 1.5 times planned: pass) | `size` |
| Starting utilization | 53% at 1.6:1 | 52.7% (62.9% after routing, spares included) | `utilization.py` |
| Register-file region | under 15% of the core | 6.13% | `regfile_region.py` |
| TopMetal2 | none in the block | none | `top_metal2.py` |
| Scan | 8 chains, no clock mixing | 8 chains, 3,580 flops (481 or 482 on each of 7 `clk` chains, 209 on `axi_clk`), shifted through; the 81 spare flip-flops stay out | `scan_shift.py` |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built from the revision (`make views-metal`); LEF check pass; models within 2.6 ps of the routed revision | `make views-metal`, *Hand-off views* |

### Closed

- Spare cells: 81 groups with the plan's mix, placed FIRM after global
  placement on a lattice that follows the floorplan, with the register-file
  fence's own 8 groups in its group. Gates and ties are `dont_touch`, the
  flip-flops free. The flow's placement and scan checks pass over the spare
  flip-flops, and the sign-off command needed no entry for them.
- Setup margin: release 1.4's `crystal_odd[4]` collected five diodes after
  the last timing repair. Setup is now repaired up to +0.45 ns at global
  route and in the ECO, where the diodes are seen, and the worst path is a
  lane-to-register-file path at +0.714 ns (*Release 1.5*).
- The shipped layout's fingerprint, `eco/release-1.5.fingerprint.gz`
  (written by `make fingerprint` from release 1.5's build, every instance and
  every GDS layer's hash), holds any rebuild of release 1.5 to the shipped
  layout on every layer. The release build reproduced the candidate's
  fingerprint to the last hash.
- The metal-only revision: the layout stage (`make metal`) checks the
  fingerprint, connects spares found by query, routes only the changed nets
  with every other wire held, and writes the flow variant `metal`. `make
  masks` lists the masks to remake and fails on any layer under Metal1.
- The bench: an independent reading of its admission, `HALTED` and counter
  model against the interface gave 14 items, all closed (three bench fixes,
  four interface statements, test-mode resets checked for `HALTED`, the
  counters, the trigger outputs, the readout word at the reset edge and the
  first AXI transfer after it). `make proofs` proves the counters' wrap at
  2^32, and the proofs of seed 1's mutant 5 and seed 2's mutant 12 share one
  premise block.
- Everything closed in release 1.4 stays closed.

### Open

- `clk` arrival spread 0.417 ns at slow against the original target of
  0.35 ns (review row CG-5), as in release 1.4.
- Holding the scan-enable net during placement flattens the placer's timing
  weights (review row CG-3).
- The cause of the register-file fence's legalizer failure (DPL-0017 in the
  ECO's locked legalization) is not known.
- One stated case is not driven by any run: an AXI request already held at
  the edge that samples a test-mode `axi_rst_ni` high. The proofs' premises
  are checked in simulation only.
- The idle-power fault test (`make own-checks-faults`) fails with a crash
  in OpenSTA's VCD reader on the faulty netlist's VCD (*Release 1.5*). The
  check itself passes; the test stays in as a listed miss.
- Putting the antenna repair ahead of the timing repair at global route
  stops with EST-0104 in this OpenROAD, so the diodes still come last there
  and their load is repaired in the ECO.
- A spare flip-flop used by a later ECO stays out of scan, so faults in its
  input cone are not observed through scan (*CALTRG design specification*,
  Spare cells).

## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's unit tests, checks that the committed cases are what
`tests/gen_cases.py` writes, runs the gating bench (`make gating`) and the
mutant patches on it (`make gating-mutants`), runs
`signoff run signoff/caltrg.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement with the placement, floorplan and
scan checks, and runs the early sign-off on the placed database. It also
checks release 1.6's function on its patched copy: the model tests and cases
(`make eco-model`) and `signoff run signoff/caltrg_metal.toml --only
design,bench,coverage,mutants` (`make eco-mutants`). On 6 threads
(`NUM_CORES=6 FLOW_CORES=6`) it took 20 minutes, of which release 1.6's
checks took about 4.

Other targets: `make function` (RTL and bench only), `make proofs` (the
equivalence proofs of mutant survivors, outside CI), `make synth`, `make
floorplan`, `make place`, `make flow-check`, `make final` (to GDS through the
ECO), `make views` (the hand-off views in `build/views`, with their checks),
`make pictures` (the layout pictures in `runs/`) and `make signoff`, which
rebuilds everything from a clean checkout and runs `signoff run
signoff/caltrg.toml`, `make own-checks` and `make own-clock-power` (the
standard cells' idle and sustained power by part and the average over the
trigger rate, a report that reads the runs of `make own-layout-power`).
`flow/report_trunk.tcl` lists the free clock trunk's cells and routed
length.

A change after a release is made as a metal-only ECO, so it must leave the
release's cells and every layer under Metal1 as they were. `make fingerprint`
writes the release's layout fingerprint, `eco/release-1.5.fingerprint.gz`,
which is committed with the release. It holds every instance with its master,
place and orientation, the die and core, and a hash of each GDS layer's
merged shapes. `make fingerprint-check` holds the current build to it. `make
masks` compares the GDS of the metal revision (flow variant `metal`) with the
fingerprint and with the rebuilt base, writes the layers that differ to
`build/masks/report.txt`, and fails when one of them lies under Metal1.
On release 1.4 the fingerprint takes about 1.5 minutes to write, the check
about 50 seconds and the mask report about 2.5 minutes, on 2 processes.

Release 1.6's function has `make eco-source` (the patch in `eco/`
applied to a copy in `build/eco/source`), `make eco-synth`, `make
eco-function` and `make eco-bench-old` (the revision's bench on release
1.5's RTL, which must fail), described in *CALTRG design specification*,
Metal-only revision. From a clean checkout `make final` takes about 50 minutes on 8
threads (about 20 of them the ECO's two rounds), and the sign-off run with
the own scripts about 37 minutes more.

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
