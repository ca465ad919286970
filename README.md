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

**Signed off.** Release 1.4 is the build of commit e5012a4, made in one
`make signoff` from a clean checkout of that commit (8 threads), with
`signoff run signoff/caltrg.toml --release` on the same database. Both ended
in `SIGNOFF PASS`, and every own script passed. `signoff/pending` is empty.
Records: *Release 1.4* and *Clock leaf sizing on fresh estimates*, in
`runs/`, and *Verification of CALTRG* in `doc/`. The sign-off
command's `lock` check does not apply to a checkout outside the project's
folder and was run on its own in the project (pass). Releases 1.3 (commit
aeb887a), 1.2 (commit e0c3efe) and 1.1 (commit ea78f6c) were signed off as
well, and release 1.0 (commit 96285f6) was not; their records stay in
`runs/`.

Release 1.4 closes the verification of the interface. The bench now checks
every outcome at the edge that *Interface of CALTRG* gives: `fe_ready_o` at
every edge (where it must be 1 as well as 0), `HALTED` and both counters at
the edge at which they change, every AXI answer at its own edge, and each
table memory cycle at its `clk` edge in the gating bench. Every row of the
interface's contention table names a run that checks it at its edge. Every
survivor of the mutant check's default draw and seeds 1 to 5 has an answer: a
bench check, a gating-bench check on a committed patch, or a formal proof
with its premises checked by the gating bench. Working the cases through
corrected the interface on the rise of `HALTED` and stated the memory
cycle's edge (review rows VR-1 and VR-2). The RTL is unchanged.

The clock tree's leaf sizing now reads fresh estimates after each cell swap,
which narrows the `clk` spread from 0.512 to 0.417 ns. The routed setup
margin fell from +0.505 to +0.127 ns on one net (see Open).

