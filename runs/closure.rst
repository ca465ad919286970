Closure on the frozen RTL
=========================

This record covers the runs that took the first full pass (commit f0a7277)
to sign-off inside the frozen outline. The final figures come from one clean
checkout of commit ea78f6c in a folder of its own: ``make final`` with 8
threads, then ``make signoff`` after a fast-forward to 6346559, which only
emptied ``signoff/pending`` and changed no input of any flow stage, so that
nothing was rebuilt. That checkout first ran ``make final`` at commit
ce0bda3 (stopped in the ECO's second round, see *The ECO in rounds*) and at
4621ff4 (whole sign-off, one hold miss); each fast-forward changed only the
ECO's inputs, and only the ECO stage ran again. Release 1.0 (commit 96285f6,
record *Release 1.0*) and the diagnosis runs before it used the same flow.
Each section gives the cause that the reports showed, the fix, and the
figures before and after.

.. image:: closure-routed.png
   :width: 100%

Green are the lanes and calibration SRAMs, yellow the register-file fence,
cyan and magenta the layer sums and moments, red the fit unit, blue the
AXI4-Lite registers, purple the readout.

Clock insertion and the two domains
-----------------------------------

The first pass clocked ``clk`` registers 2.52 to 3.10 ns after the pin at the
slow corner and ``axi_clk`` registers 1.49 to 1.66 ns after theirs, so every
path between the domains paid about 1.2 ns (``scripts/clock_skew.py``, mean
arrivals 2.668 and 1.439 ns). Three things build that depth.

- The tree builder places every clock gate at the centre of its sinks. The
  flow moved the root gates next to ``clk_i`` before the tree, but a session
  that printed the input gate's location before and after
  ``clock_tree_synthesis`` found it at (969.1, 975.2) um before and at
  (321.2, 488.4) um after, so the move never reached the layout. It is gone.
- The fit unit has two levels of gating: its root gate and the gates that
  synthesis infers for its register enables. Below the root gate its
  registers see a four-level tree, a pair of delay buffers, the inferred gate
  and another four-level tree, 1.84 to 2.39 ns in all.
- The latency balancer brings every root gate to the fit's depth. In the
  first pass it put 111 delay buffers ahead of the other root gates, so the
  SRAM gates saw the edge 2.0 ns after the pin, against 0.68 ns for the fit
  gate.

We tried to cut the ``clk`` insertion delay at the tree on the new placement,
one tree build each with nothing else changed:

.. list-table::
   :header-rows: 1

   * - Tree settings
     - ``clk`` mean arrival, slow
     - ``clk`` spread, slow
   * - buffer distance 100 um, cluster diameter 50 um (flow)
     - 2.690 ns
     - 0.600 ns
   * - buffer distance 200 um
     - 2.611 ns
     - 0.837 ns
   * - cluster diameter 100 um
     - 2.686 ns
     - 0.701 ns

The fit unit in one piece (below) shortened its trees a little: in the
release build ``clk`` reaches its registers at a mean of 2.512 ns at slow,
against 2.668 ns in the first pass. Their depth follows the number of sinks
under each gate more than their spread. The insertion delay of ``clk`` is
therefore cut by 0.16 ns only. What would cut it further is the inferred
second level of gates in the fit unit, which is a synthesis choice with an
area and power cost, and it was not made in this closure.

Instead the two trees are built to one insertion delay. After the tree,
``cts_repair.tcl`` adds ``sg13g2_buf_16`` clock buffers at the root of
``axi_clk`` one at a time, until ``axi_clk`` arrives later than ``clk`` at
the slow corner, and keeps the count with the smallest difference at either
corner. A buffer gains less from slow to fast than the gates do, which is
why the fast corner keeps a residue:

.. code-block:: text

   axi_clk root with  0 buffers: clk - axi_clk 1.115 ns slow, 0.620 ns fast
   axi_clk root with 12 buffers: clk - axi_clk 0.082 ns slow, 0.151 ns fast
   axi_clk root with 13 buffers: clk - axi_clk -0.012 ns slow, 0.110 ns fast
   axi_clk root: 13 buffers kept, clk - axi_clk -0.012 ns slow, 0.110 ns fast

