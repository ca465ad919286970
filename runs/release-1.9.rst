Release 1.9
===========

Release 1.9 is the build of commit 4ba2a78. Its RTL is release 1.7's. The
flow puts an antenna diode at every SRAM input and at every gate that an
SRAM output drives, an own check reads the antenna ratios of the whole GDS
with the SRAMs' own metal and gates, and the bench's ``corners`` case ties
the peak inside one group of four. A clean clone of the project, with
``build`` inside it in a folder of its own, ran ``make signoff`` once: the
flow with 8 threads from synthesis to the GDS, then ``signoff run
signoff/caltrg.toml -j 8`` with the GDS antenna check beside it, ``make
own-checks`` and ``make own-clock-power``. Beside the sign-off run, once
the flow had ended, ran ``signoff run signoff/caltrg.toml --release -j 4
--out build/signoff/release`` on the same database.

``runs/signoff.csv`` in the release commit was recorded on the candidate
layout, built in the working tree from the same sources except for the
wording of the comment at the head of ``flow/macro_diodes.tcl``. ``make
views`` and ``make pictures`` ran on the candidate's database, with ``-o``
on the ECO stage's stamp, because that comment made the routing stages
stale there.

SRAM antennas
-------------

The flow's ``check_antennas`` knows an SRAM only by its LEF. In the GDS the
metal and gates inside each SRAM count as well, and the kit's antenna deck
counts a driver on a net at every layer, even where only a higher metal
joins it. A routed net into an SRAM could therefore break the rule of 200
in the GDS while the flow, sign-off's ``antenna`` check and the deck all
passed.

``flow/macro_diodes.tcl`` now puts an ``sg13g2_antennanp`` in the first rows
outside the halo in front of each SRAM input pin, and one beside each gate
that an SRAM output drives, before global routing. A pin or gate whose net
already has a diode within 25 um takes no new one. The same pass runs after
the repair at global route and after each ECO pass's repair, with a reach of
100 um, so that it adds diodes only where a new buffer cut a pin off from
its diode. The candidate layout (commit 2649f53's flow, the flow files of
the release) took them so:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Pass
     - At SRAM inputs
     - At gates driven by SRAM outputs
   * - before global routing
     - 896
     - 192
   * - after the repair at global route
     - 2
     - 0
   * - ECO round 1, functional pass
     - 2
     - 7
   * - every other ECO pass
     - 0
     - 0

The 1,099 diodes add 0.9% of cell area (654,581 um2 against 648,880 in
release 1.7). Every one of the 1,180 SRAM input pins and driven gates has a
diode on its net. Legalization moved many of them along the crowded SRAM
edges: 318 have their nearest diode more than 25 um away, 84 more than 40
um, and the farthest is 84.7 um, ``A_BM[14]`` of the lane 0 SRAM, whose net
joins seven SRAM pins and shares one diode among them. No pin was left
without one. Global routing ended without overflow, the ECO settled in
three rounds (4 and 88 cells changed in round 1, 0 and 1 in round 2, none in
round 3), and the flow's own report after the ECO read setup +0.639 ns at
slow and hold +0.099 ns at fast.

The new own check, ``scripts/gds_antennas.py`` (``make own-gds-antennas``),
runs the kit's antenna deck with three edits on the whole GDS. A diffusion
protects a net only at the layers that join it, the rule without a diode
(Ant.b for metal, Ant.d for vias) then judges every gate, and the metal and
gates inside the SRAMs count as drawn. Any item of the report fails the
check. On a gate drawn with 18 um2 of Metal1 it fails with a ratio of 276.9
and passes once a diode joins the wire (``make own-checks-selftest``). On
the candidate's GDS, with 4 threads:

.. code-block:: text

   GDS antennas: PASS 0 report items: 0 gates over a cumulative ratio limit (highest metal ratio 0.0, limit 200), 0 other violations
   real	13m26.254s

