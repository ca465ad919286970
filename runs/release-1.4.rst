Release 1.4
===========

Release 1.4 is the build of commit e5012a4, and it is signed off. A clean
clone of the project, with ``build`` inside it in a folder of its own, ran
``make signoff`` once: the flow with 8 threads from synthesis to the GDS,
then ``signoff run signoff/caltrg.toml -j 8``, ``make own-checks`` and
``make own-clock-power``, in 90 minutes. Beside the sign-off run,
once the ECO stage had ended, ran ``signoff run signoff/caltrg.toml --release
-j 6 --out build/signoff/release`` on the same database, and after it ``make
views views-check`` and ``make pictures`` (of which the README's picture was
kept).

The release changes the bench, the gating bench, the interface's text and
three clock scripts. The RTL, the constraints and every flow input up to the
clock tree are those of release 1.3, so synthesis and placement gave release
1.3's databases again. ``runs/signoff.csv`` in the release commit was
recorded (``signoff run --record``) on the database of the candidate build
of commit 5a77093 (*Clock leaf sizing on fresh estimates*), whose flow files
are the release's. That candidate's own sign-off had failed only its
``record`` check, against release 1.3's record, because its routed setup fell
from +0.505 to +0.127 ns. The release build gave the candidate's figures to
the last digit.

.. image:: caltrg.png
   :width: 100%

Verdicts
--------

The ``--release`` run's check lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  placement    3 of 3 items passed, 98 s
   PASS  crossings    5 of 5 items passed, 103 s
   PASS  grid         7 of 7 items passed, 290 s
   PASS  antenna      1 of 1 items passed, 333 s
   PASS  macros       7 of 7 items passed, 378 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  lvs          10 of 10 items passed, 385 s
   PASS  bench        16 of 16 items passed, 429 s
   PASS  coverage     4 of 4 items passed, 431 s
   PASS  routing      6 of 6 items passed, 485 s
   PASS  drc          3 of 3 items passed, 505 s
   PASS  gatesim      24 of 24 items passed, 505 s
   PASS  power        4 of 4 items passed, 510 s
   PASS  parasitics   3 of 3 items passed, 516 s
   PASS  electrical   19 of 19 items passed, 516 s
   PASS  slack        30 of 30 items passed, 516 s
   PASS  corners      12 of 12 items passed, 516 s
   PASS  ir           2 of 2 items passed, 556 s
   PASS  clocks       16 of 16 items passed, 564 s
   PASS  constrained  19 of 19 items passed, 564 s
   PASS  exceptions   3 of 3 items passed, 564 s
   PASS  sdc          21 of 21 items passed, 564 s
   PASS  rtl          7 of 7 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 587 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make signoff`` gave:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 20 s
   PASS  placement    3 of 3 items passed, 82 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  crossings    5 of 5 items passed, 95 s
   PASS  grid         7 of 7 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 194 s
   PASS  slack        30 of 30 items passed, 194 s
   PASS  electrical   19 of 19 items passed, 194 s
   PASS  corners      12 of 12 items passed, 194 s
   PASS  antenna      1 of 1 items passed, 206 s
   PASS  routing      6 of 6 items passed, 336 s
   PASS  macros       7 of 7 items passed, 336 s
   PASS  coverage     4 of 4 items passed, 336 s
   PASS  bench        16 of 16 items passed, 339 s
   PASS  constrained  19 of 19 items passed, 384 s
   PASS  exceptions   3 of 3 items passed, 384 s
   PASS  clocks       16 of 16 items passed, 384 s
   PASS  sdc          21 of 21 items passed, 385 s
   PASS  lvs          10 of 10 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 442 s
   PASS  power        4 of 4 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 510 s
   PASS  ir           2 of 2 items passed, 515 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  drc          3 of 3 items passed, 2015 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is N/A in a clone outside the project's folder, because no locked
folder is found beside it. ``signoff run signoff/caltrg.toml --only lock``
in the project's folder passed (2 of 2 items). ``levels``, ``rebuilt``,
``frozen`` and ``faults`` are N/A: the block has no hardened level below it,
commits no built view, freezes nothing and lists no project fault.

The own scripts, in ``make signoff``:

.. code-block:: text

   scan shift: PASS 8 chains, 3580 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/209), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: PASS 3.4% (idle 0.986 mW of 29.400 mW in standard cells, limit 15%; 2.0% with the SRAMs)
   layout power: PASS typ 3.4%, slow 3.4% of the workload in standard cells (limit 15%, zero-delay activity)
   utilization: PASS start 52.7% (target 53% +/- 2), placed 59.4%, final 61.5% (about 62% expected, -0.5 points)
   clock skew: PASS clk slow 1.59-2.01 ns (spread 0.414); axi_clk slow 1.49-1.80 ns (spread 0.311); gap slow +0.019 ns; clk fast 0.69-0.87 ns (spread 0.177); axi_clk fast 0.63-0.77 ns (spread 0.140); gap fast +0.021 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2308 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   own checks passed
   clock power: PASS clock network cells at typical: workload 7.84 mW, idle 0.89 mW (1137 cells); idle standard cells typ 0.986 mW, slow 0.830 mW

