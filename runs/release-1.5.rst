Release 1.5
===========

Release 1.5 is the build of commit 9c21fa5. It adds spare cells to the
layout, so that a later change of function can be made in the metal layers
alone, and restores the setup margin that release 1.4 had lost to antenna
diodes. A clean clone of the project, with ``build`` inside it in a folder of
its own, ran ``make signoff`` once: the flow with 8 threads from synthesis to
the GDS, then ``signoff run signoff/caltrg.toml -j 8``, ``make own-checks``
and ``make own-clock-power``. Beside the sign-off run, once the flow had
ended, ran ``signoff run signoff/caltrg.toml --release -j 6 --out
build/signoff/release`` on the same database, then ``make fingerprint``,
``make views views-check`` and ``make pictures``.

``runs/signoff.csv`` in the release commit was recorded (``signoff run
--record``) on the candidate build of commit 9586a06, whose flow files are
the release's.

Spare cells
-----------

``flow/spares.tcl`` runs after global placement. It places 81 groups of 16
cells, 8 of them in the register-file fence, FIRM on legal sites. The
first trial left the groups free, and the legalizer moved one of them 94 um
from its site, which left a cell of the moments unit 126 um from any group.
Placed FIRM, the groups stay, and the logic moves out of their way with the
same largest displacement as in release 1.4 (171.6 um against 165.9 um on
release 1.4's global placement).

.. code-block:: text

   Spare groups on the lattice: 55
   Spare groups in the fence: 2 columns by 4 rows
   Spare groups: 81, 8 of them in the register-file fence, 16 cells each; farthest logic cell 93.8 um

Three project checks failed on the spares in the candidate and were changed
to pass over ``spare_`` flip-flops, whose clock is tied low and which stay
out of the chains by design. ``flow/check_place.tcl`` found 81 unclocked
register pins and ``flow/check_floorplan.py`` 81 scan flip-flops off the
chains (review row ER-7), and ``scripts/scan_shift.py`` counted 3,661 scan
flip-flops in the netlist against 3,580 on the chains. No check of the
sign-off command failed on the spares, and its configuration has no entry
for them.

Setup margin
------------

In release 1.4 the register-file net ``crystal_odd[4]`` ran 839 um (437 um
on Metal4, 214 um on Metal5, 168 um on Metal3) from a ``sg13g2_nand2_1`` in
the fence to a reader buffer in the readout. Global-route repair came before
the antenna repair, which put one diode on it in its first pass and four
more in its third, at the far gates. Nothing repaired the driver after that,
because the ECO repaired setup only below +0.05 ns. The net reached 177 fF
and 1.64 ns of slew, and set the block's setup at +0.127 ns.

Putting the antenna repair ahead of the timing repair stopped
``repair_design`` with EST-0104 (inconsistent parasitics state), with a
fresh global route and estimate in between too, and with ``-diode_only``
(three trials on the candidate's tree database). The diodes therefore stay
last at global route, and setup is now repaired up to +0.45 ns (the target
of +0.40 ns and 0.05 ns of margin) at global route and in the ECO's
functional pass, which sees every diode on extracted parasitics.

.. list-table:: Setup at slow, func
   :header-rows: 1

   * - Build
     - Setup
     - Worst path
   * - release 1.4
     - +0.127 ns
     - ``crystal_odd[4]`` (839 um, five diodes) into the register file
   * - release 1.5 candidate
     - +0.714 ns
     - ``lanes[3].lane_unit/end_energy[14]`` to ``register_file/entries[158]``

In the candidate ``crystal_odd[4]`` runs 668 um with one diode, and the
block holds 82 repair diodes, against 87 in release 1.4.

Verdicts
--------

The ``--release`` run's check lines:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  placement    3 of 3 items passed, 108 s
   PASS  antenna      1 of 1 items passed, 111 s
   PASS  crossings    5 of 5 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 139 s
   PASS  grid         7 of 7 items passed, 339 s
   PASS  lvs          10 of 10 items passed, 371 s
   PASS  parasitics   3 of 3 items passed, 430 s
   PASS  electrical   19 of 19 items passed, 430 s
   PASS  slack        30 of 30 items passed, 430 s
   PASS  corners      12 of 12 items passed, 430 s
   PASS  routing      6 of 6 items passed, 467 s
   PASS  coverage     4 of 4 items passed, 468 s
   PASS  drc          3 of 3 items passed, 516 s
   PASS  macros       7 of 7 items passed, 517 s
   PASS  bench        16 of 16 items passed, 517 s
   PASS  gatesim      24 of 24 items passed, 564 s
   PASS  clocks       16 of 16 items passed, 566 s
   PASS  constrained  19 of 19 items passed, 566 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  sdc          21 of 21 items passed, 566 s
   PASS  power        4 of 4 items passed, 591 s
   PASS  rtl          7 of 7 items passed, 626 s
   PASS  mutants      2 of 2 items passed, 633 s
   PASS  ir           2 of 2 items passed, 638 s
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

``make signoff`` gave the same verdict in 5,439 s (``drc`` took 1,845 s of
it on a loaded machine):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  placement    3 of 3 items passed, 90 s
   PASS  crossings    5 of 5 items passed, 104 s
   PASS  grid         7 of 7 items passed, 128 s
   PASS  antenna      1 of 1 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  bench        16 of 16 items passed, 266 s
   PASS  routing      6 of 6 items passed, 405 s
   PASS  macros       7 of 7 items passed, 406 s
   PASS  coverage     4 of 4 items passed, 406 s
   PASS  lvs          10 of 10 items passed, 433 s
   PASS  gatesim      24 of 24 items passed, 437 s
   PASS  power        4 of 4 items passed, 438 s
   PASS  parasitics   3 of 3 items passed, 443 s
   PASS  electrical   19 of 19 items passed, 443 s
   PASS  slack        30 of 30 items passed, 443 s
   PASS  corners      12 of 12 items passed, 444 s
   PASS  constrained  19 of 19 items passed, 493 s
   PASS  clocks       16 of 16 items passed, 493 s
   PASS  exceptions   3 of 3 items passed, 493 s
   PASS  sdc          21 of 21 items passed, 494 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  rtl          7 of 7 items passed, 527 s
   PASS  mutants      2 of 2 items passed, 558 s
   PASS  drc          3 of 3 items passed, 1845 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own scripts, in ``make signoff``:

.. code-block:: text

   scan shift: PASS 8 chains, 3580 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/209), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: PASS 3.4% (idle 0.990 mW of 29.400 mW in standard cells, limit 15%; 2.0% with the SRAMs)
   layout power: PASS typ 3.4%, slow 3.4% of the workload in standard cells (limit 15%, zero-delay activity)
   utilization: PASS start 52.7% (target 53% +/- 2), placed 60.7%, final 62.9% (about 62% expected, +0.9 points)
   clock skew: PASS clk slow 1.61-2.03 ns (spread 0.417); axi_clk slow 1.58-1.84 ns (spread 0.252); gap slow -0.004 ns; clk fast 0.70-0.88 ns (spread 0.178); axi_clk fast 0.67-0.78 ns (spread 0.112); gap fast +0.017 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2313 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   spare cells: PASS final: 1296 spare cells in 81 groups (8 in the fence), 2.62% of 49416 cells, 0 used, farthest logic cell 95.7 um (input_stage/clkdelay_9211081); 0 problems
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   own checks passed
   clock power: PASS clock network cells at typical: workload 7.80 mW, idle 0.90 mW (1127 cells); idle standard cells typ 0.991 mW, slow 0.836 mW


``make fingerprint`` wrote ``eco/release-1.5.fingerprint.gz`` from this
build (196,300 instances with fill, taps and spares, 34 GDS layers). It is
the same file to the byte as the one written from the candidate and
committed with the release, and the comparison of this build with it on
every layer passed:

.. code-block:: text

   fingerprint: PASS 196300 instances (0 differ), 34 layers (0 differ) against eco/release-1.5.fingerprint.gz

``make views`` built the hand-off views on this database, and
``views-check`` passed: the LEF check and the Liberty models within 2.6 ps
of the routed block.

``make own-checks-faults`` ran every own script's fault test against this
build afterwards: 37 of 40 passed. The two spare-cell tests failed in their
own edit scripts, because odb refuses to remove or rewire a ``dont_touch``
cell or net (ODB-0362, ODB-0372). They now clear the flag first, and both
pass on this build. The idle-power test (gates held open by a tie cell)
failed with ``Error: power_workload.tcl, 9 stoll`` in OpenSTA's
``read_vcd`` on the faulty netlist's VCD, while the check itself reads the
real netlist's VCD and passes. Its cause was not found, and the test stays
in as a listed miss.

Figures
-------

.. list-table:: ``--release`` run and own scripts, against release 1.4
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - spare cells
     - none
     - 81 groups, 1,296 cells, 2.62% of 49,416 placed cells
   * - farthest logic cell from a spare group
     - none
     - 93.7 um placed, 95.7 um final (target at most 100)
   * - setup slack, worst mode and corner
     - +0.127 ns (func, slow)
     - +0.714 ns (func, slow; target at least +0.40)
   * - hold slack, worst mode and corner
     - +0.099 ns
     - +0.083 ns (func and shift, fast)
   * - cell area
     - 624,067 um2
     - 644,056 um2 (spares 19,106 um2)
   * - final utilization
     - 61.5%
     - 62.9%
   * - total power, ``test=workload``, typical
     - 50.77 mW
     - 50.78 mW
   * - clock network power, typical (``clock_power_mw``)
     - 7.84 mW
     - 7.80 mW
   * - ``clk`` mean insertion delay at slow (``clock_latency_ns``)
     - 1.774 ns
     - 1.783 ns
   * - ``clk`` arrival spread at slow (``clock_skew_ns``)
     - 0.417 ns
     - 0.425 ns
   * - gap between the domains' mean arrivals, slow and fast
     - +0.040, +0.010 ns
     - +0.017, +0.009 ns
   * - clock-pin slew at typical
     - 101.8 ps
     - 100.4 ps
   * - static IR drop
     - 0.043%
     - 0.040% (0.48 mV)
   * - mutants, default draw
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Idle and average standard-cell power (``clock_power.py``): idle 0.991 mW
at typical and 0.836 mW at slow (release 1.4: 0.986 and 0.830, target at
most 1.2 at typical), and 1.09 and 1.49 mW on average at 10 and 50 kHz
(release 1.4: 1.09 and 1.48). The spares add leakage only, since their
inputs are tied and the flip-flops' clocks held.

Not run here: ``make proofs`` ran on the release's RTL and bench proof files
in the verification work (twelve proofs, all passing), not on this build.

