Release 1.2
===========

Release 1.2 is the build of commit e0c3efe, and it is signed off. A clean
clone of the project, with ``build`` inside it in a folder of its own, ran
``make signoff`` once: the flow with 8 threads from synthesis to the GDS,
then ``signoff run signoff/caltrg.toml -j 8``, ``make own-checks`` and
``make own-clock-power``, in 104 minutes. Beside the sign-off run, once the
ECO stage had ended, ran ``signoff run signoff/caltrg.toml --release -j 6
--out build/signoff/release`` on the same database, and after it ``make
views`` (with ``views-check``), ``make pictures`` (of which the README's
picture was kept, and the closure record's pictures stay those of release
1.1) and a ``--record`` run of
the checks that give the recorded figures, which wrote ``runs/signoff.csv``
(the only figure that changed was ``timed_endpoints``, 15,538 to 15,539).

The commit before it, 0c399ec, had been built the same way and failed
sign-off on a netlist that its readers could not take (*Clock power of
release 1.2*, section *The first routed build*). The figures recorded from
that database, with its AND cells renamed as the fix names them, and those
of this build agree to the last digit reported: the tree's log lines, the
ECO rounds, and sign-off's slack, power and clock figures, as the repeatable
order of the flow leads one to expect (*Repeatable builds and the RSZ-2008
stop*).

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
   PASS  structure    7 of 7 items passed, 14 s
   PASS  bench        16 of 16 items passed, 26 s
   PASS  crossings    5 of 5 items passed, 35 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 65 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  coverage     4 of 4 items passed, 98 s
   PASS  electrical   19 of 19 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 120 s
   PASS  slack        30 of 30 items passed, 121 s
   PASS  corners      12 of 12 items passed, 129 s
   PASS  macros       7 of 7 items passed, 131 s
   PASS  constrained  19 of 19 items passed, 184 s
   PASS  clocks       16 of 16 items passed, 184 s
   PASS  exceptions   3 of 3 items passed, 184 s
   PASS  sdc          21 of 21 items passed, 184 s
   PASS  routing      6 of 6 items passed, 227 s
   PASS  gatesim      24 of 24 items passed, 368 s
   PASS  lvs          10 of 10 items passed, 374 s
   PASS  power        4 of 4 items passed, 385 s
   PASS  drc          3 of 3 items passed, 407 s
   PASS  rtl          7 of 7 items passed, 430 s
   PASS  ir           2 of 2 items passed, 434 s
   PASS  mutants      2 of 2 items passed, 457 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` gave:

.. code-block:: text

   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  bench        16 of 16 items passed, 14 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  crossings    5 of 5 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  placement    3 of 3 items passed, 51 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  parasitics   3 of 3 items passed, 63 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  corners      12 of 12 items passed, 65 s
   PASS  slack        30 of 30 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 72 s
   PASS  coverage     4 of 4 items passed, 73 s
   PASS  macros       7 of 7 items passed, 73 s
   PASS  constrained  19 of 19 items passed, 124 s
   PASS  clocks       16 of 16 items passed, 124 s
   PASS  exceptions   3 of 3 items passed, 125 s
   PASS  sdc          21 of 21 items passed, 125 s
   PASS  gatesim      24 of 24 items passed, 151 s
   PASS  power        4 of 4 items passed, 175 s
   PASS  routing      6 of 6 items passed, 194 s
   PASS  ir           2 of 2 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 269 s
   PASS  rtl          7 of 7 items passed, 280 s
   PASS  lvs          10 of 10 items passed, 343 s
   PASS  drc          3 of 3 items passed, 1881 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is N/A in a clone outside the project's folder, because no locked
folder is found beside it; ``signoff run signoff/caltrg.toml --only lock``
in the project's folder passed (3 of 3 items). ``levels``, ``rebuilt``,
``frozen`` and ``faults`` are N/A: the block has no hardened level below it,
commits no built view, freezes nothing and lists no project fault.

The own scripts, in ``make signoff``:

.. code-block:: text

   scan shift: PASS 8 chains, 3580 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/209), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: PASS 7.8% (idle 2.449 mW of 31.600 mW in standard cells, limit 15%; 4.6% with the SRAMs)
   layout power: PASS typ 7.7%, slow 7.7% of the workload in standard cells (limit 15%, zero-delay activity)
   utilization: PASS start 52.5% (target 53% +/- 2), placed 59.2%, final 61.6% (about 62% expected, -0.4 points)
   clock skew: PASS clk slow 1.65-2.36 ns (spread 0.709); axi_clk slow 2.04-2.12 ns (spread 0.078); gap slow -0.013 ns; clk fast 0.73-1.02 ns (spread 0.293); axi_clk fast 0.87-0.91 ns (spread 0.038); gap fast +0.011 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2309 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   own checks passed
   clock power: PASS clock network cells at typical: workload 9.97 mW, idle 2.36 mW (1177 cells)

``make views`` built the hand-off views on this database, and
``views-check`` passed: the LEF is 1,567.2 x 990.36 um with 395 signal pins
(71 east, 130 north, 194 west), and the Liberty models lie within 1.9 ps of
the routed block.

Figures
-------

.. list-table:: ``--release`` run and own scripts, against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - clock network power, typical, ``test=workload`` (``clock_power_mw``)
     - 21.24 mW
     - 9.97 mW (target at most 10.0)
   * - total power, same run (``power_mw``)
     - 64.31 mW
     - 53.03 mW
   * - sequential, combinational and SRAM power
     - 14.41, 7.50, 21.16 mW
     - 14.32, 7.58, 21.16 mW
   * - idle standard-cell power over sustained, typical and slow
     - 4.3%, 4.3%
     - 7.7%, 7.7% (target at most 15%)
   * - ``clk`` mean insertion delay at slow (``clock_latency_ns``)
     - 2.524 ns
     - 2.026 ns (target at most 2.0, missed)
   * - ``clk`` arrival spread at slow (``clock_skew_ns``)
     - 0.533 ns
     - 0.705 ns (target at most 0.35, missed)
   * - gap between the domains' mean arrivals, slow and fast
     - +0.018, +0.019 ns
     - +0.013, 0.000 ns (target within 0.1)
   * - clock-pin slew at typical (``clock_slew_ps``)
     - 64.9 ps
     - 126.4 ps (limit 150)
   * - setup slack, worst mode and corner
     - +0.529 ns (func, slow)
     - +0.264 ns (func, slow; ``lanes[3]`` end energy into ``register_file/entries[340]``)
   * - hold slack, worst mode and corner
     - +0.085 ns
     - +0.068 ns (func and shift, fast)
   * - setup slack, shift, slow
     - +17.05 ns
     - +17.73 ns
   * - cell area, placed cells, final utilization
     - 660,993 um2, 48,043, 64.0%
     - 625,415 um2, 47,829, 61.6%
   * - wire length
     - 2,022,113 um
     - 2,013,903 um
   * - static IR drop
     - 0.066% (0.787 mV)
     - 0.05% (0.6 mV)
   * - DRC, LVS, antennas, routing
     - 0, pass
     - 0, pass
   * - ECO rounds
     - 3, the third changed nothing
     - 3, the third changed 2 cells (said in ``eco_rounds.txt``)

The release 1.1 column is sign-off's ``--release`` run on its build; its gap
row is the sign-off figures' difference (2.524 − 2.506 and 1.109 − 1.091 ns).

Not checked
-----------

- The kit's extra DRC rules and the density rules were not run; sign-off
  leaves them out at this size.
- Clock power is from zero-delay activity of the routed netlist, so glitch
  power is left out, as sign-off notes for its power check.
- The SRAM figures rest on the kit's SRAM Liberty and are estimates.
