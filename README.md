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

**Signed off.** Release 1.2 is the build of commit e0c3efe, made in one
`make signoff` from a clean checkout of that commit (8 threads), with
`signoff run signoff/caltrg.toml --release` on the same database. Both ended
in `SIGNOFF PASS`, and every own script passed. `signoff/pending` is empty.
Records: *Clock power of release 1.2* and *Release 1.2*, in `runs/`. The
sign-off command's `lock` check does not apply to a checkout outside the
project's folder and was run on its own in the project (pass). Release 1.1
(commit ea78f6c) was signed off as well, and release 1.0 (commit 96285f6)
was not; their records stay in `runs/`.

Release 1.2 cuts the clock network's power from 21.24 to 9.97 mW at typical
under sustained load, and the block's from 64.3 to 53.0 mW. The gates that
synthesis infers for register enables now hang from the root clocks with
their enables joined to their unit's, the tree's buffers come from a list
and are sized to their loads, and one delay cell matches `axi_clk` to `clk`.
Two of the release's clock targets are missed, as listed under *Open*.

The RTL is frozen at commit 1257aa0, with one later change that a report
called for (each lane's own beat-index register, review row IR-3). The
outline is fixed with it: die 1,567.20 x 990.36 um (1,552,092 um2, within the
locked goal of 1,552,093), core 1,547.04 x 967.68 um.

All rows: release 1.2 (build of commit e0c3efe), record *Release 1.2*,
unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Event interval | 48 cycles | 48 | bench `test=workload` |
| Energy-trigger latency | at most 13 cycles | 11 in every run | `bench` |
| Trigger-word latency | at most 72 cycles | 53 in every run | `bench` |
| Bench on RTL and both netlists | every run passes | pass (`bench` 16 of 16, `gatesim` 24 of 24) | `bench`, `gatesim` |
| Coverage | 90% of lines and branches | 100% of lines and branches (one listed exclusion) | `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `mutants` |
| Setup, slow corner, func | met | +0.264 ns (lane 3 end energy into the register file) | `slack` |
| Hold, fast corner, func and shift | met | +0.068 ns | `slack` |
| Setup and hold, shift | met | met (+17.73 ns setup at slow) | `slack` |
| Slew, capacitance, fanout | Liberty limits, fanout 8 | no pin over | `electrical` |
| Clock-network power, typical, `test=workload` | at most 10.0 mW (release 1.2) | 9.97 mW (release 1.1: 21.24) | `power` (`clock_power_mw`); parts by `clock_power.py` |
| `clk` mean insertion delay at slow | at most 2.0 ns (release 1.2) | 2.026 ns, missed (release 1.1: 2.524) | `slack` (`clock_latency_ns`) |
| `clk` arrival spread at slow | at most 0.35 ns (release 1.2) | 0.705 ns, missed (release 1.1: 0.533) | `slack` (`clock_skew_ns`) |
| Gap between the domains' mean arrivals | within ±0.1 ns (release 1.2) | +0.013 ns slow, 0.000 ns fast | `slack` (`clock_arrival_*`) |
| Clock-pin slew at typical | at most 150 ps | 126 ps | `clocks` |
| Static IR drop | 2.5% per rail | 0.05% (0.6 mV), every TopMetal1 pin fed as an ideal supply | `ir` |
| Power, sustained load | reported | 53.0 mW at typical on `test=workload` (21.2 mW of it in the SRAMs) | `power` |
| Idle standard-cell power | at most 15% of sustained | 7.7% at typical and slow (2.449 of 31.6 mW), zero-delay activity of the routed netlist; 4.6% with the SRAMs (estimate); release 1.1: 4.3% | `layout_power.py` |
| DRC | clean | 0 (the kit's deck; density not checked) | `drc` |
| LVS, routing, antennas | clean | pass | `lvs`, `routing`, `antenna` |
| Die area | at most 1,552,093 um2 | 1,552,092 um2 | `goals` |
| Cells at first synthesis | about 31,000 planned, at most 62,000 | 41,272 (size check at most 1.5 times planned: pass) | `size` |
| Starting utilization | 53% at 1.6:1 | 52.5% (61.6% after routing) | `utilization.py` |
| Register-file region | under 15% of the core | 6.13% | `regfile_region.py` |
| TopMetal2 | none in the block | none | `top_metal2.py` |
| Scan | 8 chains, no clock mixing | 8 chains, 3,580 flops (481 or 482 on each of 7 `clk` chains, 209 on `axi_clk`), shifted through | `scan_shift.py` |
| Hand-off views | LEF, Liberty, netlists, SPEF, SDC | built; LEF check pass; models within 1.9 ps of the block | `make views`, *Hand-off views* |

### Closed

- Clock-network power: 21.24 to 9.97 mW under sustained load. The tree's
  buffers were all `sg13g2_buf_16`; they now come from a list, with
  `sg13g2_buf_8` on the inner levels, and each leaf takes the smallest cell
  that keeps its sinks' clock within 20 ps (*Clock power of release 1.2*).
- The fit unit's second level of clock gates: the 94 gates that synthesis
  infers below the root gates are hung from the root clocks with their
  enables ANDed with their unit's, which keeps their 20.5 mW of savings and
  removes the depth. Reviewed as the plan was (rows CG-1 and CG-2 of the
  review table).
- `axi_clk` is matched to `clk` by one `sg13g2_dlygate4sd3_1` instead of 11
  to 20 `sg13g2_buf_16`, to within 13 ps at both corners.
- Builds repeat: the flow deleted tie cells in the order of their memory
  addresses, which changed the database ids, the placement and the figures
  from one clean build of a commit to the next. The same cause exposed the
  placer's `RSZ-2008` stop on the unconstrained scan-enable tree, which the
  flow's SDC now gives an arrival, and CI places timing-driven again
  (*Repeatable builds and the RSZ-2008 stop*).
- The ECO stage says plainly, in its log and in `eco_rounds.txt`, when its
  last round still changed cells; in this build the third round added one
  buffer, one hold buffer and one antenna diode, and sign-off passed on it.
- Everything closed in release 1.1 stays closed.

### Open

- `clk` mean insertion delay 2.026 ns at slow against the release's target
  of 2.0 ns, and arrival spread 0.705 ns against 0.35 ns (release 1.1: 2.524
  and 0.533). Thirteen tree trials are in *Clock power of release 1.2*. The
  tree builder balances the mean arrival of each gate's subtree, not its
  spread, and the root gates whose registers spread over a whole unit
  (readers and readout) keep 0.9 to 1.1 ns below the gate, to which every
  other subtree is padded. Without that balancing one trial reached a mean of
  2.00 ns on placement estimates but spread 1.67 ns; cloning the gates by location, and our own chains
  after the gates, spread the registers wider. Timing is met with it.
- Idle power rose with the gates at the root, because the trunk now reaches
  104 gate clock pins and runs in idle (review row CG-1); it stays under the
  limit (7.7% against 15%).
- The ECO's third round still changed two cells in this build. Sign-off
  judged the result; the flow does not run a fourth round.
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
clock network's power by part, a report). From a clean checkout `make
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