.. list-table:: Register clock arrivals, ``scripts/clock_skew.py``, one nominal extraction scaled per corner
   :header-rows: 1

   * -
     - first pass, slow
     - closure, slow
     - first pass, fast
     - closure, fast
   * - ``clk`` registers
     - 2.518 to 3.099 ns
     - 2.318 to 3.007 ns
     - 1.148 to 1.425 ns
     - 1.060 to 1.434 ns
   * - ``axi_clk`` registers
     - 1.494 to 1.657 ns
     - 2.590 to 2.689 ns
     - 0.654 to 0.738 ns
     - 1.150 to 1.203 ns
   * - mean ``clk`` minus mean ``axi_clk``
     - +1.229 ns
     - +0.025 ns
     - +0.581 ns
     - +0.048 ns

The first closure build took the 13 buffers above and ended, once routed,
at −0.218 ns slow and −0.086 ns fast: the routed ``clk`` trees came out
0.21 ns faster than their placement estimates, while the chain kept its
delay. The balance therefore now aims at ``clk`` 0.2 ns behind ``axi_clk`` on
the estimates, and the release build kept 11 buffers (+0.187 ns slow and
+0.203 ns fast estimated, +0.025 ns and +0.048 ns routed). Release 1.1
kept 11 as well (+0.154 ns slow and +0.185 ns fast estimated, −0.006 ns and
+0.032 ns routed, from ``scripts/clock_skew.py`` in its ``make signoff``).

``scripts/clock_skew.py`` now fails when the two domains' mean arrivals are
more than 0.2 ns apart at a corner. It fails on the first pass (+1.229 ns
slow, +0.581 ns fast), and a fault test removes the delay chain from the
tree and expects the failure.

The paths between the domains, with the 100 ps pin allowance in their
uncertainty (0.32 ns setup, 0.15 ns hold), from ``flow/report_closure.tcl``
on the release build's final database in sign-off's reading of the SDC:

.. list-table::
   :header-rows: 1

   * - Crossing
     - setup, slow
     - hold, slow
     - hold, fast
   * - ``clk`` to ``axi_clk`` (table read data into ``s_axil_rdata_o``)
     - +2.023 ns (first pass −0.931 ns)
     - +0.806 ns
     - +0.225 ns
   * - ``axi_clk`` to ``clk`` (table requests, write data, thresholds into
       the lanes and SRAMs)
     - +2.372 ns
     - +0.492 ns
     - +0.098 ns

The same report on the final build's database, with sign-off's extracted
parasitics read before the SDC: ``clk`` to ``axi_clk`` +1.896 ns setup at
slow, +0.773 ns hold at slow and +0.214 ns at fast (worst table read data:
+1.992 ns setup); ``axi_clk`` to ``clk`` +1.819 ns, +0.580 ns and
+0.106 ns.

Repair on real wire loads
-------------------------

Repair at the global route was skipped in the first pass, and the ECO
repaired on placement estimates because buffering on the routed database
stopped with:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'lanes\[1\].lane_unit/table_rdata\[20\]$_DFF_P_/Q' and net 'table_rdata\[52\]' at grid (651600, 162000): found route to 1 pins, expected 3

On a routed database the resizer estimates a new net from the global
router's routes held in memory. After ``read_db`` and ``global_route
-start_incremental`` the router holds none, although the guides are in the
database (48,372 of 48,447 nets): only ``estimate_parasitics
-global_routing`` loads them. With no routes the tree of a net holds only the
loads in the driver's own routing tile, and any buffer then stops the run.
Each hypothesis was tried alone on a copy of the first pass's routed
database. Setting the router's layers again and reading no SPEF both left
the error. Loading the routes with the estimate removed it, and reading the
SPEF again over the estimate kept the extracted figures as the starting
point. A dump of the router's segments read 0 lines after
``-start_incremental`` and 508,944 after the estimate. The smallest
reproduction is:

.. code-block:: tcl

   read_db 5_route.odb
   read_sdc 5_route.sdc
   global_route -start_incremental
   est::set_parasitics_src detailed_routing
   rsz::fully_rebuffer [get_pins {lanes[1].lane_unit/table_rdata[20]$_DFF_P_/Q}]

