Release 1.1
===========

Release 1.1 is the build of commit ea78f6c, and it is signed off. A clean
clone of the project, with ``build`` inside it in a folder of its own, ran
``make final`` with 8 threads from synthesis to the GDS. The clone was made
at commit ce0bda3 and fast-forwarded twice, to 4621ff4 and to ea78f6c, before
the ECO; each step changed only the ECO's inputs, so only the ECO stage ran
again (*Closure on the frozen RTL*, section *The ECO in rounds*). It was then
fast-forwarded to commit 6346559, which only removes ``signoff/pending`` and
changes no input of any flow stage, so that ``make signoff`` rebuilt
nothing and ran ``signoff run signoff/caltrg.toml -j 8`` and ``make
own-checks`` on that database. Beside it ran ``signoff run
signoff/caltrg.toml --release -j 6 --out build/signoff/release``, ``make
pictures`` and ``make views views-check``.

.. image:: caltrg.png
   :width: 100%

Verdicts
--------

The ``--release`` run's check lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 23 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  crossings    5 of 5 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 54 s
   PASS  placement    3 of 3 items passed, 72 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  slack        30 of 30 items passed, 145 s
   PASS  corners      12 of 12 items passed, 145 s
   PASS  coverage     4 of 4 items passed, 146 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 222 s
   PASS  exceptions   3 of 3 items passed, 222 s
   PASS  sdc          21 of 21 items passed, 222 s
   PASS  routing      6 of 6 items passed, 239 s
   PASS  macros       7 of 7 items passed, 261 s
   PASS  lvs          10 of 10 items passed, 344 s
   PASS  gatesim      24 of 24 items passed, 397 s
   PASS  power        4 of 4 items passed, 402 s
   PASS  rtl          7 of 7 items passed, 435 s
   PASS  drc          3 of 3 items passed, 443 s
   PASS  ir           2 of 2 items passed, 452 s
   PASS  mutants      2 of 2 items passed, 498 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 15 s
   PASS  bench        16 of 16 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 43 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  crossings    5 of 5 items passed, 50 s
   PASS  antenna      1 of 1 items passed, 67 s
   PASS  parasitics   3 of 3 items passed, 77 s
   PASS  electrical   19 of 19 items passed, 79 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  slack        30 of 30 items passed, 80 s
   PASS  corners      12 of 12 items passed, 81 s
   PASS  coverage     4 of 4 items passed, 92 s
   PASS  macros       7 of 7 items passed, 102 s
   PASS  constrained  19 of 19 items passed, 154 s
   PASS  clocks       16 of 16 items passed, 155 s
   PASS  exceptions   3 of 3 items passed, 158 s
   PASS  sdc          21 of 21 items passed, 160 s
   PASS  power        4 of 4 items passed, 195 s
   PASS  routing      6 of 6 items passed, 221 s
   PASS  gatesim      24 of 24 items passed, 227 s
   PASS  ir           2 of 2 items passed, 253 s
   PASS  mutants      2 of 2 items passed, 320 s
   PASS  rtl          7 of 7 items passed, 329 s
   PASS  lvs          10 of 10 items passed, 372 s
   PASS  drc          3 of 3 items passed, 1780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is N/A in a clone outside the project's folder, because no locked
folder is found beside it; ``signoff run signoff/caltrg.toml --only lock``
in the project's folder passed (2 of 2 items). ``levels``, ``rebuilt``,
``frozen`` and ``faults`` are N/A: the block has no hardened level below it,
commits no built view, freezes nothing and lists no project fault. The
``record`` check compared with ``runs/signoff.csv`` as it stood, the
working build's figures, and passed within 2%; the file now holds this
build's figures (``signoff run --record``).

Figures
-------

.. list-table:: ``--release`` run, figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +0.529 ns (func, slow)
   * - hold slack, worst mode and corner
     - +0.085 ns (shift and func, fast)
   * - timed endpoints
     - 15,538
   * - cells at synthesis
     - 41,272
   * - standard-cell area
     - 660,993 um2
   * - die area
     - 1,552,092 um2
   * - utilization after routing
     - 64.0%
   * - wire length
     - 2,022,113 um
   * - power, ``test=workload`` at typical
     - 64.3 mW (SRAMs 21.2, clock network 21.2)
   * - static IR drop
     - 0.066% (0.787 mV)
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 28 of 30 and 19 of 20, 3 proved equivalent
   * - DRC markers
     - 0

The mutant survivors are the three that the gating bench catches
(``make gating``); the sign-off bench reaches only the ports, so they stay
survivors there, as the verification notes explain.

Own scripts
-----------

From ``make signoff``:

.. code-block:: text

   scan shift: PASS 8 chains, 3580 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/209), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: PASS 4.3% (idle 1.829 mW of 42.900 mW in standard cells, limit 15%; 2.9% with the SRAMs)
   layout power: PASS typ 4.3%, slow 4.3% of the workload in standard cells (limit 15%, zero-delay activity)
   utilization: PASS start 52.5% (target 53% +/- 2), placed 59.1%, final 64.0% (about 62% expected, +2.0 points)
   clock skew: PASS clk slow 2.33-2.87 ns (spread 0.539); axi_clk slow 2.58-2.69 ns (spread 0.112); gap slow -0.006 ns; clk fast 1.08-1.36 ns (spread 0.282); axi_clk fast 1.15-1.21 ns (spread 0.064); gap fast +0.032 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2293 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   own checks passed

Hand-off views
--------------

``make views views-check`` built every view into ``build/views`` and passed
its checks: the LEF against the GDS and the netlist (1,567.2 x 990.36 um,
395 signal pins: 71 east, 130 north, 194 west; nothing on TopMetal2) and the
Liberty models against the routed block (largest difference 2.4 ps). The
record *Hand-off views* describes the views and their checks on release 1.0;
the integration notes give release 1.1's clock tree paths.

What was not run
----------------

- The ``--release`` run's DRC ran the kit's deck without the extra rules and
  the density check, as for release 1.0; the SRAMs are black boxes to DRC
  and LVS.
- ``lock`` in the clone, as above.
