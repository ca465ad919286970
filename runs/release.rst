Release 1.0
===========

Release 1.0 is the build of commit 96285f6. A clean clone of that commit,
with ``build`` a link to an empty folder of its own, ran ``make final`` with
8 threads, from synthesis through the ECO to the GDS, in 53 minutes. The
checkout was then fast-forwarded to commit 3a3c97e, which changes the bench's
power-up check, the CI target and ``runs/signoff.csv`` but no input of any
flow stage, so ``make signoff`` rebuilt nothing and ran ``signoff run
signoff/caltrg.toml -j 8`` and ``make own-checks`` on that database. Beside
it ran ``signoff run signoff/caltrg.toml --release -j 6`` on the same
database, and ``make views`` and ``make pictures``.

.. image:: closure-routed.png
   :width: 100%

The block is **not signed off**. Both runs end in ``SIGNOFF FAIL``, on the
same two items, which were not in ``signoff/pending`` at that commit and are
listed there now:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.074138 ns (at least 0), fe_valid_i to input_gate.gate/GATE; 1 of 7652 endpoints miss, by 0.07414 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst lanes[3].lane_unit/table_memory.macro/A_DOUT[14] 64.27 fF (at most 64)
   fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst lanes[3].lane_unit/table_memory.macro/A_DOUT[14] 64.27 fF (at most 64)

Verdicts
--------

The ``--release`` run's check lines:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  parasitics   3 of 3 items passed, 106 s
   FAIL  electrical   17 of 19 items passed, 107 s
   FAIL  slack        29 of 30 items passed, 110 s
   PASS  corners      12 of 12 items passed, 110 s
   PASS  crossings    5 of 5 items passed, 111 s
   PASS  bench        16 of 16 items passed, 126 s
   PASS  grid         7 of 7 items passed, 149 s
   PASS  power        4 of 4 items passed, 274 s
   PASS  constrained  19 of 19 items passed, 278 s
   PASS  clocks       16 of 16 items passed, 278 s
   PASS  exceptions   3 of 3 items passed, 278 s
   PASS  sdc          21 of 21 items passed, 278 s
   PASS  routing      6 of 6 items passed, 319 s
   PASS  macros       7 of 7 items passed, 319 s
   PASS  lvs          10 of 10 items passed, 474 s
   PASS  coverage     4 of 4 items passed, 499 s
   PASS  ir           2 of 2 items passed, 536 s
   PASS  gatesim      24 of 24 items passed, 543 s
   PASS  drc          3 of 3 items passed, 555 s
   PASS  rtl          7 of 7 items passed, 592 s
   PASS  mutants      2 of 2 items passed, 618 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       21 of 22 items passed, 0 s
   SIGNOFF FAIL caltrg (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Its ``record`` check also failed, on the setup slack alone, because
``runs/signoff.csv`` held the working build's +0.584 ns. ``make signoff``
gave the same verdict lines with the record check against the same file:

.. code-block:: text

   SIGNOFF FAIL caltrg (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

In ``make signoff`` the DRC deck ran for 2,169 s and passed with 0 markers,
and ``make`` ended with exit status 2 after the own checks, because the
sign-off command failed.

Figures
-------

.. list-table:: ``--release`` run, figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - −0.074 ns
   * - hold slack, worst mode and corner
     - +0.095 ns
   * - timed endpoints
     - 15,538
   * - cells at synthesis
     - 41,272
   * - standard-cell area
     - 662,350 um2
   * - die area
     - 1,552,092 um2
   * - wire length
     - 2,026,100 um
   * - power, ``test=workload`` at typical
     - 64.3 mW (SRAMs 21.2, clock network 21.2)
   * - static IR drop
     - 0.058% (0.696 mV, ``VSS``)
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 28 of 30 and 19 of 20, 3 proved equivalent
   * - DRC markers
     - 0 of 590 rules

The mutant survivors are the three that the gating bench catches
(``make gating``); the sign-off bench reaches only the ports, so they stay
survivors there, as the verification notes explain.

Own scripts
-----------

``make own-checks`` ran after the sign-off command and every script passed:

.. code-block:: text

   scan shift: PASS 8 chains, 3580 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/209), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: PASS 4.2% (idle 1.819 mW of 42.900 mW in standard cells, limit 15%; 2.8% with the SRAMs)
   layout power: PASS typ 4.2%, slow 4.2% of the workload in standard cells (limit 15%, zero-delay activity)
   utilization: PASS start 52.5% (target 53% +/- 2), placed 59.1%, final 64.1% (about 62% expected, +2.1 points)
   clock skew: PASS clk slow 2.32-3.01 ns (spread 0.688); axi_clk slow 2.59-2.69 ns (spread 0.098); gap slow +0.025 ns; clk fast 1.06-1.43 ns (spread 0.374); axi_clk fast 1.15-1.20 ns (spread 0.054); gap fast +0.048 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2291 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   own checks passed

Hand-off views
--------------

``make views`` built every view into ``build/views`` and passed its checks:
the LEF against the GDS and the netlist (1,567.2 x 990.36 um, 395 signal
pins, nothing on TopMetal2) and the Liberty models against the routed block
(largest difference 3.2 ps). The record *Hand-off views* has the table.

What failed or was not run
--------------------------

- Setup at slow (−0.074 ns, one endpoint) and one SRAM output's capacitance
  (64.27 fF of 64), both from the release build's ECO, as the closure record
  explains. The fixes in the flow after this build (commits 8e8fd2c and
  639d668) were tried as an ECO on a copy of this build and closed neither
  item (−0.124 ns on another endpoint, 64.26 fF).
- ``lock`` is N/A in a clone outside the project's folder, because no locked
  folder is found beside it. The working checkout's runs compare the lock.
- ``levels``, ``rebuilt``, ``frozen`` and ``faults`` are N/A: the block has no
  hardened level below it, commits no built view, freezes nothing and lists
  no project fault.