It fails as above, and passes with ``estimate_parasitics -global_routing``
after ``-start_incremental``. The router not loading the stored guides at
``-start_incremental`` looks like a fault of the tool. The flow works around
it, so it is no open item.

The flow now repairs in three places. At the global route
(``route_repair.tcl``) ``repair_design`` aims 20% inside the slew and
capacitance limits, because the first pass's detailed routes ran up to 17%
longer than their estimates, and setup and hold are repaired on the global
routes. The ECO (``eco.tcl``) repairs slew, capacitance, fanout, setup and
hold on the extracted parasitics of the detailed routes, and buffers the
nets that ``repair_design`` leaves behind their drivers (SRAM outputs). In
the release build its second pass read the shift SDC, repaired hold and the
electrical limits again, and rerouted what changed. The final flow runs the
ECO in rounds with the function mode last (*The ECO in rounds*, below).

.. list-table:: Release build, worst slack of the function mode and electrical violations
   :header-rows: 1

   * - Stage
     - setup, slow
     - hold, fast
     - slew, cap, fanout
   * - global route, before repair (global-route parasitics)
     - +0.162 ns
     - −0.057 ns
     - 9 slew
   * - global route, after repair
     - +0.162 ns
     - +0.045 ns
     - none
   * - detailed route, before the ECO (extracted)
     - +0.653 ns
     - −0.029 ns
     - 2, 2, 5
   * - after the ECO's function pass (extracted)
     - +0.659 ns
     - +0.084 ns
     - 0, 0, 1
   * - after the ECO's shift pass (extracted)
     - −0.143 ns
     - +0.095 ns
     - 0, 0, 0

The fanout violations before the ECO are antenna diodes of the global
route's repair on nets of eight loads, and the one after its function pass is
a diode of its own antenna repair. The shift pass repairs the electrical
limits too, which cleared it. It also cost the function mode's setup: its
hold repair with 0.1 ns of margin put delay on ``fe_valid_i``'s path into
the input clock gate (``input_gate.gate/GATE``), which shift times at 40 ns.
That is the release's open setup item, closed by the ECO in rounds below.

Flow constraints and sign-off
-----------------------------

The function SDC had two readings. The flow left ``scan_en_i`` and
``test_mode_i`` free and gave the reset pins a plain input delay, while
sign-off held the test pins at 0 and bounded the reset pins as asynchronous.
The reset pins now have the sign-off constraints in both readings. The test
pins stay free in the flow, and the SDC says why: a try with them held at 0
left the scan-enable and test-mode trees unbuffered, because the resizer
skips a constant net, and they reached 107 ns of slew at the global route.
With them free the flow times the shift paths at the functional clock, so
its hold repair covers them.

Shift is timed by its own SDC, which OpenSTA cannot hold beside the
functional one in a session (deleting the clocks to read it crashed in
``enqueueRefPinInputDelays``). The flow therefore repairs shift hold in a
session of its own after the tree and in the ECO's second pass, and reports
both modes after each repair stage:

.. list-table::
   :header-rows: 1

   * - Stage (parasitics)
     - func setup, slow
     - func hold, fast
     - shift hold, slow
     - shift hold, fast
   * - after the tree, shift pass (placement)
     - +0.725 ns
     - +0.050 ns
     - +0.142 ns
     - +0.050 ns
   * - after the global route (placement)
     - +0.722 ns
     - -0.012 ns
     - +0.143 ns
     - -0.012 ns
   * - after both ECO passes (extracted), release build
     - -0.143 ns
     - +0.095 ns
     - +0.274 ns
     - +0.095 ns
   * - after the ECO's rounds (extracted, SPEF read before the SDC), final
       build
     - +0.529 ns
     - +0.085 ns
     - +0.314 ns
     - +0.085 ns

The reset pins' paths, bounded by ``set_max_delay`` as asynchronous inputs,
have +1.099 ns at slow in the release build and +0.780 ns in the final build
(the ``path delay`` group), and
every other endpoint of the function mode meets setup at slow, the readout's
read stage included (in the release build all but its one open item).

