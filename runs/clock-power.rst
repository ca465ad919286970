Clock power of release 1.2
==========================

Release 1.1 spent a third of its sustained power in the clock network,
21.2 mW of 64.3 mW at typical on ``test=workload`` (sign-off's
``clock_power_mw`` on the release 1.1 build of commit ea78f6c). This record
follows that figure from its parts to the release 1.2 tree: what the clock
power was made of, why the tree was deep, the trials at the tree stage, and
the routed result.

Measurement
-----------

``scripts/clock_power.py`` (``make own-clock-power``) measures the clock
network on a routed database. It takes the VCDs of the bench's sustained
(``test=workload``) and idle (``test=idle``) windows that
``scripts/layout_power.py`` dumped from the routed netlist, reads each into
OpenSTA with the Liberty and SPEF of a corner, and sorts every cell of the
clock network into parts by its function and position. Its parts 1 to 4 are
the cells that sign-off counts as ``clock_power_mw``. The wire and clock-pin
rows show where the switching and the flip-flops' own clock power go. The
script fails when the parts do not add up to OpenSTA's Clock group, when
less than 95% of the pins take their activity from the VCD, or when any
session cannot run. The records below for release 1.1 and the trials were
made when the script still ran its own simulation of the same bench runs.

On release 1.1's routed database it gives 21.2448 mW for parts 1 to 4,
against 21.2449 mW that sign-off summed over the same 1,580 instances.
Workload run, typical corner, mW:

.. code-block:: text

   part                                                  count  internal switching     total
   1    root buffering and balancing chains                144    2.5348    0.6942    3.2292
          delay buffers                                    133    2.4252    0.6663    3.0917
          root chain axi_clk_i                              11    0.1096    0.0279    0.1375
   2    root clock gates                                    10    0.0396    0.0788    0.1184
   3    inferred clock gates                                94    0.3503    0.1745    0.5248
   4    tree buffers and other clock cells                1332   12.2919    5.0788   17.3724
          tree builder sg13g2_buf_16                      1142   12.0986    5.0788   17.1791
          dummy loads (buffers and inverters)              190    0.1933    0.0000    0.1933
   1-4  clock network cells                               1580   15.2166    6.0263   21.2448
   5    clock nets, switching power (within 1 to 4)
          wire 22.250 pF                                                  2.2846
          load pins 34.318 pF                                             3.7418
   6    register CLK pins, internal power of the clock alone 3580  8.9811

Every clock buffer was ``sg13g2_buf_16``, whose input takes 15.9 fF, so the
load pins carried more switching power than the wires. The 144 balancing
cells sit as follows: 11 in the ``axi_clk`` root chain at the north pins,
12 after it, 41 on ``clk_i`` above the root gates (21 of them in chains to
the ungated registers of the synchronizers), 27 below ``fit_gate``, 17
below ``readout_gate``, 16 below ``lane_gate``, 4 below ``input_gate``, 3
below ``reader_gate``, 3 below each SRAM gate and 1 below ``axi_gate``. The
balancing cells also run in idle where they stand above a root gate, and
made 1.20 of the 1.73 mW of idle clock power.

What the unit gates save
------------------------

The 94 gates that synthesis infers for register enables sat below their
units' root gates. For each one the saving is its registers' clock-pin
energy per edge times the edges that the gate holds back while its root gate
is open, plus the same for the buffers below it, from the workload's VCD. Its
cost is its own power and that of the delay buffers on the way from its root
gate to it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
     - Saving (mW)
     - Cost (mW)
   * - fit
     - 36
     - 945
     - 6.93
     - 0.65
   * - register_file
     - 15
     - 547
     - 7.64
     - 0.15
   * - readout
     - 5
     - 202
     - 1.83
     - 0.07
   * - input_stage
     - 1
     - 96
     - 1.38
     - 0.00
   * - moments, layer_sums, trigger, registers
     - 13
     - 353
     - 2.75
     - 0.15
   * - lanes[0] to lanes[3]
     - 24
     - 516
     - 0.00
     - 0.38
   * - all
     - 94
     - 2,659
     - 20.5
     - 1.39

So the gates save fifteen times what they cost, and the fit unit's second
level of gates was worth keeping. What it did cost was depth: the fit's
registers sat under the root gate, a tree, the tree builder's delay buffers,
a unit gate and a second tree, and the balancer padded every other branch of
``clk`` to that depth. The 24 lane gates save nothing in the workload, since
their enables are high whenever their root gate is open, but with the gates
at the root they cost only their own 0.2 mW, and they close in idle. The
change chosen was therefore to keep every gate and hang it from the root
clock, with its enable ANDed with its root gate's (``flow/clock_gates.tcl``).

Tree trials
-----------

