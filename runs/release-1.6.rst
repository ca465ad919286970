Release 1.6
===========

Release 1.6 is the metal-only revision of release 1.5, and the build of
commit 8c498a5. Bits 1 and 4 of the trigger word become subsets of bit 0
(*Interface of CALTRG*, Trigger word). A clean clone of the project, with
``build`` inside it in a folder of its own, ran ``make signoff`` once: the
flow with 8 threads from synthesis to release 1.5's GDS, then beside each
other the release's sign-off (``signoff run signoff/caltrg.toml``, the own
scripts and the clock power report) and the revision's: the patched copy and
its synthesis, ``make metal`` (the fingerprint check on every layer, the
change, the held route and the flow's final steps as the variant ``metal``),
``signoff run signoff/caltrg_metal.toml``, the own scripts on the revision's
layout and ``make masks``. Once the layout stage had ended, ran ``signoff
run signoff/caltrg_metal.toml --release -j 4 --out
build/signoff/metal-release`` on the same database, and then ``make
views-metal``.

The rows ``caltrg_metal`` of ``runs/signoff.csv`` were recorded on the
revision of the release 1.5 candidate, before the held route learned the
patches (*Metal-only ECO of release 1.6*). That route differs from the
release's in 11 nets near the trigger unit, and the record check compares
within 2%.

A first build, of commit 16cb05f, was stopped: the two sign-off sub-makes
of ``make signoff`` both checked the flow's stage digests, rewrote the
digest files side by side, and one of them then started the whole flow
again from synthesis under the other's sign-off. Commit 8c498a5 builds the
flow once and leaves the stamps out of the sub-makes.

The layout stage
----------------

In the build, ``make metal`` first held the rebuilt release 1.5 to its
fingerprint, then made the change:

.. code-block:: text

   fingerprint: PASS 196300 instances (0 differ), 34 layers (0 differ) against eco/release-1.5.fingerprint.gz
   Spare spare_48_and2 (sg13g2_and2_2): A=trigger/energy_bits\[1\], B=trigger/energy_bits\[0\], drives metal_eco_energy_high with 1 loads
   Spare spare_47_and2 (sg13g2_and2_2): A=trigger/_0101_, B=trigger/energy_bits\[0\], drives metal_eco_energy_strobe with 1 loads
   Spare spare_72_and2 (sg13g2_and2_2): A=trigger/_0027_, B=trigger/_0031_, drives metal_eco_word_cone with 1 loads
   Detailed-route violations: 0
   Signal nets: 48748 in release 1.5, 48751 now, 11 changed, 11 to route again
   Wiring: every untouched net, cell and special wire as in release 1.5
   Layers from Via4 up: unchanged

``spare_41_and2`` and ``spare_53_and2`` were passed over, because another
net's Metal2 lies over their outputs. No changed net broke the antenna rule,
so no spare diode was used.

Verdicts
--------

The ``--release`` run of the revision's configuration:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  frozen       9 of 9 items passed, 287 s
   PASS  crossings    5 of 5 items passed, 358 s
   PASS  antenna      1 of 1 items passed, 542 s
   PASS  routing      6 of 6 items passed, 668 s
   PASS  lvs          10 of 10 items passed, 840 s
   PASS  drc          3 of 3 items passed, 906 s
   PASS  bench        16 of 16 items passed, 981 s
   PASS  coverage     4 of 4 items passed, 982 s
   PASS  grid         7 of 7 items passed, 996 s
   PASS  macros       7 of 7 items passed, 999 s
   PASS  gatesim      24 of 24 items passed, 1013 s
   PASS  electrical   19 of 19 items passed, 1016 s
   PASS  parasitics   3 of 3 items passed, 1018 s
   PASS  slack        30 of 30 items passed, 1019 s
   PASS  corners      12 of 12 items passed, 1019 s
   PASS  power        4 of 4 items passed, 1021 s
   PASS  rtl          7 of 7 items passed, 1063 s
   PASS  clocks       16 of 16 items passed, 1081 s
   PASS  constrained  19 of 19 items passed, 1081 s
   PASS  exceptions   3 of 3 items passed, 1081 s
   PASS  sdc          21 of 21 items passed, 1081 s
   PASS  ir           2 of 2 items passed, 1084 s
   PASS  mutants      2 of 2 items passed, 1136 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg_metal: 30 passed; not applicable: lock, rebuilt, levels, faults

``frozen`` compared the revision with the rebuilt release 1.5 database:
``base_layers``, ``pins``, ``outline``, ``ports``, ``clock_tree`` and the
layers Via4, Metal5, TopVia1 and TopMetal1 with 0 changes, and the figures
cells added 0, removed 0, resized 0, moved 0 and nets rerouted 11. ``goals``
held setup at +0.714 ns against the revision's +0.40 ns and no added cell.
``make views-metal`` built the hand-off views of the revision, and
``views-check`` passed (the LEF check, and the Liberty models within 2.6 ps
of the routed revision).

``equiv`` compared the netlist with the patched copy's synthesis and ``rtl``
with the patched RTL, and ``gatesim`` ran the patched bench on both
netlists (24 of 24).

``make signoff`` took 6,229 s. Both sign-off runs ended in ``SIGNOFF
PASS`` (release 1.5: 29 passed; the revision: 30 passed), and every own
script of release 1.5 passed, with its clock power report. On the revision,
three own scripts could not run, so ``make signoff`` failed:

.. code-block:: text

   scan shift: PASS 8 chains, 3580 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/209), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: FAIL (cannot run: the workload run fails on the netlist (log build/own-metal/idle_power/workload.log))
   layout power: FAIL (cannot run: the workload run fails on the routed netlist (log build/own-metal/layout_power/workload.log))
   utilization: PASS start 52.7% (target 53% +/- 2), placed 60.7%, final 62.9% (about 62% expected, +0.9 points)
   clock skew: PASS clk slow 1.61-2.03 ns (spread 0.418); axi_clk slow 1.58-1.84 ns (spread 0.252); gap slow -0.003 ns; clk fast 0.70-0.88 ns (spread 0.178); axi_clk fast 0.67-0.78 ns (spread 0.112); gap fast +0.018 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2313 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   spare cells: PASS final: 1296 spare cells in 81 groups (8 in the fence), 2.62% of 49416 cells, 3 used, farthest logic cell 95.7 um (input_stage/clkdelay_9211081); 0 problems
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   clock power: FAIL (cannot run: build/own-metal/layout_power holds no layout_power.py reports: run it first (make own-layout-power))
   masks: PASS 7 masks to remake (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3), 0 front-end layers differ; report build/masks/report.txt

