Release 1.3
===========

Release 1.3 is the build of commit aeb887a, and it is signed off. A clean
clone of the project, with ``build`` inside it in a folder of its own, ran
``make signoff`` once: the flow with 8 threads from synthesis to the GDS,
then ``signoff run signoff/caltrg.toml -j 8``, ``make own-checks`` and
``make own-clock-power``, in 87 minutes. Beside the sign-off run, once
the ECO stage had ended, ran ``signoff run signoff/caltrg.toml --release -j 6
--out build/signoff/release`` on the same database, and after it ``make
views`` (with ``views-check``) and ``make pictures`` (of which the README's
picture was kept).

``runs/signoff.csv`` in that commit was recorded (``signoff run --record``)
on the database of the candidate's build: the flow of commit c5c87f5, whose
flow inputs up to the ECO are those of the release, through routing, and the
first functional ECO pass of the release's ECO script, with the three nets
of its diode splits renamed as the flow now names them (*ECO rounds*). The
release build's record check compared its figures with that record and
passed.

Two clean builds came before it. The build of commit c5c87f5 was stopped
during its ECO, because its diode split gave a buffer and its net one name,
which the SPEF and Verilog readers take for one object. The build of commit
a4c449f stopped in the second ECO round:

.. code-block:: text

   Group regfile_cells: 36 buffers added
   [WARNING DPL-0008] Region placement check failed (36).
    register_file/hold11666
    ...
   [ERROR DPL-0033] detailed placement checks failed.
   Error: eco.tcl, 425 DPL-0033

The 36 hold buffers that the first round had left outside the register-file
fence were joined to its group again by name in the next pass. Commit
aeb887a keeps a locked cell outside an exclusive fence out of its group, and
the second round's passes, repeated on that build's database with the fix,
changed nothing.

.. image:: caltrg.png
   :width: 100%

Verdicts
--------