Each trial rebuilt the tree on one placement and ran the flow's repair after
it. The trials share the placement of the gates at the root, or release
1.1's for the nested ones; the last two rows have the placement of the
release 1.2 flow, whose tie-net order and SDC differ (*Repeatable builds and
the RSZ-2008 stop*). Figures are from placement estimates at slow (``scripts/clock_skew.py
--estimate``); the power column is OpenSTA's Clock group at typical with its
default activity, which is lower than the workload's figure but ranks the
trees alike (release 1.1: 13.5 mW here, 21.2 mW on the workload). "Nested"
is the synthesized arrangement, "root" the gates hung from the root clock.
Buffers give the tree builder's root, inner and leaf cells.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 10 16 9 9 10

   * - Trial
     - Gates
     - Buffers, spacing
     - Balancing
     - Sizing after the tree
     - Mean (ns)
     - Spread (ns)
     - Power (mW)
   * - release 1.1
     - nested
     - 16/16/16, 100 um
     - tree builder
     - none
     - 2.68
     - 0.56
     - 13.5
   * - buffer list alone
     - nested
     - 8/8/8, 100 um
     - tree builder
     - none
     - 2.66
     - 0.73
     - 8.1
   * - smaller inner buffers
     - nested
     - 8/4/4, 100 um
     - tree builder
     - none
     - 3.27
     - 0.79
     - 7.3
   * - gates at the root
     - root
     - 8/4/4, 100 um
     - tree builder
     - none
     - 2.90
     - 0.69
     - 7.7
   * - every buffer to its smallest cell
     - root
     - 16/8/4, 300 um
     - tree builder
     - smallest cell by slew
     - 3.14
     - 1.52
     - 4.1
   * - same, no balancing
     - root
     - 16/8/4, 300 um
     - none
     - cell delay within 20 ps
     - 2.00
     - 1.67
     -
   * - gates cloned by location (32 sinks, 150 um)
     - root
     - 8/8/4, 300 um
     - tree builder
     - cell delay within 20 ps
     - 2.90
     - 1.16
     -
   * - cloned (64 sinks, 200 um), own balancing below the gates
     - root
     - 8/8/4, 300 um
     - chains of ``sg13g2_buf_2`` after each gate
     - smallest cell by slew
     - 2.78
     - 1.78
     -
   * - cloned, small buffers
     - root
     - 4/4/2, 100 um
     - tree builder
     - larger cell where slew needs it
     - 3.28
     - 0.80
     - 6.7
   * - cloned, inner ``sg13g2_buf_8``
     - root
     - 8/8/4, 100 um
     - tree builder
     - larger cell where slew needs it
     - 2.68
     - 0.58
     - 10.0
   * - root, inner ``sg13g2_buf_8``
     - root
     - 8/8/4, 100 um
     - tree builder
     - larger cell where slew needs it
     - 2.48
     - 0.74
     - 8.2
   * - chosen
     - root
     - 8/8/4, 300 um
     - tree builder
     - leaves by their sinks' arrival, larger cell where slew needs it
     - 2.19
     - 0.68
     - 6.6
   * - chosen, wide gates cloned (128 sinks, 300 um)
     - root
     - 8/8/4, 300 um
     - tree builder
     - leaves by their sinks' arrival, larger cell where slew needs it
     - 2.12
     - 0.97
     - 7.4
   * - release 1.2 (chosen, on its own placement)
     - root
     - 8/8/4, 300 um
     - tree builder
     - leaves by their sinks' arrival, larger cell where slew needs it
     - 2.10
     - 0.72
     - 6.6

Three things decided the tree. First, any sizing after the tree builder's
balancing undoes the balance unless it is judged at the sinks: a smaller
buffer is slower on its own, and its weaker edge also slows every stage
below it, so trials that sized by slew, or by the buffer's own delay,
spread the registers over 1.4 to 1.5 ns. The chosen sizing moves a leaf only
while its sinks' clock moves by 20 ps at most, and leaves the inner levels to
the tree builder. Second, spacing the trunk buffers 300 um apart instead of
100 um took a third of the trunk stages out and about 0.3 ns off the mean,
with ``sg13g2_buf_8`` keeping the slew under 0.1 ns on such a segment.
Third, the tree builder's balancing is needed: without it the gates' own
subtrees differ by up to 1 ns, and our own chains after the gates, or
cloning the gates by location, came out wider than its result.

The ``axi_clk`` root chain was 11 to 20 ``sg13g2_buf_16`` in release 1.1
and in the trials. It is now made of delay cells, the longest first, and one
``sg13g2_dlygate4sd3_1`` took up the 0.9 ns gap of the chosen tree.

The first routed build
----------------------