The same check on a copy of that GDS from which the 1,099 SRAM diodes were
deleted failed on 20 gates, all inside the four lane SRAMs, in pairs of
equal ratio. The fault test ``test_gds_antennas_without_sram_diodes`` (``make
own-checks-faults``) makes that copy from the final database and GDS, and
gave the same 20 gates (16 minutes with 4 threads). Without the diodes the
candidate's own routes would have broken the rule:

.. code-block:: text

   Ant.b_Metal3 ratio 449.7 at gate (35.56, 865.44) um in lanes\[2\].lane_unit/table_memory.macro (RM_IHPSG13_1P_256x32_c2_bm_bist)
   Ant.b_Metal4 ratio 368.5 at gate (660.30, 89.14) um in lanes\[1\].lane_unit/table_memory.macro (RM_IHPSG13_1P_256x32_c2_bm_bist)
   Ant.b_Metal5 ratio 253.0 at gate (584.76, 124.55) um in lanes\[1\].lane_unit/table_memory.macro (RM_IHPSG13_1P_256x32_c2_bm_bist)
   Ant.b_Metal3 ratio 252.9 at gate (159.20, 122.74) um in lanes\[0\].lane_unit/table_memory.macro (RM_IHPSG13_1P_256x32_c2_bm_bist)
   ...
   Ant.b_Metal4 ratio 218.9 at gate (660.30, 86.50) um in lanes\[1\].lane_unit/table_memory.macro (RM_IHPSG13_1P_256x32_c2_bm_bist)
   GDS antennas: FAIL 82 report items: 20 gates over a cumulative ratio limit (highest metal ratio 449.7, limit 200), 0 other violations

The check names the SRAM that holds a gate, not its pin. The check was not
run on the GDS of release 1.8, which was not rebuilt on this machine.

Sign-off's ``antenna`` check still reads only the LEF, so ``signoff/pending``
keeps the item open in a row whose reason starts with 'tool:'. signoff notes
that nothing fails under that row and does not fail on it.

Release build
-------------

