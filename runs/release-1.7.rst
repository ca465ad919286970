Release 1.7
===========

Release 1.7 is the build of the commit that holds this record's first version. It carries release 1.6's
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

