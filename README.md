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

**Signed off.** Release 1.3 is the build of commit aeb887a, made in one
`make signoff` from a clean checkout of that commit (8 threads), with
`signoff run signoff/caltrg.toml --release` on the same database. Both ended
in `SIGNOFF PASS`, and every own script passed. `signoff/pending` is empty.
Records: *Idle power of release 1.3*, *ECO rounds* and *Release 1.3*, in
`runs/`. The sign-off command's `lock` check does not apply to a checkout
outside the project's folder and was run on its own in the project (pass).
Releases 1.2 (commit e0c3efe) and 1.1 (commit ea78f6c) were signed off as
well, and release 1.0 (commit 96285f6) was not; their records stay in
`runs/`.

Release 1.3 brings the idle standard-cell power, the block's normal state,
from 2.449 to 0.999 mW at typical (release 1.1: 1.829 mW), so that the
average over a trigger rate of 10 and 50 kHz falls to 1.10 and 1.49 mW
(release 1.2: 2.55 and 2.96 mW, release 1.1: 1.97 and 2.55 mW), and keeps the
sustained gains of release 1.2. The tree builder no longer pads the gates'
subtrees with delay buffers in the trunk above the gates, which ran in idle.
The flow pads each subtree below its gate with delay cells instead and sizes
the free trunk within that balance, and the lanes' registers keep their
enables as multiplexers, which takes 24 gates off the idle trunk.

