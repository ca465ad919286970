Release 1.7
===========

Release 1.7 is the build of commit 83d5389. It carries release 1.6's
function in its RTL, repairs two losses of calibration-table accesses around
resets, and is laid out again from synthesis. A clean clone of the project,
with ``build`` inside it in a folder of its own, ran ``make signoff`` once:
the flow with 8 threads from synthesis to the GDS, then ``signoff run
signoff/caltrg.toml -j 8``, ``make own-checks`` and ``make own-clock-power``.
Beside the sign-off run, once the flow had ended, ran ``signoff run
signoff/caltrg.toml --release -j 4 --out build/signoff/release`` on the same
database, then ``make views`` and ``make pictures``.

``runs/signoff.csv`` in the release commit was recorded (``signoff run
--record``) on the third candidate layout, whose flow files are the
release's and whose RTL differs from it only in the wording of the comment
above ``reset_later`` in ``rtl/caltrg_axil.sv``, on as many lines.

Table accesses around resets
----------------------------

The bench's new trials (*Verification of CALTRG*, Table accesses around
resets) were run first on the RTL of commit 1d4e82e, which is release 1.6's
function without the repair (``signoff run signoff/caltrg.toml --only
design,bench -j 4``). Two runs failed and the other ten passed:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 154 s
         fail run/test=reset_table: BENCH FAIL, after: FAIL 163772.7 ns, clk edge 22521: read 2722 at 0x1088 (taken at clk edge 22515): table word expected 0x5aa5a55a, seen 0x3f5b0088
         fail run/test=reset_compute,seed=1: BENCH FAIL, after: FAIL 129187.1 ns, clk edge 17765: read 1394 at 0x189c (taken at clk edge 17759): table word expected 0x3c3cc3e4, seen 0x7f09006f

``test=reset_compute`` had 20 misses, every one in the read-backs after a
pair whose deferred write's request fell at the last edge in reset: at L,
L + 1 and L + 2 for resets of 4, 5 and 6 cycles in functional mode, and at
L − 3, L − 2 and L − 1 in test mode. The first is the case of lane 2, word 39
after the pair on word 180 at L of a 4-cycle reset:

.. code-block:: text

   FAIL 129187.1 ns, clk edge 17765: read 1394 at 0x189c (taken at clk edge 17759): table word expected 0x3c3cc3e4, seen 0x7f09006f
   FAIL 129259.8 ns, clk edge 17775: read 1395 at 0x189c (taken at clk edge 17769): table word expected 0x3c3cc3e4, seen 0x7f09006f
   NOTE 129332.5 ns, clk edge 17785: the failures above follow a table write and read taken at clk edge 17733, 0 clk edges from rst_ni sampled low at clk edge 17733, low for 4 cycles, test mode 0

``test=reset_table`` had 4 misses, all after a pair taken one ``axi_clk``
edge before a test-mode AXI reset. The pairs at the other offsets and in
functional mode passed.

The lane's one-shot ``table_taken`` runs on the gated memory clock and is
disarmed only at the first memory-clock edge after the request falls. That
edge came from ``sram_busy``, which the compute reset cleared, and the gate
closed right after the last edge in reset, so the one-shot stayed armed and
the lane's next request got no memory cycle. ``sram_busy`` now has no reset.
It is loaded with the request at every edge that sees one, so the gate is
open at the edge after it and the one-shot is always disarmed. In the AXI
slave the table sequence was cleared one edge after the synchronized reset.
In test mode the readies clear at the first edge that samples the pin low,
and a write deferred behind a read one edge earlier starts at the next edge,
which that clear met. The sequence is now cleared from the third edge in
reset (``reset_later``). With both repairs all twelve runs passed, and seeds
2 to 7 of the two runs passed as well. The gating bench, its five mutant
patches and the twelve proofs of ``make proofs`` passed on the repaired RTL.

First layouts
-------------

The first layout stopped in detailed placement:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (36).
    spare_17_and2
    ...
   [ERROR DPL-0033] detailed placement checks failed.

Groups 17, 30, 42 and 64 had been added at cells north of the south SRAMs.
``free_point`` moved each of them off the halo to y = 145.0 to 145.5 um, and
rounding put its lower row at 139.86 um, where rows stand only between the
macros. The script checked for a row of that height anywhere in the core. It
now takes the nearest pair of rows that both run under the whole group and
checks every placed spare against its row (``flow/spares.tcl``, FLW-0933 and
FLW-0935). The next layout placed the 81 groups and legalized.

The second layout passed the sign-off command (``SIGNOFF PASS``, 29 passed,
setup +0.539 ns, hold +0.062 ns), but two of the project's own targets were
missed:

.. code-block:: text

   spare cells: FAIL final: 1296 spare cells in 81 groups (8 in the fence), 2.62% of 49505 cells, 0 used, farthest logic cell 103.2 um (clkbuf_2_0__f_fit\/_18054_); 1 problems
   clock skew: PASS clk slow 1.67-2.18 ns (spread 0.506); axi_clk slow 1.49-1.80 ns (spread 0.305); gap slow +0.103 ns; ...

