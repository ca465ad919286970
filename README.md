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

**Release 1.9 is signed off.** It is the build of commit 4ba2a78, made in
one `make signoff` from a clean checkout of that commit (8 threads, exit 0),
with `signoff run signoff/caltrg.toml --release` on the same database, both
`SIGNOFF PASS` (30 passed), and every own script passing. The hand-off views
and the pictures come from the candidate database, whose netlists are the
release's to the byte. Record: *Release 1.9* in `runs/`. `signoff/pending` holds one row,
whose reason starts with 'tool:': sign-off's antenna check knows an SRAM only
by its LEF, so the own check `gds_antennas.py` stands in for the SRAMs' own
metal and gates.

Release 1.9 has release 1.7's RTL and a new layout. Every SRAM input now has
an antenna diode in front of its pin, and every gate that an SRAM output
drives has one beside it, because the metal and gates inside an SRAM count
in the GDS while the flow's `check_antennas` reads only the SRAM's LEF. The
new own check runs the kit's antenna deck with that counted, and with a
diffusion protecting a net only at the layers that join it, on the whole GDS
(*CALTRG design specification*, Floorplan). The bench's `corners` case now
ties the peak between two crystals of one group of four, for every pairing,
so a layer-sum comparator that takes the later of two equal crystals fails
`test=corners`. That fault is planted by sign-off's `faults` check, which CI
runs.

Release 1.8 (build of commit c206654) changed only the documents of release
1.7 (build of commit 83d5389). Release 1.7 was laid out again from synthesis,
carried release 1.6's function, in which bits 1 and 4 of the trigger word are
subsets of bit 0 (*Interface of CALTRG*, Trigger word), and repaired two
losses of table accesses around resets (*Release 1.7*).

Release 1.6 was the metal-only revision of release 1.5, made with three
spare AND2 cells (*Release 1.6*). The scripts of that ECO stay in `eco/` and
`signoff/caltrg_metal.toml`, outside the Makefile, the build and CI. They run
from a checkout of commit c83ddc0, whose `rtl/` holds release 1.5's sources.
Releases 1.5 (commit 9c21fa5), 1.4 (commit e5012a4), 1.3, 1.2 and 1.1 were
signed off as well, and their records stay in `runs/`.

The RTL was frozen at commit 1257aa0. Later changes, each with a report as
its reason, are each lane's own beat-index register (review row IR-3), the
trigger-word subsets of release 1.6 and the two table-access repairs of
release 1.7. The outline is fixed with the RTL freeze: die 1,567.20 x 990.36
um (1,552,092 um2, within the locked goal of 1,552,093), core 1,547.04 x
967.68 um.