The RTL is frozen at commit 1257aa0, with one later change that a report
called for (each lane's own beat-index register, review row IR-3). The
outline is fixed with it: die 1,567.20 x 990.36 um (1,552,092 um2, within the
locked goal of 1,552,093), core 1,547.04 x 967.68 um.

All rows: release 1.3 (build of commit aeb887a), record *Release 1.3*,
unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload` |
| Energy-trigger latency | at most 13 cycles | 11 in every run | `bench` |
| Trigger-word latency | at most 72 cycles | 53 in every run | `bench` |
| Bench on RTL and both netlists | every run passes | pass (`bench` 16 of 16, `gatesim` 24 of 24) | `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% of lines and branches (one listed exclusion) | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `mutants` |
| Setup, slow corner, func | met | +0.505 ns (lane 3 end energy into the register file; release 1.2: +0.264) | `slack` |
| Hold, fast corner, func and shift | met | +0.099 ns (release 1.2: +0.068) | `slack` |
| Setup and hold, shift | met | met (+17.67 ns setup at slow) | `slack` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | `electrical` |
| Idle standard-cell power, typical, `test=idle` | at most 1.2 mW (release 1.3) | 0.999 mW, 0.842 mW at slow (release 1.2: 2.449, release 1.1: 1.829) | `clock_power.py`, `layout_power.py` |
| Average standard-cell power at 10 and 50 kHz, typical | below release 1.1's 1.97 and 2.55 mW (release 1.3) | 1.10 and 1.49 mW (release 1.2: 2.55 and 2.96) | `clock_power.py` |
| Clock-network power, typical, `test=workload` | at most 10.0 mW | 7.65 mW (release 1.2: 9.97), of which 0.91 mW still runs in idle | `power` (`clock_power_mw`); parts by `clock_power.py` |
| Idle standard-cell power over sustained | at most 15% | 3.4% at typical and 3.5% at slow (0.999 of 29.2 mW), zero-delay activity of the routed netlist; 2.0% with the SRAMs (estimate); release 1.2: 7.7% | `layout_power.py` |
| `clk` mean insertion delay at slow | no worse than release 1.2's 2.026 ns (release 1.3); 2.0 ns (release 1.2) | 1.776 ns, met, and within the earlier 2.0 ns (release 1.2: 2.026) ns | `slack` (`clock_latency_ns`) |
| `clk` arrival spread at slow | no worse than release 1.2's 0.705 ns (release 1.3); 0.35 ns (release 1.2) | 0.512 ns: met against 0.705, missed against 0.35 | `slack` (`clock_skew_ns`) |
| Gap between the domains' mean arrivals | within ±0.1 ns | +0.041 ns slow, +0.013 ns fast (release 1.2: +0.013, 0.000) | `slack` (`clock_arrival_*`) |
| Clock-pin slew at typical | at most 150 ps | 112 ps | `clocks` |
| Static IR drop | 2.5% per rail | 0.04% (0.44 mV), every TopMetal1 pin fed as an ideal supply | `ir` |
| Power, sustained load | reported | 50.6 mW at typical on `test=workload` (21.2 mW of it in the SRAMs) | `power` |
| DRC | clean | 0 (the kit's deck; density not checked) | `drc` |
| LVS, routing, antennas | clean | pass | `lvs`, `routing`, `antenna` |
| Die area | at most 1,552,093 um2 | 1,552,092 um2 | `goals` |
| Cells at first synthesis | about 31,000 planned, at most 62,000 | 41,712 (41,272 before the lanes kept their enables; size check at most 1.5 times planned: pass) | `size` |
| Starting utilization | 53% at 1.6:1 | 52.7% (61.6% after routing) | `utilization.py` |
| Register-file region | under 15% of the core | 6.13% | `regfile_region.py` |
| TopMetal2 | none in the block | none | `top_metal2.py` |
| Scan | 8 chains, no clock mixing | 8 chains, 3,580 flops (481 or 482 on each of 7 `clk` chains, 209 on `axi_clk`), shifted through | `scan_shift.py` |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built; LEF check pass; models within 2.7 ps of the block | `make views`, *Hand-off views* |

### Closed

- Idle power: the tree builder's balancing delay buffers, 1.46 of release
  1.2's 2.449 mW in idle, are gone from the trunk. The tree is built without
  the tree builder's balance (`-no_insertion_delay`), and
  `flow/clock_balance.tcl` pads each gate's subtree below the gate with
  delay cells, which stop with the gate. Only the 16 registers on no gate are
  padded on the free trunk (*Idle power of release 1.3*).
- Gates on the free trunk: decided per unit from the measurement. The lanes'
  24 gates saved nothing under load, so synthesis leaves the lanes out of its
  clock-gate pass and their registers keep their enables. Nesting gates
  below their root gates again missed the latency target (lanes) and setup
  (all). Reviewed as the plan was (rows CG-3 to CG-8 of the review table).
- The free trunk is sized within the balance: a trunk buffer takes a smaller
  cell where every subtree below it is padded by at least what the smaller
  cell adds, and its slew stays within 0.18 ns at slow. Its length and cells
  are in the record.
- The clock power report gives the idle and workload power by part at
  typical and slow, the average at 10 and 50 kHz, and the gates by unit.
- ECO rounds: later rounds repair slew and capacitance without margin, a
  diode no longer pushes a net over its fanout limit, diodes count as
  changes, and new cells leave an exclusive fence before locked cells are
  freed. The release build settled in two rounds, the second changing nothing (*ECO rounds*).
- The timing-driven placer's repair stopped again on the scan-enable net
  (RSZ-2008) with the new netlist; the net is now held during global
  placement and buffered after it.
- Everything closed in release 1.2 stays closed.

### Open

- `clk` arrival spread 0.512 ns at slow against the original target of
  0.35 ns (no worse than release 1.2's 0.705 ns, which this release's target
  asks). The balance evens out the subtrees' means, and a leaf within a
  subtree is padded on its own only when 0.1 ns short (review row CG-5).
- Holding the scan-enable net during placement flattens the placer's timing
  weights (review row CG-3). A trial that also cut the net's timing for the
  placement session gave worse setup at the global route on this netlist,
  so it was not taken.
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
signoff/caltrg.toml`, `make own-checks` and `make own-clock-power` (the
standard cells' idle and sustained power by part and the average over the
trigger rate, a report that reads the runs of `make own-layout-power`).
`flow/report_trunk.tcl` lists the free clock trunk's cells and routed
length. From a clean checkout `make final` takes about 50 minutes on 8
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