The clock buffer sat on the top row at (1230.7, 975.2) um, 18 um from the
nearest placed cell. The lattice's last row lay 18 um below the core's top
edge, with groups every 220 um, so the strip above it was covered only where
placed cells had needed a group. The lattice now runs one pitch past the top
and right edges, with the points outside moved onto the edge, which adds
seven groups along those edges.

The gap between the domains' mean arrivals (target within 0.1 ns) came out
at +0.103 ns at slow. The tree stage had left ``clk`` 0.183 ns behind
``axi_clk`` on placement estimates, expecting routing to take about 0.2 ns
off ``clk`` as in earlier builds, and here it took 0.08 ns. The ECO's
functional pass now measures the gap on the extracted parasitics and, where
it is more than 0.05 ns off, gives the chain's first cell whichever of the
tree stage's cells brings it nearest to zero (``flow/eco.tcl``). The
cell's change is legalized and routed with the ECO's other changes.

Third candidate
---------------

The third layout placed 88 groups and passed every own script:

.. code-block:: text

   spare cells: PASS final: 1408 spare cells in 88 groups (8 in the fence), 2.84% of 49594 cells, 0 used, farthest logic cell 94.1 um (fit/_34798_); 0 problems
   clock skew: PASS clk slow 1.68-2.20 ns (spread 0.526); axi_clk slow 1.62-1.93 ns (spread 0.302); gap slow -0.020 ns; clk fast 0.73-0.96 ns (spread 0.226); axi_clk fast 0.69-0.82 ns (spread 0.130); gap fast +0.012 ns, one nominal extraction at both corners

The ECO's first functional pass measured and changed the root chain, and
the second found it within its bounds:

.. code-block:: text

   axi_clk root chain: clk - axi_clk +0.104 ns slow on extracted parasitics
   axi_clk root chain: axi_clock_delay_211091 takes sg13g2_dlygate4sd1_1, clk - axi_clk +0.006 ns slow, +0.005 ns fast
   axi_clk root chain: clk - axi_clk +0.004 ns slow on extracted parasitics

Its sign-off run ended in ``SIGNOFF PASS`` (29 passed, ``drc`` 2,548 s of
it on a machine that also ran both release builds), with setup +0.543 ns,
hold +0.094 ns, 50.91 mW and the domains' mean arrivals 0.004 ns apart at
slow and fast.

The ``clk`` arrival spread grew from release 1.5's 0.417 ns (own script) to
0.526 ns, and sign-off's ``clock_skew_ns`` from 0.426 to 0.539 ns. The
tree stage's balance left the subtrees' means between 1.955 and 2.197 ns at
slow on placement estimates, and single subtrees spread by up to 0.39 ns
where the balance pads a subtree with two cells. The cause of the wider
spread against release 1.5 was not traced. It still meets the target of no
worse than release 1.2's 0.705 ns, and the original 0.35 ns stays open.


Release build
-------------

The ``--release`` run on the release build's database:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no [locked folder; path left out here], so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  antenna      1 of 1 items passed, 235 s
   PASS  placement    3 of 3 items passed, 495 s
   PASS  grid         7 of 7 items passed, 511 s
   PASS  crossings    5 of 5 items passed, 871 s
   PASS  routing      6 of 6 items passed, 1032 s
   PASS  lvs          10 of 10 items passed, 1185 s
   PASS  equiv        6 of 6 items passed, 1218 s
   PASS  bench        16 of 16 items passed, 1408 s
   PASS  electrical   19 of 19 items passed, 1458 s
   PASS  parasitics   3 of 3 items passed, 1461 s
   PASS  slack        30 of 30 items passed, 1462 s
   PASS  corners      12 of 12 items passed, 1462 s
   PASS  macros       7 of 7 items passed, 1506 s
   PASS  power        4 of 4 items passed, 1508 s
   PASS  coverage     4 of 4 items passed, 1512 s
   PASS  clocks       16 of 16 items passed, 1556 s
   PASS  constrained  19 of 19 items passed, 1556 s
   PASS  exceptions   3 of 3 items passed, 1556 s
   PASS  sdc          21 of 21 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 1605 s
   PASS  gatesim      24 of 24 items passed, 1654 s
   PASS  rtl          7 of 7 items passed, 1687 s
   PASS  mutants      2 of 2 items passed, 1776 s
   PASS  drc          3 of 3 items passed, 1804 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is N/A in a clone outside the project's folder, because no locked
folder is found beside it. ``levels``, ``rebuilt``, ``frozen`` and
``faults`` are N/A: the block has no hardened level below it, commits no
built view, freezes nothing and lists no project fault. The record check
compared the release's figures with ``runs/signoff.csv`` of the candidate
and found them equal to the last digit, and the release build's synthesized
and final netlists are the candidate's to the byte.

``make signoff`` ended with exit status 0 in 8,623 s, on a machine that
ran release 1.8's build beside it. Its sign-off run gave the same verdict
(``drc`` was its longest check):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2956 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The own scripts, in ``make signoff``:

.. code-block:: text

   scan shift: PASS 8 chains, 3581 flops, each pattern out after exactly its chain length (481/482/481/482/481/482/482/210), chains 0-6 on clk and 7 on axi_clk
   reset unknowns: PASS none unknown in 666 samples of 10 control outputs from 55.0 ns, 1_2_yosys.v
   idle power: PASS 3.4% (idle 1.009 mW of 29.500 mW in standard cells, limit 15%; 2.0% with the SRAMs)
   layout power: PASS typ 3.4%, slow 3.5% of the workload in standard cells (limit 15%, zero-delay activity)
   utilization: PASS start 52.8% (target 53% +/- 2), placed 61.0%, final 63.2% (about 62% expected, +1.2 points)
   clock skew: PASS clk slow 1.68-2.20 ns (spread 0.526); axi_clk slow 1.62-1.93 ns (spread 0.302); gap slow -0.020 ns; clk fast 0.73-0.96 ns (spread 0.226); axi_clk fast 0.69-0.82 ns (spread 0.130); gap fast +0.012 ns, one nominal extraction at both corners
   register-file region: PASS 6.13% of the core (limit 15%), 2306 cells, 0 outside
   TopMetal2: PASS GDS caltrg: 0 shapes on TopMetal2 or TopVia2; database: 0 (pins 0, supply 0, signal 0, obstructions 0, masters 0)
   spare cells: PASS final: 1408 spare cells in 88 groups (8 in the fence), 2.84% of 49594 cells, 0 used, farthest logic cell 94.1 um (fit/_34798_); 0 problems
   clock slew limit: PASS 0 clock-path slew limits in 2 SDC files
   own checks passed
   clock power: PASS clock network cells at typical: workload 7.75 mW, idle 0.92 mW (1118 cells); idle standard cells typ 1.012 mW, slow 0.858 mW

``make views`` built the hand-off views on this database, and
``views-check`` passed: the LEF check and the Liberty models within 2.9 ps
of the routed block. ``make pictures`` on release 1.8's identical database
drew the pictures in ``runs/``.

Figures
-------

.. list-table:: Release build, against release 1.5 (whose layout release 1.6 kept)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.7
   * - synthesized cells
     - 41,712
     - 41,763
   * - spare groups and cells
     - 81, 1,296 (2.62%)
     - 88, 1,408 (2.84%)
   * - farthest logic cell from a spare group, final
     - 95.7 um
     - 94.1 um
   * - setup slack, func, slow
     - +0.714 ns
     - +0.543 ns (goal at least +0.40)
   * - hold slack, fast
     - +0.083 ns
     - +0.094 ns
   * - power, ``test=workload``, typical
     - 50.78 mW
     - 50.91 mW
   * - clock network power (sign-off)
     - 7.80 mW
     - 7.75 mW
   * - idle standard cells, typical (``clock_power.py``)
     - 0.991 mW
     - 1.012 mW
   * - ``clk`` mean insertion delay, slow (sign-off)
     - 1.783 ns
     - 1.849 ns
   * - ``clk`` arrival spread, slow (sign-off, own script)
     - 0.426, 0.417 ns
     - 0.539, 0.526 ns
   * - domain gap, slow and fast (own script)
     - -0.004, +0.017 ns
     - -0.020, +0.012 ns
   * - cell area, final
     - 644,056 um2
     - 648,880 um2
   * - utilization, final
     - 62.9%
     - 63.2%

Not checked
-----------

- ``make own-checks-faults`` was not run on this build. Its idle-power test
  stays a listed miss (*Release 1.5*).
- CI (``.ci/run``) was not run as a whole on the release commits. Its parts
  were run on the same sources: the model tests, ``cases-check``, ``make
  gating``, ``make gating-mutants`` (5 of 5), ``make mutants``, and
  ``flow/check_place.tcl``, ``flow/check_floorplan.py`` and ``signoff run
  --early`` on the third candidate's global placement, all passing.
- The cause of the wider ``clk`` spread against release 1.5 was not traced.
- ``excepted_endpoints`` went from 10 in release 1.5 to 8, with the same 8
  exceptions. The endpoints behind the figure were not listed.


Release 1.8
-----------

Release 1.8 is the build of commit c206654, which adds six statements to
*Interface of CALTRG* and the integration notes and changes nothing else.
It was built the same way, from its own clean clone, beside release 1.7's
build and with the same 8 threads. Its synthesized and final netlists and
its ECO's timing report are release 1.7's to the byte.

``make signoff`` ended with exit status 0 in 8,395 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2715 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   own checks passed
   clock power: PASS clock network cells at typical: workload 7.75 mW, idle 0.92 mW (1118 cells); idle standard cells typ 1.012 mW, slow 0.858 mW

The ``--release`` run on the same database:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1222 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS caltrg: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own script printed the line of release 1.7 above, figure for figure,
and ``make views`` passed ``views-check`` with models within 2.9 ps.