The ``--release`` run's check lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  crossings    5 of 5 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 81 s
   PASS  parasitics   3 of 3 items passed, 91 s
   PASS  grid         7 of 7 items passed, 91 s
   PASS  electrical   19 of 19 items passed, 92 s
   PASS  slack        30 of 30 items passed, 92 s
   PASS  corners      12 of 12 items passed, 93 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  bench        16 of 16 items passed, 100 s
   PASS  constrained  19 of 19 items passed, 164 s
   PASS  exceptions   3 of 3 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 165 s
   PASS  macros       7 of 7 items passed, 166 s
   PASS  sdc          21 of 21 items passed, 171 s
   PASS  coverage     4 of 4 items passed, 181 s
   PASS  routing      6 of 6 items passed, 234 s
   PASS  gatesim      24 of 24 items passed, 356 s
   PASS  lvs          10 of 10 items passed, 375 s
   PASS  power        4 of 4 items passed, 376 s
   PASS  drc          3 of 3 items passed, 410 s
   PASS  ir           2 of 2 items passed, 423 s
   PASS  rtl          7 of 7 items passed, 426 s
   PASS  mutants      2 of 2 items passed, 447 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` gave:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  bench        16 of 16 items passed, 13 s
   PASS  structure    7 of 7 items passed, 14 s
   PASS  crossings    5 of 5 items passed, 29 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  parasitics   3 of 3 items passed, 56 s
   PASS  electrical   19 of 19 items passed, 58 s
   PASS  slack        30 of 30 items passed, 58 s
   PASS  corners      12 of 12 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  constrained  19 of 19 items passed, 108 s
   PASS  clocks       16 of 16 items passed, 108 s
   PASS  exceptions   3 of 3 items passed, 110 s
   PASS  coverage     4 of 4 items passed, 110 s
   PASS  sdc          21 of 21 items passed, 111 s
   PASS  macros       7 of 7 items passed, 127 s
   PASS  gatesim      24 of 24 items passed, 150 s
   PASS  power        4 of 4 items passed, 178 s
   PASS  routing      6 of 6 items passed, 205 s
   PASS  ir           2 of 2 items passed, 256 s
   PASS  mutants      2 of 2 items passed, 283 s
   PASS  rtl          7 of 7 items passed, 290 s
   PASS  lvs          10 of 10 items passed, 322 s
   PASS  drc          3 of 3 items passed, 1861 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is N/A in a clone outside the project's folder, because no locked
folder is found beside it; ``signoff run signoff/caltrg.toml --only lock``
in the project's folder passed (3 of 3 items). ``levels``, ``rebuilt``,
``frozen`` and ``faults`` are N/A: the block has no hardened level below it,
commits no built view, freezes nothing and lists no project fault. Both
runs gave the figures of ``runs/signoff.csv`` to the last digit.

The own scripts, in ``make signoff``:

.. code-block:: text

   scan shift: PASS 8 chains, 3580 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/209), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: PASS 3.4% (idle 0.999 mW of 29.200 mW in standard cells, limit 15%; 2.0% with the SRAMs)
   layout power: PASS typ 3.4%, slow 3.5% of the workload in standard cells (limit 15%, zero-delay activity)
   utilization: PASS start 52.7% (target 53% +/- 2), placed 59.4%, final 61.6% (about 62% expected, -0.4 points)
   clock skew: PASS clk slow 1.58-2.09 ns (spread 0.505); axi_clk slow 1.50-1.80 ns (spread 0.300); gap slow +0.019 ns; clk fast 0.68-0.90 ns (spread 0.211); axi_clk fast 0.63-0.77 ns (spread 0.136); gap fast +0.022 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2306 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   own checks passed
   clock power: PASS clock network cells at typical: workload 7.65 mW, idle 0.91 mW (1138 cells); idle standard cells typ 0.999 mW, slow 0.842 mW

After it, ``make own-checks-faults`` ran every own script's fault test
against this build's results and passed (15 of 15, 5 min 38 s), the new
test of the clock power report's sums among them.

``make views`` built the hand-off views on this database, and
``views-check`` passed: the LEF is 1,567.2 x 990.36 um with 395 signal pins
(71 east, 130 north, 194 west), and the Liberty models lie within 2.7 ps of
the routed block.

Figures
-------

.. list-table:: ``--release`` run and own scripts, against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - idle standard-cell power, typical and slow (``test=idle``)
     - 2.449, 2.003 mW
     - 0.999, 0.842 mW (target at most 1.2 at typical)
   * - average standard-cell power at 10 and 50 kHz, typical
     - 2.55, 2.96 mW
     - 1.10, 1.49 mW (target below 1.97 and 2.55)
   * - clock network power, typical, ``test=workload`` (``clock_power_mw``)
     - 9.97 mW
     - 7.65 mW (target at most 10.0)
   * - total power, same run (``power_mw``)
     - 53.03 mW
     - 50.61 mW
   * - sequential, combinational and SRAM power
     - 14.32, 7.58, 21.16 mW
     - 14.25, 7.54, 21.17 mW
   * - idle standard-cell power over sustained, typical and slow
     - 7.7%, 7.7%
     - 3.4%, 3.5% (target at most 15%)
   * - ``clk`` mean insertion delay at slow (``clock_latency_ns``)
     - 2.026 ns
     - 1.776 ns (target no worse than release 1.2)
   * - ``clk`` arrival spread at slow (``clock_skew_ns``)
     - 0.705 ns
     - 0.512 ns (target no worse than release 1.2; 0.35 ns stays open)
   * - gap between the domains' mean arrivals, slow and fast
     - +0.013, 0.000 ns
     - +0.041, +0.013 ns (target within 0.1)
   * - clock-pin slew at typical (``clock_slew_ps``)
     - 126.4 ps
     - 112.0 ps (limit 150)
   * - setup slack, worst mode and corner
     - +0.264 ns (func, slow)
     - +0.505 ns (func, slow; ``lanes[3]`` end energy into ``register_file/entries[158]``)
   * - hold slack, worst mode and corner
     - +0.068 ns
     - +0.099 ns (func and shift, fast)
   * - setup slack, shift, slow
     - +17.73 ns
     - +17.67 ns
   * - cell area, final utilization
     - 625,415 um2, 61.6%
     - 625,014 um2, 61.6%
   * - wire length
     - 2,013,903 um
     - 1,988,567 um
   * - static IR drop
     - 0.05% (0.6 mV)
     - 0.04% (0.44 mV)
   * - DRC, LVS, antennas, routing
     - 0, pass
     - 0, pass
   * - ECO rounds
     - 3, the third changed 2 cells
     - 2, the second changed nothing

The gap row is the difference of sign-off's mean arrivals (1.776 − 1.734
and 0.707 − 0.694 ns). ``scripts/clock_skew.py``, on its own nominal
extraction, gives +0.019 and +0.022 ns.

Not checked
-----------

The record check compared this build with figures recorded from the
candidate's build of the same flow, not from an earlier release, so it
shows that the ECO's second round changed nothing rather than that two
independent builds agree. Metal density, the kit's deck's density rules,
were not checked, as in earlier releases. The SRAM power rests on the kit's
typical model and is an estimate.