``make views`` built the hand-off views on this database, and
``views-check`` passed: the LEF is 1,567.2 x 990.36 um with 395 signal pins
(71 east, 130 north, 194 west), and the Liberty models lie within 2.5 ps of
the routed block. ``make own-checks-faults`` ran every own script's fault
test against this build's results afterwards and passed (15 of 15, 5 min 26 s).

Verification
------------

These ran on commit e5012a4 or on commits with the same bench and RTL, and
are described in the verification notes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``.ci/run`` on a clean clone of e5012a4 (empty ``HOME``)
     - passed in 17 min 42 s on a loaded machine: model tests, cases, the
       gating bench (12 of 12), ``make gating-mutants`` (5 of 5 caught, about
       90 s each), the default mutant draw (28 of 30, 19 of 20), coverage
       (100%), and the flow through global placement with the early
       sign-off
   * - the twelve bench runs, from the built bench of ``make function``
     - 0.66 s of wall time together
   * - ``make -j 2 proofs``
     - eleven proofs pass (``abc pdr``)
   * - the six mutant draws (default, seeds 1 to 5) on commit dec5649
     - every bar met, every survivor answered (*Verification of CALTRG*,
       section Mutants)
   * - ``signoff run signoff/caltrg.toml --only gatesim`` with the bench of
       commit dec5649 on release 1.3's netlists (the same RTL)
     - 24 of 24, before the release build ran it on its own netlists

Figures
-------

.. list-table:: ``--release`` run and own scripts, against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup slack, worst mode and corner
     - +0.505 ns (func, slow)
     - +0.127 ns (func, slow: ``crystal_odd[4]`` into the register file)
   * - hold slack, worst mode and corner
     - +0.099 ns
     - +0.099 ns
   * - idle standard-cell power, typical and slow (``test=idle``)
     - 0.999, 0.842 mW
     - 0.986, 0.830 mW (target at most 1.2 at typical)
   * - average standard-cell power at 10 and 50 kHz, typical
     - 1.10, 1.49 mW
     - 1.09, 1.48 mW
   * - clock network power, typical, ``test=workload`` (``clock_power_mw``)
     - 7.65 mW
     - 7.84 mW (target at most 10.0)
   * - total power, same run (``power_mw``)
     - 50.61 mW
     - 50.77 mW
   * - sequential, combinational and SRAM power
     - 14.25, 7.54, 21.17 mW
     - 14.26, 7.50, 21.17 mW
   * - idle standard-cell power over sustained, typical and slow
     - 3.4%, 3.5%
     - 3.4%, 3.4% (target at most 15%)
   * - ``clk`` mean insertion delay at slow (``clock_latency_ns``)
     - 1.776 ns
     - 1.774 ns
   * - ``clk`` arrival spread at slow (``clock_skew_ns``)
     - 0.512 ns
     - 0.417 ns (0.35 ns stays open)
   * - gap between the domains' mean arrivals, slow and fast
     - +0.041, +0.013 ns
     - +0.040, +0.010 ns (target within 0.1)
   * - clock-pin slew at typical (``clock_slew_ps``)
     - 112.0 ps
     - 101.8 ps (limit 150)
   * - static IR drop
     - 0.04%
     - 0.04% (0.52 mV)
   * - placed cells, cell area
     - 48,171, 625,014 um2
     - 48,057, 624,067 um2
   * - ECO rounds (cells changed in shift and func)
     - 1/167, then 0/0
     - 1/103, then 0/0
   * - mutants, default draw (all, control)
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The setup margin went to one net. The new leaf sizes moved the hold buffers
(491 instead of 508) and with them the routes, and the antenna repair at the
global route gave the register-file net ``crystal_odd[4]``, driven by
``register_file/_1660_`` (``sg13g2_nand2_1``), five diodes instead of two. Its
load rose from 123.5 to 163.9 fF and its slew from 1.23 to 1.64 ns. The next
worst path that avoids it has +0.487 ns. A stronger driver or a diode rule for
weak drivers was not tried in this release.

What was not run: the gate-level bench on the release's netlists outside
sign-off's own ``gatesim``, and any change to the flow after the candidate
build. The comment of ``flow/clock_balance.tcl`` in the release commit gives
the routed spread as about 0.06 ns over the tree stage's 0.37 ns, and the
release routed to 0.417 ns.

