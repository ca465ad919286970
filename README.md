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

**Releases 1.7 and 1.8 are signed off.** Release 1.7 is the build of
commit 83d5389, and release 1.8, which changes only the documents, is the build
of commit c206654. Each was made in one `make signoff` from a clean checkout of
its commit (8 threads), with `signoff run signoff/caltrg.toml --release` on
the same database and `make views`, and the two layouts are the same to the
last figure. Records: *Release 1.7* in `runs/` and *Verification of CALTRG*
in `doc/`. `signoff/pending` is empty.

Release 1.7 is laid out again from synthesis. Its RTL carries release 1.6's
function, in which bits 1 and 4 of the trigger word are subsets of bit 0
(*Interface of CALTRG*, Trigger word), and repairs two losses of table
accesses around resets that releases 1.5 and 1.6 share. A compute reset
that ended just as a table write deferred behind a read was finishing left
the lane's one-shot armed, so the lane's next table access got no memory
cycle. A test-mode AXI reset first sampled one edge after a table write and
read were taken together dropped the write. Both trials now in the bench
(`test=reset_compute`, `test=reset_table`) fail on release 1.6's RTL and pass
on release 1.7's. The new layout also needed three changes of the flow:
spare groups stand on rows that run under their whole footprint, the spare
lattice reaches the core's top and right edges, and the ECO sets the
`axi_clk` root chain on extracted parasitics (*Release 1.7*).

The interface and the integration notes also state six outcomes that they
had left to the reader: `fe_ready_o` at the edge that accepts beat 47, the
containment bit of an invalid view, the readies at a table access's
response edge, when the event builder discards a cut event, a register
write at the first edge of a test-mode AXI reset, and a reset asserted
again soon after its release. The block already behaved so, and no function
changed.

Release 1.6 was the metal-only revision of release 1.5, made with three
spare AND2 cells. Its sign-off command runs passed, and three of its own
power scripts passed only in a run after its build (*Release 1.6*). The
scripts of that ECO stay in `eco/` and `signoff/caltrg_metal.toml`, outside
the Makefile, the build and CI. They run from a checkout of commit c83ddc0,
whose `rtl/` holds release 1.5's sources. Releases 1.5 (commit 9c21fa5), 1.4
(commit e5012a4), 1.3, 1.2 and 1.1 were signed off as well, and their
records stay in `runs/`.

The RTL was frozen at commit 1257aa0. Later changes, each with a report as
its reason, are each lane's own beat-index register (review row IR-3), the
trigger-word subsets of release 1.6 and the two table-access repairs of
release 1.7. The outline is fixed with the RTL freeze: die 1,567.20 x 990.36
um (1,552,092 um2, within the locked goal of 1,552,093), core 1,547.04 x
967.68 um.