The RTL is frozen at commit 1257aa0, with one later change that a report
called for (each lane's own beat-index register, review row IR-3). The
outline is fixed with it: die 1,567.20 x 990.36 um (1,552,092 um2, within the
locked goal of 1,552,093), core 1,547.04 x 967.68 um.

All rows: release 1.4 (build of commit e5012a4), record *Release 1.4*,
unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload` |
| Energy-trigger latency | at most 13 cycles | 11 in every run | `bench` |
| Trigger-word latency | at most 72 cycles | 53 in every run | `bench` |
| Bench on RTL and both netlists | every run passes | pass (`bench` 16 of 16, `gatesim` 24 of 24) | `bench`, `gatesim` |
| Bench runs, together | under 40 s | about 1 s of simulation for the twelve runs | `bench` |
| Places where the bench checks less than the interface (release 1.4) | none but those listed with a reason | 1 listed (the counters' wrap at 2^32, which no run can reach); 18 rows closed, covering the 3 earlier weaknesses, the contention rows and the 19 places of an independent reading | *Verification of CALTRG* |
| Contention-table rows with no run or a partial one (release 1.4) | none | none, each row names its run | *Interface of CALTRG* |
| Mutant survivors without an answer, default draw and seeds 1 to 5 (release 1.4) | none | none: 18 survivors, 5 answered by gating patches and 13 by 11 proofs; 5 mutants that the release 1.3 bench missed in seeds 4 and 5 are now caught by new bench checks | `mutants`, `make gating-mutants`, `make proofs` |
| Coverage | 90% of lines and branches | 100% of lines and branches (one listed exclusion) | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 (default draw, as in release 1.3) | `mutants` |
| Setup, slow corner, func | met | +0.127 ns (one antenna-loaded net in the register file; release 1.3: +0.505) | `slack` |
| Hold, fast corner, func and shift | met | +0.099 ns (release 1.3: +0.099) | `slack` |
| Setup and hold, shift | met | met | `slack` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | `electrical` |
| Idle standard-cell power, typical, `test=idle` | at most 1.2 mW (release 1.3) | 0.986 mW, 0.830 mW at slow (release 1.3: 0.999) | `clock_power.py`, `layout_power.py` |
| Average standard-cell power at 10 and 50 kHz, typical | below release 1.1's 1.97 and 2.55 mW (release 1.3) | 1.09 and 1.48 mW (release 1.3: 1.10 and 1.49) | `clock_power.py` |
| Clock-network power, typical, `test=workload` | at most 10.0 mW | 7.84 mW (release 1.3: 7.65), of which 0.89 mW still runs in idle | `power` (`clock_power_mw`); parts by `clock_power.py` |
| Idle standard-cell power over sustained | at most 15% | 3.4% at typical and slow (0.986 of 29.4 mW), zero-delay activity of the routed netlist; 2.0% with the SRAMs (estimate) | `layout_power.py` |
| `clk` mean insertion delay at slow | no worse than release 1.2's 2.026 ns (release 1.3); 2.0 ns (release 1.2) | 1.774 ns (release 1.3: 1.776) | `slack` (`clock_latency_ns`) |
| `clk` arrival spread at slow | no worse than release 1.2's 0.705 ns (release 1.3); 0.35 ns (release 1.2) | 0.417 ns: met against 0.705, missed against 0.35 (release 1.3: 0.512) | `slack` (`clock_skew_ns`) |
| Gap between the domains' mean arrivals | within ±0.1 ns | +0.040 ns slow, +0.010 ns fast (release 1.3: +0.041, +0.013) | `slack` (`clock_arrival_*`) |
| Clock-pin slew at typical | at most 150 ps | 102 ps (release 1.3: 112) | `clocks` |
| Static IR drop | 2.5% per rail | 0.04% (0.52 mV), every TopMetal1 pin fed as an ideal supply | `ir` |
| Power, sustained load | reported | 50.8 mW at typical on `test=workload` | `power` |
| DRC | clean | 0 (the kit's deck; density not checked) | `drc` |
| LVS, routing, antennas | clean | pass | `lvs`, `routing`, `antenna` |
| Die area | at most 1,552,093 um2 | 1,552,092 um2 | `goals` |
| Cells at first synthesis | about 31,000 planned, at most 62,000 | 41,712 (size check at most 1.5 times planned: pass) | `size` |
| Starting utilization | 53% at 1.6:1 | 52.7% (61.5% after routing) | `utilization.py` |
| Register-file region | under 15% of the core | 6.13% | `regfile_region.py` |
| TopMetal2 | none in the block | none | `top_metal2.py` |
| Scan | 8 chains, no clock mixing | 8 chains, 3,580 flops (481 or 482 on each of 7 `clk` chains, 209 on `axi_clk`), shifted through | `scan_shift.py` |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built; LEF check pass; models within 2.5 ps of the block | `make views`, *Hand-off views* |

### Closed

- The bench checks each case at its edge. It keeps the state that the
  block's flip-flops load from and expects `fe_ready_o` and `HALTED` after
  every edge, reads the counters at the edge that counts and the edges after
  it, and holds every AXI answer to its edge. New cases ride in the twelve
  runs: a table write and read of different words at one edge, a table write
  under both resets, `HALTED` changing between a write's address and data,
  the first table access that `HALTED` allows after `RUN` is cleared, `RUN`
  cleared by a write at a boundary with beat 0 one edge later, requests at
  the first two edges of an AXI reset, and the copy edge of a register write
  at beat 0. An independent reading of the bench against the interface found
  19 places, and the notes list each with the run that now checks it.
- The gating bench holds each table memory cycle to its `clk` edge, so a
  cycle one edge early or late fails (seed 2's mutant 0). `make
  gating-mutants`, in CI, applies the five committed mutant patches to a copy
  of the RTL and expects the gating bench to fail on each.
- `make proofs` (outside CI) proves eleven survivors equivalent with SBY and
  `abc pdr`, on the whole block or on the units that hold them. Their
  premises are checks of the gating bench.
- The leaf sizing of the clock tree estimates the swapped cell's nets again
  before it reads a slew or an arrival. The balance and the clock power
  report each walk their trees in one function, with the same results to the
  last byte on release 1.3's inputs (*Clock leaf sizing with fresh
  estimates*).
- Everything closed in release 1.3 stays closed.

### Open

- Routed setup is +0.127 ns, down from +0.505 ns. The new leaf sizes moved
  the hold buffers and routes, and the antenna repair gave the register-file
  net `crystal_odd[4]`, driven by a `sg13g2_nand2_1`, five diodes instead of
  two. The next worst path has +0.487 ns. A stronger driver on that net was
  not tried in this release.
- `clk` arrival spread 0.417 ns at slow against the original target of
  0.35 ns (review row CG-5).
- Holding the scan-enable net during placement flattens the placer's timing
  weights (review row CG-3).
- The counters' wrap at 2^32 is not simulated, and the proofs' premises are
  checked in simulation only. The verification notes list the limits of each
  answer.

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