All rows: release 1.9 (build of commit 4ba2a78), record *Release 1.9*,
unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload` |
| Energy-trigger latency | at most 13 cycles | 11 in every run | `bench` |
| Trigger-word latency | at most 72 cycles | 53 in every run | `bench` |
| Bench on RTL and both netlists | every run passes | pass (`bench` 16 of 16, `gatesim` 24 of 24) | `bench`, `gatesim` |
| Bench runs, together | under 40 s | about 1 s of simulation for the twelve runs | `bench` |
| Peak ties inside a group of four | the first crystal is the peak | every pairing of one group tied in `test=corners`; the planted fault that takes crystal 3 over an equal crystal 2 fails it (events 26 and 27) | `bench`, `faults` |
| Table accesses around resets | every access answered OKAY has its memory cycle | the new trials pass; on release 1.6's RTL `test=reset_compute` fails with 20 misses and `test=reset_table` with 4 | `bench`, *Release 1.7* |
| Places where the bench checks less than the interface | none | 1 listed: an AXI request already held at the edge that samples a test-mode `axi_rst_ni` high, which the interface states and no run drives | *Verification of CALTRG* |
| Contention-table rows with no run or a partial one | none | none, each row names its run | *Interface of CALTRG* |
| Mutant survivors without an answer, default draw and seeds 1 to 5 | none | none: 16 survivors, 3 answered by gating patches and 13 by proofs (`make proofs`: 12 proofs pass) | `mutants`, `make gating-mutants`, `make proofs` |
| Coverage | 90% of lines and branches | 100% of lines and branches (one listed exclusion) | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (default draw) | `mutants` |
| Spare cells | 1 to 3% of the block's cells, in groups with every kind of the plan | 88 groups of 16 (8 in the register-file fence), 1,408 cells, 2.78% of 50,682 (2.95% of the 47,701 placed cells) | `spare_cells.py` |
| Farthest logic cell from a spare group, Manhattan | at most 100 um | 94.1 um placed and final | `spare_cells.py` |
| Setup, slow corner, func | at least +0.40 ns | +0.638 ns (release 1.7: +0.543) | `slack`, `goals` |
| Hold, fast corner, func and shift | met | +0.099 ns (release 1.7: +0.094) | `slack` |
| Setup and hold, shift | met | met | `slack` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | `electrical` |
| Idle standard-cell power, typical, `test=idle` | at most 1.2 mW | 1.019 mW (1.016 mW by parts, 0.861 mW at slow) | `idle_power.py`, `clock_power.py` |
| Average standard-cell power at 10 and 50 kHz, typical | below release 1.1's 1.97 and 2.55 mW | 1.12 and 1.51 mW (release 1.7: 1.11 and 1.51) | `clock_power.py` |
| Clock-network power, typical, `test=workload` | at most 10.0 mW | 7.76 mW (release 1.7: 7.75) | `power` (`clock_power_mw`); parts by `clock_power.py` |
| Idle standard-cell power over sustained | at most 15% | 3.4% at typical, 3.5% at slow, zero-delay activity of the routed netlist; 2.0% with the SRAMs (estimate) | `layout_power.py` |
| `clk` mean insertion delay at slow | no worse than release 1.2's 2.026 ns | 1.853 ns (release 1.7: 1.849) | `slack` (`clock_latency_ns`) |
| `clk` arrival spread at slow | no worse than release 1.2's 0.705 ns; 0.35 ns (release 1.2) | 0.494 ns (own script 0.484; release 1.7: 0.539 and 0.526): met against 0.705, missed against 0.35 | `slack` (`clock_skew_ns`) |
| Gap between the domains' mean arrivals | within ±0.1 ns | −0.022 ns slow, +0.011 ns fast (sign-off's means: +0.001 slow, +0.004 fast) | `clock_skew.py`, `clocks` |
| Clock-pin slew at typical | at most 150 ps | 104 ps (release 1.7: 110) | `clocks` |
| Static IR drop | 2.5% per rail | 0.035% (0.43 mV), every TopMetal1 pin fed as an ideal supply | `ir` |
| Power, sustained load | reported | 50.9 mW at typical on `test=workload` (50.94, release 1.7: 50.91) | `power` |
| DRC | clean | 0 (the kit's deck; density not checked) | `drc` |
| LVS, routing, antennas | clean | pass | `lvs`, `routing`, `antenna` |
| Antennas in the GDS, SRAM metal and gates included | no ratio at or over the limit of 200 | none (0 items); with the 1,099 SRAM diodes taken out of the candidate's GDS the check fails on 20 gates inside the four lane SRAMs, up to 449.7 (Metal3) | `gds_antennas.py` |
| Die area | at most 1,552,093 um2 | 1,552,092 um2 | `goals` |
| Cells at first synthesis | about 31,000 planned, at most 62,000 | 41,763 (release 1.5: 41,712; size check at most 1.5 times planned: pass) | `size` |
| Starting utilization | 53% at 1.6:1 | 52.8% (63.6% after routing, spares and SRAM diodes included) | `utilization.py` |
| Register-file region | under 15% of the core | 6.13% | `regfile_region.py` |
| TopMetal2 | none in the block | none | `top_metal2.py` |
| Scan | 8 chains, no clock mixing | 8 chains, 3,581 flops (481 or 482 on each of 7 `clk` chains, 210 on `axi_clk`), shifted through; the 88 spare flip-flops stay out | `scan_shift.py` |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built from the candidate database, whose netlists are the release's to the byte (`make views`); LEF check pass; models within 3.0 ps of the routed block | `make views`, *Hand-off views* |

### Closed

- Antennas at the SRAMs: every SRAM input and every gate that an SRAM
  output drives has a diode on its net, placed before global routing and
  added again after each repair that cuts a pin off from its diode. The
  whole GDS passes the kit's antenna deck made strict, with the SRAMs' own
  metal and gates counted (`make own-gds-antennas`).
- Peak ties inside a group of four: `test=corners` ties every pairing of
  one group at the event's highest energy, and sign-off's `faults` check
  plants the comparator fault that the bench missed before
  (`tests/faults/`).
- Table accesses around resets: each lane's busy flag, which holds the
  memory's gate open for the edge after a request, is no longer cleared by
  the compute reset, so the one-shot is always disarmed before the lane's
  next access. The AXI slave clears its table sequence from the third edge
  in reset, so a write deferred behind a read reaches its memory in test mode
  as well. The interface's statements on table accesses during resets and
  review row RV-4 now hold, and they name the new trials.
- Spare cells: 88 groups with the plan's mix, placed FIRM after global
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
  ECO, where the antenna diodes are seen (+0.638 ns at sign-off).
- Release 1.6's metal-only revision, with its fingerprint, layout stage and
  mask report, is kept in `eco/` and runs from commit c83ddc0.
- The bench: an independent reading of its admission, `HALTED` and counter
  model against the interface gave 14 items, all closed. `make proofs` proves
  the counters' wrap at 2^32.
- Everything closed in release 1.5 stays closed.

### Open

- Sign-off's own antenna check does not see inside the SRAMs, so the item
  stays open in `signoff/pending` as a 'tool:' row, with `gds_antennas.py`
  standing in.
- The diodes stand in the first free sites that legalization finds along
  the crowded SRAM edges: 318 of the 1,180 protected pins and gates have
  their nearest diode more than 25 um away, and the farthest 84.7 um (an
  SRAM byte-mask net that joins seven SRAM pins).
- `gds_antennas.py` was run on this layout and on a copy without its SRAM
  diodes, not on the GDS of release 1.8, which was not rebuilt.
- `clk` arrival spread 0.484 ns at slow (own script; 0.494 ns by sign-off) against the original target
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
- No fingerprint of release 1.9 is committed. A metal-only change of it
  would first need one, written by `make fingerprint` from its build.


## Using it

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's unit tests, checks that the committed cases are what
`tests/gen_cases.py` writes, runs the gating bench (`make gating`) and the
mutant patches on it (`make gating-mutants`), runs
`signoff run signoff/caltrg.toml --only lock,design,bench,coverage,mutants,faults`,
takes the flow through global placement with the placement, floorplan and
scan checks, and runs the early sign-off on the placed database. The last timed run of `.ci/run`, from a clean clone of commit 5896770 with an empty `HOME` and `NUM_CORES=6`, took 45 minutes on a machine that also ran an ECO and a sign-off run (at release 1.6, unloaded, CI took 20 minutes).

Other targets: `make function` (RTL and bench only), `make proofs` (the
equivalence proofs of mutant survivors and the counters' wrap, outside CI),
`make synth`, `make floorplan`, `make place`, `make flow-check`, `make final`
(to GDS through the ECO), `make views` (the hand-off views in `build/views`,
with their checks), `make pictures` (the layout pictures in `runs/`) and
`make signoff`, which rebuilds everything from a clean checkout and runs
`signoff run signoff/caltrg.toml`, `make own-checks` and `make
own-clock-power` (the standard cells' idle and sustained power by part and
the average over the trigger rate, a report that reads the runs of `make
own-layout-power`). The GDS antenna check of the own checks runs beside the
sign-off command. `flow/report_trunk.tcl` lists the free clock trunk's
cells and routed length. In the release 1.9 build the flow took 115 minutes
on 8 threads from synthesis to the GDS, 57 of them in the ECO's three
rounds, on a machine that ran other jobs.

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
| `tests/faults/` | faults that sign-off's `faults` check plants, each one the bench must catch |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and hooks, checks and reports of the flow |
| `scripts/` | the project's own sign-off scripts and their fault tests |
| `signoff/` | sign-off configuration; the limits file is the specification's |
| `eco/` | release 1.6's metal-only ECO of release 1.5, run from commit c83ddc0 |
| `doc/` | specification, interface, integration notes, verification, design review |
| `runs/` | table of runs and a record of each run that decided something |