The idle-power, layout-power and clock-power scripts simulate the bench on
the netlist to get its activity, and they took release 1.5's bench and
cases, which expect the old bit 4 on the revision's netlist:

.. code-block:: text

   FAIL 39188.8 ns, clk edge 5389: event 13 (case event 13): trig_word_o expected 0xee0d967c, seen 0xee0d966c (differing bits 0x00000010)

After the build they take the bench and cases from the patched copy when
``OWN_BENCH_SOURCE`` names it, as the revision's own checks in
``eco/eco.mk`` now do. The three scripts ran again with it on this build's
revision, outside ``make signoff``:

.. code-block:: text

   idle power: PASS 3.4% (idle 0.991 mW of 29.400 mW in standard cells, limit 15%; 2.0% with the SRAMs)
   layout power: PASS typ 3.4%, slow 3.4% of the workload in standard cells (limit 15%, zero-delay activity)
   clock power: PASS clock network cells at typical: workload 7.80 mW, idle 0.90 mW (1127 cells); idle standard cells typ 0.991 mW, slow 0.836 mW

The mask report of the build:

.. code-block:: text

   masks: PASS 7 masks to remake (Metal1, Metal2, Metal3, Metal4, Via1, Via2, Via3), 0 front-end layers differ; report build/masks/report.txt


Figures
-------

.. list-table:: ``--release`` runs of release 1.6 and release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup slack, worst mode and corner
     - +0.714 ns
     - +0.714 ns (target at least +0.40)
   * - hold slack, worst mode and corner
     - +0.083 ns
     - +0.083 ns
   * - cells and cell area
     - 49,416, 644,056 um2
     - 49,416, 644,056 um2
   * - wire length
     - 1,997,520 um
     - 1,999,278 um
   * - total power, ``test=workload``, typical
     - 50.78 mW
     - 50.78 mW
   * - clock network power (``clock_power_mw``)
     - 7.80 mW
     - 7.80 mW
   * - ``clk`` arrival spread at slow (``clock_skew_ns``)
     - 0.425 ns
     - 0.426 ns
   * - spare groups whole
     - 81
     - 78, and groups 47, 48 and 72 without their AND2