The stages before the ECO are timed here with placement parasitics, which
read hold 60 ps worse at the global route than the global-route parasitics
that its repair used (+0.045 ns).

Calibration SRAM address
------------------------

One beat-index register in the input stage fed the address pins of all four
calibration SRAMs, at both edges of the core (321 fF against 300 fF), and
the address pins need about 0.8 ns of hold at the fast corner. Each lane now
loads its own copy of the beat index with the input register (review row
IR-3). Hold repair then places its delay on a net whose only loads are one
SRAM's address pins. The bench passed unchanged, and sign-off's
equivalence check compares the new RTL with the netlist. Note that the
kit's SRAM fast view is characterized at −55 °C while the cells are at
−40 °C, because the kit has only that.

Hold at the address pins at the fast corner, release build: +0.098 ns
(lane 0), +0.124 ns (lane 1), +0.119 ns (lane 2) and +0.158 ns (lane 3),
against −0.055 ns in the first pass. No capacitance limit is broken. Final
build: +0.271 ns, +0.106 ns, +0.110 ns and +0.207 ns.

SRAM output load
----------------

``A_DOUT[30]`` of the lane 3 SRAM drove 74.6 fF against the SRAM's 64 fF.
The fit unit now leaves lane 3's logic where it was, about 250 um west of
its SRAM, so the fix is a buffer at the pins. ``repair_design`` at the global
route aims 20% inside the limit, and the ECO buffers any SRAM output still
over it behind the pin.