The release build's synthesized and final netlists and its ECO's timing
constraints are the candidate's to the byte, and its flow reports the same
diode counts in every pass. The ECO settled in three rounds, as on the
candidate. The ``--release`` run on the same database (2,335 s):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 604 s
           note: nothing fails under the pending row caltrg:antenna in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 1347 s
   PASS  faults       1 of 1 items passed, 224 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` is N/A in a clone outside the project's folder, because no locked
folder is found beside it. ``levels``, ``rebuilt`` and ``frozen`` are N/A:
the block has no hardened level below it, commits no built view and freezes
nothing. ``faults`` now has its entry and passes. The record check found
the release's figures equal to those recorded on the candidate.

``make signoff`` ended with exit status 0 in 11,323 s, on a machine that
ran the candidate's own checks and views beside it. Its sign-off run gave
the same verdict (``drc``, with the extra rules, was its longest check),
and every own script passed with the candidate's lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3317 s
   PASS  faults       1 of 1 items passed, 243 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 30 passed; not applicable: lock, frozen, rebuilt, levels
   scan shift: PASS 8 chains, 3581 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/210), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: PASS 3.5% (idle 1.019 mW of 29.500 mW in standard cells, limit 15%; 2.0% with the SRAMs)
   layout power: PASS typ 3.4%, slow 3.5% of the workload in standard cells (limit 15%, zero-delay activity)
   utilization: PASS start 52.8% (target 53% +/- 2), placed 61.0%, final 63.6% (about 62% expected, +1.6 points)
   clock skew: PASS clk slow 1.70-2.18 ns (spread 0.484); axi_clk slow 1.63-1.93 ns (spread 0.303); gap slow -0.022 ns; clk fast 0.74-0.95 ns (spread 0.203); axi_clk fast 0.69-0.82 ns (spread 0.132); gap fast +0.011 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2306 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   spare cells: PASS final: 1408 spare cells in 88 groups (8 in the fence), 2.78% of 50682 cells, 0 used, farthest logic cell 94.1 um (fit/_34798_); 0 problems
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   own checks passed
   GDS antennas: PASS 0 report items: 0 gates over a cumulative ratio limit (highest metal ratio 0.0, limit 200), 0 other violations
   clock power: PASS clock network cells at typical: workload 7.76 mW, idle 0.92 mW (1118 cells); idle standard cells typ 1.016 mW, slow 0.861 mW

Figures
~~~~~~~

.. list-table:: Release build, against release 1.7
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.9
   * - synthesized cells
     - 41,763
     - 41,763
   * - cells in the final layout, SRAM diodes
     - 49,594, none
     - 50,682, 1,099
   * - spare groups and cells
     - 88, 1,408 (2.84%)
     - 88, 1,408 (2.78%)
   * - farthest logic cell from a spare group, final
     - 94.1 um
     - 94.1 um
   * - setup slack, func, slow
     - +0.543 ns
     - +0.638 ns (goal at least +0.40)
   * - hold slack, fast
     - +0.094 ns
     - +0.099 ns
   * - power, ``test=workload``, typical
     - 50.91 mW
     - 50.94 mW
   * - clock network power (sign-off)
     - 7.75 mW
     - 7.76 mW
   * - idle standard cells, typical (``clock_power.py``)
     - 1.012 mW
     - 1.016 mW
   * - ``clk`` mean insertion delay, slow (sign-off)
     - 1.849 ns
     - 1.853 ns
   * - ``clk`` arrival spread, slow (sign-off, own script)
     - 0.539, 0.526 ns
     - 0.494, 0.484 ns
   * - domain gap, slow and fast (own script)
     - -0.020, +0.012 ns
     - -0.022, +0.011 ns
   * - cell area, final
     - 648,880 um2
     - 654,581 um2
   * - utilization, final
     - 63.2%
     - 63.6%

The own figures of this table come from ``make signoff`` in the release
clone. The spread and setup margin moved with the new placement around
the SRAMs; the cause of the narrower ``clk`` spread was not traced.

Not checked
-----------

- ``make own-checks-faults`` was run only for the new antenna fault tests,
  not as a whole. Its idle-power test stays a listed miss (*Release 1.5*).
- ``make proofs`` was not run on this commit. The RTL and the mutant
  survivors are release 1.7's.
- The pictures and the hand-off views come from the candidate's database,
  not the release build's, although their netlists are the same. ``make
  views`` passed ``views-check`` there, with the Liberty models within 3.0 ps
  of the routed block.

Peak ties inside a group of four
--------------------------------

The ``corners`` case tied the peak across layers and across groups of four,
but never between two crystals of one group. The pair and group comparators
of ``caltrg_layer_sum`` therefore never met equal inputs where they decide
the peak, and a copy of the RTL with ``read_data[3] >= read_data[2]`` at
line 54 passed every bench run. Commit 19ea37e adds eight ``corners`` events
that tie the highest energy inside one group (*Verification of CALTRG*,
section Bench runs). The RTL is release 1.7's.

The first run on the unchanged RTL failed after the new events:

.. code-block:: text

   fail run/test=corners: BENCH FAIL, after: FAIL 90536.4 ns, clk edge 12450: event 64 (case event 64) readout word 0: expected 0x100dcf3c, seen 0x1ef1035d

The bench stores its four unit-table events after the case's own, in arrays
sized for ``MAX_EVENTS`` (64) events, and the case now holds 64. The arrays
now keep room for the unit-table events. With that the same command passed:

.. code-block:: text

   signoff run signoff/caltrg.toml --only lock,design,bench -j 6 --out build/signoff/function
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 205 s

Each comparator fault was then made in a copy of the worktree under
``build/faults``, never committed, and the same command was run in the copy
with its own ``--out``:

.. code-block:: text

   cd build/faults/line54
   signoff run signoff/caltrg.toml --only lock,design,bench -j 6 --out build/signoff/fault-line54

The last column is the same command on a copy that also holds the bench and
cases of commit 02714a1, from before the new events.

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - Fault in ``caltrg_layer_sum``
     - With the new events
     - Before
   * - line 54, ``read_data[3] >= read_data[2]``
     - ``test=corners`` fails (bench 15 of 16), case events 26 and 27
     - passes, 16 of 16
   * - line 53, ``read_data[1] >= read_data[0]``
     - 9 runs fail (7 of 16), in ``test=corners`` case events 0 to 3, 25,
       32 and 48
     - the same 9 runs fail
   * - line 57, ``pair_high_value >= pair_low_value``
     - 9 runs fail (7 of 16), in ``test=corners`` case events 0 to 3, 28
       to 32 and 48
     - the same 9 runs fail

The failing lines of ``test=corners`` with the line 54 fault, and the first
failing line with each of the other two:

.. code-block:: text

   line 54: FAIL 43566.6 ns, clk edge 5991: event 26 (case event 26): trig_word_o expected 0x0000c9a5, seen 0x0000cda5 (differing bits 0x00000400)
   line 54: FAIL 43915.6 ns, clk edge 6039: event 27 (case event 27): trig_word_o expected 0x0000eb49, seen 0x0000ef49 (differing bits 0x00000400)
   line 53: FAIL 34491.1 ns, clk edge 4743: event 0 (case event 0): trig_word_o expected 0x00000000, seen 0x00000400 (differing bits 0x00000400)
   line 57: FAIL 34491.1 ns, clk edge 4743: event 0 (case event 0): trig_word_o expected 0x00000000, seen 0x00000800 (differing bits 0x00000800)

Case events 26 and 27 tie crystals 2 and 3 of layer 3 and crystals 10 and 11
of layer 6, and the fault reports the higher crystal of each pair. The
faults at lines 53 and 57 also show when every crystal of the peak's group
is equal, as in the empty event (peak crystal 0) and the saturated events,
so the bench caught them before. In the other eight runs they fail on event
26 or 27 of the ``random`` case, the two events with every range saturated.
The gating bench passed all twelve runs with the new case (``python3
tb/gating.py --out build/gating -j 2``).

``make cases-check`` and ``make model`` (29 tests) passed on the new case.
The six mutant draws of *Verification of CALTRG*, section Mutants, were
run again on the RTL, bench and cases of commit 19ea37e, two at a time
with ``-j 6`` each, with the commands given there and ``--out build/signoff/mutants`` and
``build/signoff/mutants-sN``. Each passed both bars, and coverage stayed at
100% of lines and branches. Figures and survivors are those of the draws on
75f75ec:

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 26 14

   * - Draw
     - All modules
     - Control logic
     - Survivors
     - Time (s)
   * - default
     - 29 of 30
     - 19 of 20
     - 19, 95
     - 501
   * - seed 1
     - 29 of 30
     - 19 of 20
     - 5, 99
     - 517
   * - seed 2
     - 27 of 30
     - 20 of 20
     - 0, 12, 27
     - 514
   * - seed 3
     - 27 of 30
     - 18 of 20
     - 0, 9, 21, 91, 108
     - 552
   * - seed 4
     - 29 of 30
     - 20 of 20
     - 8
     - 485
   * - seed 5
     - 29 of 30
     - 18 of 20
     - 10, 108, 109
     - 533

Every survivor reports the change that its listed answer covers, so the
answers stand. ``make gating-mutants`` caught all five patches with the new
bench (242 to 270 s each at ``-j 2`` on a loaded machine). Gate-level
simulation of the new bench on release 1.7's netlists, ``make proofs`` and
the layout checks were not run. The RTL and the flow are unchanged.