The clean build of commit 0c399ec ran ``make signoff`` with the chosen tree.
The flow passed every stage, and the ECO's third round still changed two
cells, which the stage now says plainly (``eco_rounds.txt``):

.. code-block:: text

   ECO round 1: 9 cells changed in shift, 243 in func
   ECO round 2: 0 cells changed in shift, 7 in func
   ECO round 3: 0 cells changed in shift, 2 in func
   ECO rounds did not settle: round 3 still changed 0 cells in shift and 2 in func

Sign-off's layout and timing checks passed on it (``slack``,
``electrical``, ``clocks``, ``corners``, ``placement``, ``routing``,
``antenna``, ``grid``, ``sdc``, ``constrained``, ``exceptions``,
``macros``), but every check that reads the routed netlist stopped:

.. code-block:: text

   ERROR equiv        0 of 1 items passed, 8 s
           error run: yosys exited with 1: .../layout/final.v:102633: ERROR: Cannot add cell
           `\fit/_36004__root_enable' because a signal with the same name was already created

``flow/clock_gates.tcl`` had given each new AND cell the name of its own
output net, which the database allows and Verilog does not. The AND cells
now take their own names (commit 4b5c340). On a copy of this database with
the 94 cells renamed that way, and nothing else changed, sign-off measured
the power and the record figures (``--only`` run with ``--record``), which
went into ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Build of 0c399ec
   * - ``clock_power_mw``
     - 21.24
     - 9.97
   * - ``power_mw``
     - 64.31
     - 53.03
   * - setup slack, func slow (ns)
     - +0.529
     - +0.264
   * - hold slack, fast (ns)
     - +0.085
     - +0.068
   * - ``clock_latency_ns`` (``clk`` mean arrival at slow)
     - 2.524
     - 2.026
   * - ``clock_skew_ns`` (``clk`` spread at slow)
     - 0.533
     - 0.705
   * - cell area (um2)
     - 660,993
     - 625,415

Release 1.2
-----------

Commit 4b5c340 gave the AND cells names of their own, and the clean build of
commit e0c3efe is release 1.2 (*Release 1.2*). Its clock network by part,
workload run at typical (``make own-clock-power`` in ``make signoff``):

.. code-block:: text

   part                                                  count  internal switching     total
   1    root buffering and balancing chains                119    1.1144    0.5180    1.6325
          delay buffers                                    118    1.1115    0.5119    1.6235
          root chain axi_clk_i (one sg13g2_dlygate4sd3_1)    1    0.0029    0.0061    0.0090
   2    clock gates, all on the root clocks                104    0.3798    0.1293    0.5092
   4    tree buffers                                       954    4.2230    3.5876    7.8113
          tree builder sg13g2_buf_8                        727    3.7829    2.7276    6.5109
          tree builder sg13g2_buf_4                         34    0.1535    0.2714    0.4250
          tree builder sg13g2_buf_2                        175    0.2447    0.4446    0.6893
          fanout split sg13g2_buf_2 and sg13g2_buf_4        18    0.0420    0.1440    0.1861
   1-4  clock network cells                               1177    5.7173    4.2349    9.9529
   5    clock nets, switching power (within 1 to 4)
          wire 20.378 pF                                                  2.1868
          load pins 19.215 pF                                             2.0482
   6    register CLK pins, internal power of the clock alone 3580  8.9232

The 119 balancing cells are one ``sg13g2_dlygate4sd3_1`` at the ``axi_clk``
pin (961.7, 973.4 um) and 118 delay buffers in the ``clk`` trunk above the
gates, 64 of which feed more than one gate. Counted by the gates they
feed, the fit unit's 36 gates sit behind the most of them (151 feeds, in
the fit's region about x 980 to 1,230 um), then the register file's 15 (67),
the lanes' 24 (125, west) and the other units (the script's table lists
each gate). The ``clk`` trunk has no root chain.

In idle the clock cells draw 2.36 mW (release 1.1: 1.73 mW), 1.46 mW of it in
the tree builder's delay buffers, which sit above the gates and run while
every gate is closed. The delay buffers take the tree builder's root cell,
``sg13g2_buf_8``; a smaller one there is the next saving in idle.

.. list-table:: Targets of release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
     - Run
   * - clock-network power, typical, ``test=workload``
     - 21.24 mW
     - 9.97 mW, met
     - at most 10.0 mW
     - sign-off ``power`` (``clock_power_mw``), both releases' ``--release`` runs
   * - total power, same run
     - 64.31 mW
     - 53.03 mW
     - reported
     - sign-off ``power`` (``power_mw``)
   * - idle standard-cell power over sustained, typical and slow
     - 4.3%, 4.3%
     - 7.7%, 7.7%, met
     - at most 15%
     - ``scripts/layout_power.py`` in ``make signoff``
   * - ``clk`` mean insertion delay at slow
     - 2.524 ns
     - 2.026 ns, missed
     - at most 2.0 ns
     - sign-off ``slack`` (``clock_latency_ns``)
   * - ``clk`` arrival spread at slow
     - 0.533 ns
     - 0.705 ns, missed
     - at most 0.35 ns
     - sign-off ``slack`` (``clock_skew_ns``)
   * - gap between the domains' mean arrivals, slow and fast
     - +0.018, +0.019 ns
     - +0.013, 0.000 ns, met
     - within ±0.1 ns
     - sign-off ``slack`` (``clock_arrival_*``)
   * - setup and hold, both modes, every corner
     - +0.529, +0.085 ns
     - +0.264, +0.068 ns, met
     - met
     - sign-off ``slack``

The two missed figures are what the tree builder's balancing leaves. It
brings the mean arrival of every gate's subtree to the latest one, and the
root gates whose registers lie across a whole unit keep 0.85 to 1.13 ns below
the gate at slow (``reader_gate``, ``readout_gate``, ``fit_gate``), so every
other subtree is padded to about 2.0 ns, while inside each subtree the
registers keep their own spread of up to 0.3 ns. The thirteen trials above
tried these ways round it: buffer sets and spacing under the tree
builder's balancing (best mean 2.10 ns on estimates, best spread 0.58 ns,
not both), no balancing (mean 2.00 ns, spread 1.67 ns) and our own balancing
chains after the gates (spread 1.78 ns), and cloning the gates by location
(spread 0.97 to 1.16 ns). None met both targets, and the one chosen met the
power target with timing met. The spread is wider than release 1.1's; the
ECO's hold repair took it (244 endpoints and 34 hold buffers in its first
round, one more buffer in the third).

Idle power by part
------------------

The block is idle for all but 48 cycles of each trigger, so its average
power is close to the idle figure: the duty is 0.35% at 10 kHz and 1.75% at
50 kHz. The script therefore also splits the idle window's standard-cell
power into parts at the typical and slow corners, and the workload's at
typical. It sorts the cells by the netlist's connections, not by their
names. A cell is on the free trunk when no clock gate drives its clock input
through buffers, inverters or delay cells, and a gate whose clock comes from
another gate is nested. So delay cells placed below a gate, and nested
gates, count with the gated cells. The parts must add up to OpenSTA's
standard-cell total in the same session and to the figure of
``scripts/layout_power.py`` within 0.1%, or the script fails. It reuses
that script's VCDs and reports, so ``own-layout-power`` must run first on the
same database, as it does in ``make signoff``.

Release 1.2, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Idle, typical
     - Idle, slow
     - Workload, typical
   * - balancing cells above the gates
     - 106
     - 1.471
     - 1.185
     - 1.471
   * - other buffers above the gates
     - 43
     - 0.675
     - 0.560
     - 0.675
   * - clock gates on the free trunk
     - 104
     - 0.211
     - 0.156
     - 0.524
   * - ungated registers, clock pins alone
     - 16
     - 0.085
     - 0.068
     - 0.077
   * - everything else
     -
     - 0.008
     - 0.034
     - 28.875
   * - standard cells in all
     -
     - 2.449
     - 2.003
     - 31.622

The 16 ungated registers are the two reset synchronizers and ten control
flip-flops of the input stage. Of the 119 balancing cells, 13 of the tree
builder's delay buffers lie below ``readout_gate`` and the SRAM gates, and
they count with the gated cells. Averaged over the trigger rate, the
standard cells draw:

.. list-table::
   :header-rows: 1

   * - Trigger rate
     - Duty
     - Typical
     - Slow
   * - 10 kHz
     - 0.35%
     - 2.551
     - 2.087
   * - 50 kHz
     - 1.75%
     - 2.958
     - 2.422

The trunk above the gates (parts a and b) makes 88% of the idle power at
typical, and its delay buffers alone 60%. These are the figures to compare
with when balancing delay moves below the gates.

Earlier listings printed "clock gates whose name does not match their
position" with five fit gates (``fit/_36013_``, ``fit/_36014_``,
``fit/_36032_``, ``fit/_36027_`` and ``fit/_36010_``). That check expected
the root gates to be the wrappers' ``*_gate.gate`` cells and every gate
from synthesis to sit below one, as in release 1.1. In release 1.2
``flow/clock_gates.tcl`` hangs all 94 gates from synthesis on the root
clock, so all 94 were flagged and the listing showed only the first five.
The check is gone, because the parts now follow from the connections, and
the gates are listed per unit with their count, power and arrival range.
Each gate is in ``clock_gates.csv`` in the script's work folder.