In the release build the worst SRAM output is ``A_DOUT[27]`` of lane 3 at
58 fF, and every lane's read path into its data register meets setup at the
slow corner: +1.024 ns (lane 0), +1.147 ns (lane 1), +1.232 ns (lane 2) and
+0.941 ns (lane 3). That build still had ``A_DOUT[14]`` at 64.27 fF, which
the flow's electrical report did not list (*The ECO in rounds*). In the final
build the ECO buffered three outputs over 80% of the limit (``A_DOUT[4]`` of
lane 2 at 52.74 fF, ``A_DOUT[12]`` and ``A_DOUT[26]`` of lane 3 at 59.27 and
61.40 fF), the worst SRAM output is ``A_DOUT[28]`` of lane 3 at 49.18 fF (its
net capacitance on sign-off's slow parasitics, read by hand in OpenROAD), and the read paths meet setup by +1.151, +1.153,
+1.040 and +0.873 ns.

Clock fanout
------------

``clkbuf_0_register_file/_1237_`` drove 16 clock buffers. The tree builder
inserts a buffer on a level only where its segment is longer than the buffer
distance (100 um). The register file's widest gate has 84 sinks within 66 um,
so no inner level got a buffer and the subtree's root drove all 16 leaf
clusters. A step wrapped around ``clock_tree_synthesis`` now splits every
clock net above eight loads into groups of neighbouring loads behind their
own buffers, before the tree's buffers are legalized:

.. code-block:: text

   Clock net clknet_0_register_file\/_1237_: 16 loads split into 2 groups

Fit unit floorplan
------------------

In the first pass 30% of the fit's cells lay west of the register-file fence,
between the lanes and the register file, and 90 of its nets joined cells on
both sides, 71.2 mm of half-perimeter wire. The fit's worst path at the slow
corner was −0.431 ns (``fit/views[1].intercept_term.product[58]``). The fence
now starts at the west edge of the second column of calibration SRAMs,
beside the lanes, and the readers follow it, which leaves the fit room in one
piece between the readers and the trigger pins.

.. image:: closure-placement.png
   :width: 100%

.. list-table::
   :header-rows: 1

   * - Placed design
     - First pass
     - Closure
   * - fence (um)
     - 649.0 to 918.2
     - 446.9 to 716.6
   * - fit cells west of the fence
     - 5,844 of 19,475 (30.0%)
     - 0 of 19,414
   * - fit cell x at 10%, 50%, 90% (um)
     - 438, 1,088, 1,454
     - 924, 1,199, 1,469
   * - fit nets across the fence
     - 90, 71.2 mm
     - 0
   * - register-file region
     - 6.12% of the core
     - 6.13% of the core

Placement now runs timing-driven (``GPL_TIMING_DRIVEN = 1``). Global
placement took 2 min 13 s against 1 min 5 s, and the placed design met
setup with placement parasitics. CI places without timing, because one
timing-driven placement in a loaded CI checkout stopped with ``RSZ-2008``
(wire step options empty) in the placer's own repair, where the same inputs
had placed cleanly three times.

In the release build the fit unit is in one piece as well (0 of 19,461
cells west of the fence, x at 10%, 50% and 90% of 924, 1,195 and 1,468 um).
No path through it is among the worst of the final database.

The ECO in rounds
-----------------

The release build left two items open, and the trial ECO on a copy of it
(shift hold without margin, 20% capacitance margin) closed neither. Reading
that trial's database found a cause for each, and the clean builds after the
fixes found a third.

**Setup.** Sign-off's worst path of the trial:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.12367 ns (at least 0), lanes[1].lane_unit/end_energy[11]$_DFFE_PP_/Q to register_file/entries[334]$_DFFE_PP_/D

   place9518/X (sg13g2_buf_2)     3 loads  144.1 fF  0.464 ns
   fanout12157/X (sg13g2_buf_1)   2 loads  193.7 fF  1.225 ns slew  1.076 ns
   fanout12482/X (sg13g2_buf_1)   8 loads  205.4 fF  1.297 ns slew  1.252 ns
   fanout12481/X (sg13g2_buf_1)   8 loads  100.1 fF  0.638 ns slew  0.828 ns

None of the three ``fanout*`` buffers was in the routed database before the
ECO. ``place9518`` drove 8 loads after the tree and 10 after the route,
two of them antenna diodes (``sg13g2_antennanp``, whose pin counts one
load of the Liberty fanout limit of 8). The ECO's function pass split it and
gave ``fanout12157`` 8 loads; its own antenna repair then put 8 diodes on
that net (16 loads), and the shift pass, which came after it and repaired
the electrical limits too, split it again into two more ``buf_1``. Nothing
timed the function mode after that pass. The same session on the trial's
final database and parasitics read −0.124 ns with one corner and with both,
so the flow's extraction agrees with sign-off's here; the function pass had
reported +0.647 ns before the shift pass ran.

**Capacitance.** ``A_DOUT[14]`` of lane 3 drives one flip-flop 226 um away
(``table_rdata[14]``). Its net reads 64.26 fF in the flow's extraction as in
sign-off's (same rules and via resistances), but ``report_check_types
-max_capacitance -violators`` did not list it in either session, and the
ECO buffered only the SRAM outputs on that list.

**Shift hold.** The clean build of commit 4621ff4, with the two fixes below,
closed both items and found a third:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.013629 ns (at least 0), rst_ni to compute_reset_sync.sample$_DFF_P_/D; 1 of 7650 endpoints miss, by 0.01363 ns in all

The flow's report of the same database gave +0.015 ns. The SDC takes each
port budget's reference pin at the clocks' mean arrival when it is read. The
flow read the SDC before the SPEF and sign-off reads it after, so the two
took different reference registers. On that database, with both corners
loaded, the same session gives −0.011 ns with the SPEF read first and
+0.015 ns with the SDC read first.

Fixes, each in the next run:

- The ECO runs in rounds. Each round is a shift pass (hold only) and then a
  function pass (slew, capacitance and fanout 20% inside the limits, setup
  with 0.05 ns of margin, hold), each on the parasitics extracted after the
  pass before, so the function mode has the last word. Rounds repeat, at
  most three, until neither pass changes a cell (commit ce0bda3).
- Every SRAM output net over 80% of the SRAM's 64 fF at slow, by its net
  capacitance, gets a buffer behind the pin (commit ce0bda3).
- From the second round the resizer estimates changed nets from placement:
  the clean build of commit ce0bda3 stopped in its second round with
  ``RSZ-0074`` on ``registers/_0583_`` (found route to 1 pins, expected 2),
  a net of three pins whose guides the first round had written; why the
  router could not join them to its pins was not traced. Hold margin in
  those rounds is 0.05 ns (commit 4621ff4).
- The ECO, the per-mode reports and the closure excerpts read the SPEF
  before the SDC, as sign-off does; the shift pass repairs hold with
  0.03 ns of margin (commit ea78f6c).

The final build's ECO, from ``reports/eco_rounds.txt`` and the passes' own
reports (in-session extraction after each pass; setup at slow in the
function mode, hold at fast in the pass's mode):

.. list-table::
   :header-rows: 1

   * - Pass
     - cells changed, nets rerouted
     - setup, slow
     - hold, fast
     - slew, cap, fanout
   * - detailed route, before the ECO
     -
     - +0.525 ns
     - −0.048 ns (shift)
     - 10, 0, 5
   * - round 1, shift
     - 10, 20
     -
     - +0.035 ns
     - 10, 0, 5
   * - round 1, function
     - 841, 1,350
     - +0.529 ns
     - +0.084 ns
     - 0, 0, 1
   * - round 2, shift
     - 0
     -
     - +0.084 ns
     - 0, 0, 1
   * - round 2, function
     - 5, 9
     - +0.529 ns
     - +0.085 ns
     - 0, 0, 0
   * - round 3, shift and function
     - 0, 0
     - +0.529 ns
     - +0.085 ns
     - 0, 0, 0

The fanout violation after the first round is again a net that its antenna
repair's diodes took over eight loads; the second round split it, and the
third changed nothing. The ECO stage took 33 minutes with 8 threads.

Sign-off on each build:

.. list-table::
   :header-rows: 1

   * - Build
     - setup, slow, func
     - hold, fast
     - worst SRAM output
     - verdict
   * - release 1.0 (96285f6)
     - −0.074 ns
     - +0.095 ns
     - 64.27 fF
     - FAIL: slack, electrical, record
   * - trial ECO on a copy of it (8e8fd2c, 639d668; ``slack`` and
       ``electrical`` only)
     - −0.124 ns
     - +0.009 ns
     - 64.26 fF
     - FAIL: slack, electrical
   * - clean build of 4621ff4
     - +0.529 ns
     - −0.014 ns (shift, ``rst_ni``)
     - under 64 fF
     - FAIL: slack (and two pending rows with nothing under them)
   * - clean build of ea78f6c (final)
     - +0.529 ns
     - +0.085 ns (func and shift)
     - 49.18 fF
     - PASS, whole run and ``--release``

Layout checks
-------------

Every layout of the closure that reached sign-off stayed clean. The working
build (13-buffer chain), the release 1.0 build, the clean build of 4621ff4
and release 1.1 gave:

.. list-table::
   :header-rows: 1

   * - Check
     - working build
     - release 1.0
     - 4621ff4
     - release 1.1
   * - DRC (kit deck)
     - pass, 0 markers
     - pass, 0 markers of 590 rules
     - pass
     - pass, 0 markers
   * - LVS
     - pass
     - pass, 10 of 10 items
     - pass, 10 of 10 items
     - pass, 10 of 10 items
   * - antenna
     - pass
     - pass
     - pass
     - pass
   * - static IR drop
     - pass
     - 0.058% (0.696 mV)
     - pass
     - 0.066% (0.787 mV)

The ``--release`` runs did not run the kit's extra DRC rules or the density
check (a release of over 10,000 cells), and the SRAMs are
black boxes to DRC and LVS.

Not checked
-----------

- The ECO in rounds rests on one clean build. Its later rounds' placement
  estimate was tried once beforehand, as a single function pass on a copy
  of the trial ECO's database (it repaired the −0.124 ns path to +0.619 ns
  in its own extraction; that copy was not signed off).
- Whether the rounds settle on another layout is not known: each antenna
  repair can take a net over eight loads again, and after three rounds the
  flow stops and leaves what remains to sign-off.
- Why ``report_check_types -max_capacitance`` did not list the 64.26 fF SRAM
  output against its 64 fF limit was not traced or reduced to a small case;
  the ECO's own check by net capacitance stands in for it at the SRAM
  outputs only.
- The three tree settings above are one build each on one placement.
- The insertion delay of ``clk`` was not cut at its cause, the fit unit's
  inferred clock gates.
- The fault test of the clock-skew check runs on the tree stage's database,
  with the chain taken out; the check's failure on the first pass's database
  was seen by hand.