All rows: release 1.7 (build of commit 83d5389) and release 1.8 (build of commit
c206654), record *Release 1.7*, unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload` |
| Energy-trigger latency | at most 13 cycles | 11 in every run | `bench` |
| Trigger-word latency | at most 72 cycles | 53 in every run | `bench` |
| Bench on RTL and both netlists | every run passes | pass (`bench` 16 of 16, `gatesim` 24 of 24) | `bench`, `gatesim` |
| Bench runs, together | under 40 s | about 1 s of simulation for the twelve runs | `bench` |
| Table accesses around resets | every access answered OKAY has its memory cycle | the new trials pass; on release 1.6's RTL `test=reset_compute` fails with 20 misses and `test=reset_table` with 4 | `bench`, *Release 1.7* |
| Places where the bench checks less than the interface | none | 1 listed: an AXI request already held at the edge that samples a test-mode `axi_rst_ni` high, which the interface states and no run drives | *Verification of CALTRG* |
| Contention-table rows with no run or a partial one | none | none, each row names its run | *Interface of CALTRG* |
| Mutant survivors without an answer, default draw and seeds 1 to 5 | none | none: 16 survivors, 3 answered by gating patches and 13 by proofs (`make proofs`: 12 proofs pass) | `mutants`, `make gating-mutants`, `make proofs` |
| Coverage | 90% of lines and branches | 100% of lines and branches (one listed exclusion) | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (default draw) | `mutants` |
| Spare cells | 1 to 3% of the block's cells, in groups with every kind of the plan | 88 groups of 16 (8 in the register-file fence), 1,408 cells, 2.84% of 49,594 (2.95% of the 47,701 placed cells) | `spare_cells.py` |
| Farthest logic cell from a spare group, Manhattan | at most 100 um | 94.1 um placed and final | `spare_cells.py` |
| Setup, slow corner, func | at least +0.40 ns | +0.543 ns (release 1.5 and 1.6: +0.714) | `slack`, `goals` |
| Hold, fast corner, func and shift | met | +0.094 ns (release 1.5 and 1.6: +0.083) | `slack` |
| Setup and hold, shift | met | met | `slack` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | `electrical` |
| Idle standard-cell power, typical, `test=idle` | at most 1.2 mW | 1.009 mW (1.012 mW by parts, 0.858 mW at slow) | `idle_power.py`, `clock_power.py` |
| Average standard-cell power at 10 and 50 kHz, typical | below release 1.1's 1.97 and 2.55 mW | 1.11 and 1.51 mW (release 1.5: 1.09 and 1.49) | `clock_power.py` |
| Clock-network power, typical, `test=workload` | at most 10.0 mW | 7.75 mW (release 1.5: 7.80) | `power` (`clock_power_mw`); parts by `clock_power.py` |
| Idle standard-cell power over sustained | at most 15% | 3.4% at typical, 3.5% at slow, zero-delay activity of the routed netlist; 2.0% with the SRAMs (estimate) | `layout_power.py` |
| `clk` mean insertion delay at slow | no worse than release 1.2's 2.026 ns | 1.849 ns (release 1.5: 1.783) | `slack` (`clock_latency_ns`) |
| `clk` arrival spread at slow | no worse than release 1.2's 0.705 ns; 0.35 ns (release 1.2) | 0.539 ns (own script 0.526; release 1.5: 0.426 and 0.417): met against 0.705, missed against 0.35 | `slack` (`clock_skew_ns`) |
| Gap between the domains' mean arrivals | within ±0.1 ns | −0.020 ns slow, +0.012 ns fast (sign-off's means: +0.004 at both) | `clock_skew.py`, `clocks` |
| Clock-pin slew at typical | at most 150 ps | 110 ps (release 1.5: 100) | `clocks` |
| Static IR drop | 2.5% per rail | 0.034% (0.41 mV), every TopMetal1 pin fed as an ideal supply | `ir` |
| Power, sustained load | reported | 50.9 mW at typical on `test=workload` | `power` |
| DRC | clean | 0 (the kit's deck; density not checked) | `drc` |
| LVS, routing, antennas | clean | pass | `lvs`, `routing`, `antenna` |
| Die area | at most 1,552,093 um2 | 1,552,092 um2 | `goals` |
| Cells at first synthesis | about 31,000 planned, at most 62,000 | 41,763 (release 1.5: 41,712; size check at most 1.5 times planned: pass) | `size` |
| Starting utilization | 53% at 1.6:1 | 52.8% (63.2% after routing, spares included) | `utilization.py` |
| Register-file region | under 15% of the core | 6.13% | `regfile_region.py` |
| TopMetal2 | none in the block | none | `top_metal2.py` |
| Scan | 8 chains, no clock mixing | 8 chains, 3,581 flops (481 or 482 on each of 7 `clk` chains, 210 on `axi_clk`), shifted through; the 88 spare flip-flops stay out | `scan_shift.py` |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built from the release database (`make views`); LEF check pass; models within 2.9 ps of the routed block | `make views`, *Hand-off views* |

### Closed

- Table accesses around resets: each lane's busy flag, which holds the
  memory's gate open for the edge after a request, is no longer cleared by
  the compute reset, so the one-shot is always disarmed before the lane's
  next access. The AXI slave clears its table sequence from the third edge
  in reset, so a write deferred behind a read reaches its memory in test mode
  as well. The interface's statements on table accesses during resets and
  review row RV-4 now hold, and they name the new trials.
- Spare cells: 81 groups with the plan's mix, placed FIRM after global
  placement on a lattice that follows the floorplan, with the register-file
  fence's own 8 groups in its group. The lattice reaches the core's top and
  right edges, where the tree places buffers that no placed cell needed a
  group for, and each group stands on two rows that run under its whole
  footprint. Gates and ties are `dont_touch`, the flip-flops free.
- Domain gap: the ECO measures the gap between the domains' mean arrivals
  on extracted parasitics and resizes the first cell of the `axi_clk` root
  chain where it is more than 0.05 ns off, since the tree stage's allowance
  for routing varied from 0.08 to 0.21 ns between builds.
- Setup margin: setup is repaired up to +0.45 ns at global route and in the
  ECO, where the antenna diodes are seen (+0.543 ns at sign-off).
- Release 1.6's metal-only revision, with its fingerprint, layout stage and
  mask report, is kept in `eco/` and runs from commit c83ddc0.
- The bench: an independent reading of its admission, `HALTED` and counter
  model against the interface gave 14 items, all closed. `make proofs` proves
  the counters' wrap at 2^32.
- Everything closed in release 1.5 stays closed.

### Open

- `clk` arrival spread 0.526 ns at slow against the original target
  of 0.35 ns (review row CG-5).
- Holding the scan-enable net during placement flattens the placer's timing
  weights (review row CG-3).
- The cause of the register-file fence's legalizer failure (DPL-0017 in the
  ECO's locked legalization) is not known.
- One stated case is not driven by any run: an AXI request already held at
  the edge that samples a test-mode `axi_rst_ni` high. The proofs' premises
  are checked in simulation only.
- The idle-power fault test (`make own-checks-faults`) fails with a crash
  in OpenSTA's VCD reader on the faulty netlist's VCD (*Release 1.5*). The
  check itself passes, and the test stays in as a listed miss.
- Putting the antenna repair ahead of the timing repair at global route
  stops with EST-0104 in this OpenROAD, so the diodes still come last there
  and their load is repaired in the ECO.
- A spare flip-flop used by a later ECO stays out of scan, so faults in its
  input cone are not observed through scan (*CALTRG design specification*,
  Spare cells).
- No fingerprint of release 1.7 is committed. A metal-only change of it
  would first need one, written by `make fingerprint` from its build.


## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's unit tests, checks that the committed cases are what
`tests/gen_cases.py` writes, runs the gating bench (`make gating`) and the
mutant patches on it (`make gating-mutants`), runs
`signoff run signoff/caltrg.toml --only lock,design,bench,coverage,mutants`,
takes the flow through global placement with the placement, floorplan and
scan checks, and runs the early sign-off on the placed database. The last CI run that was timed, at release 1.6, took 20 minutes on 6 threads (`NUM_CORES=6 FLOW_CORES=6`), about 4 of them for checks that have since left CI.

Other targets: `make function` (RTL and bench only), `make proofs` (the
equivalence proofs of mutant survivors and the counters' wrap, outside CI),
`make synth`, `make floorplan`, `make place`, `make flow-check`, `make final`
(to GDS through the ECO), `make views` (the hand-off views in `build/views`,
with their checks), `make pictures` (the layout pictures in `runs/`) and
`make signoff`, which rebuilds everything from a clean checkout and runs
`signoff run signoff/caltrg.toml`, `make own-checks` and `make
own-clock-power` (the standard cells' idle and sustained power by part and
the average over the trigger rate, a report that reads the runs of `make
own-layout-power`). `flow/report_trunk.tcl` lists the free clock trunk's
cells and routed length. In release 1.7's third candidate `make final` took 74 minutes on 8 threads
from synthesis, and the sign-off run with the own scripts 57 minutes more,
on a machine that ran other jobs.

`make fingerprint` writes a release's layout fingerprint (every instance
with its master, place and orientation, the die and core, and a hash of each
GDS layer's merged shapes) to the file that `OWN_FINGERPRINT` names, and
`make fingerprint-check` holds the current build to it. They serve a
metal-only change of a release, as in release 1.6, whose stage, patch and
configuration are in `eco/` and `signoff/caltrg_metal.toml` and run from
commit c83ddc0 (*CALTRG design specification*, Metal-only changes).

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
| `eco/` | release 1.6's metal-only ECO of release 1.5, run from commit c83ddc0 |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
