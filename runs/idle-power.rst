Idle power of release 1.3
=========================

The block is idle nearly all the time. An event takes 48 cycles, so at a
trigger rate of 10 to 50 kHz it computes for 0.35 to 1.75% of the time, and
its average power is set by its idle power. Release 1.2 cut the power under
sustained load, but its idle standard-cell power rose from 1.829 mW (release
1.1) to 2.449 mW at typical, and with it the average: 2.55 mW at 10 kHz and
2.96 mW at 50 kHz, against 1.97 and 2.55 mW for release 1.1. This record
follows the idle power to its parts, the trials at the tree stage, and the
routed result.

Where the idle power went
-------------------------

``scripts/clock_power.py`` now sorts every standard cell by its place in the
clock network: a cell is on the free trunk when no clock gate drives its
clock input, and below the gates otherwise. On release 1.2's build (idle and
sustained windows of the bench, routed netlist and extracted parasitics, mW):

.. code-block:: text

   standard-cell power by part (mW)                        count   idle typ   idle slow  workload typ
   a  balancing cells above the gates                        106     1.4709      1.1853        1.4709
   b  other buffers above the gates                           43     0.6746      0.5601        0.6746
   c  clock gates on the free trunk                          104     0.2109      0.1560        0.5242
   d  ungated registers, clock pins alone                     16     0.0850      0.0675        0.0767
   e  everything else                                     199472     0.0079      0.0338       28.8752
      total                                                          2.4493      2.0026       31.6216

   average standard-cell power (mW)     duty   typical      slow
     10 kHz                            0.35%    2.5510    2.0866
     50 kHz                            1.75%    2.9584    2.4224

Part a is the tree builder's latency balance. It pads the subtrees of the
shallower gates up to the deepest with ``sg13g2_buf_8`` delay buffers, and
puts them in the trunk above the gates, where they run whatever the gates do.
Part b is the trunk that reaches the 104 gate clock pins, and part c the
gates' own latches.

Tree trials
-----------

Each trial rebuilt the tree on one placement and ran the flow's repair after
it, and is judged on placement estimates at slow (``scripts/clock_skew.py
--estimate`` and the flow's mode reports). Its idle column is OpenSTA's power
at typical of the cells on the free trunk and of the gates, with the clock's
own activity, which is what runs while every gate is closed. On release 1.2's
tree that gives 2.14 mW for the trunk and its balancing buffers, against
2.15 mW measured on the routed build (parts a and b), while the gates read
0.44 mW against 0.21 mW measured, because the estimate also switches their
outputs. The first five trials share release 1.2's placement, or its
synthesized netlist where the gates are arranged otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 12 12 13 13

   * - Trial
     - ``clk`` mean (ns)
     - Spread (ns)
     - Trunk, idle (mW)
     - Gates, idle (mW)
     - Setup, func slow (ns)
     - Hold, fast (ns)
   * - release 1.2: the tree builder's balance above the gates
     - 2.104
     - 0.717
     - 2.14 (149 cells)
     - 0.44 (104)
     - +0.943
     - +0.050
   * - balance below the gates (``-no_insertion_delay``, delay cells after
       each gate)
     - 1.950
     - 0.535
     - 1.08 (63)
     - 0.40 (104)
     - +0.885
     - +0.051
   * - as above, with the lanes' 24 gates nested below the lane gate again
     - 2.174
     - 0.472
     - 0.83 (46)
     - 0.33 (80)
     - +0.457
     - +0.051
   * - as above, with all 94 inferred gates nested again
     - 2.401
     - 0.560
     - 0.34 (33)
     - 0.06 (10)
     - −2.987
     - +0.051
   * - balance below the gates, free trunk sized within the balance
     - 1.909
     - 0.406
     - 0.88 (67)
     - 0.40 (104)
     - +0.857
     - +0.050
   * - as above, with the lanes' registers left to their enables
       (own placement)
     - 1.991
     - 0.451
     - 0.75 (43)
     - 0.34 (80)
     - +0.904
     - +0.050

Moving the balance below the gates took the 106 delay buffers out of the
trunk. What stays above the gates are the trunk itself, sized by the tree
builder with ``sg13g2_buf_8`` on its inner levels, and a few delay cells that
pad the 16 registers on no gate, which the free trunk must carry in any
arrangement. The tree's mean came down as well, because the balance pads to
the latest register less 0.28 ns rather than to the deepest subtree's mean.

Nesting the gates again takes their clock pins off the trunk, but the lane
gate's subtree then reaches its 24 gates before their own subtrees begin,
and the lanes became the deepest branches (mean +0.27 ns, setup down to
+0.457 ns). With every inferred gate nested, the mean rose by 0.49 ns and
the enables of the nested gates missed setup by 2.99 ns, since each now has
to reach a latch that sees the edge a whole subtree earlier. Both miss the
release's latency target, so no gate was nested again.

Sizing the free trunk by slew alone (the smallest cell within 0.18 ns at
slow) turned 29 of its 43 buffers into ``sg13g2_buf_2`` and made every
register about 0.6 ns later. The trunk is therefore sized within the
balance: a trunk buffer takes a smaller cell only where every subtree below
it would be padded by at least what the smaller cell adds, and its slew and
that of the buffers it drives stay within 0.18 ns. That cost nothing in the
mean and took 16 of the trunk's buffers down to ``sg13g2_buf_2``.

Gates on the free trunk
-----------------------

Each gate on the free trunk costs its latch and its share of the trunk in
idle. Taking the lanes' 24 gates off the trunk (the last two rows above)
lowered the trunk by 0.131 mW and the gates by 0.055 mW on the estimate,
about 7.8 uW a gate. A gate pays at the root where its saving under
sustained load, times the duty at 10 kHz (0.35%), exceeds that. The savings
are those measured on release 1.1 (*Clock power of release 1.2*):

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Saving under load, each (mW)
     - Times 0.35% (uW)
     - Decision
   * - input_stage
     - 1
     - 1.38
     - 4.8
     - at the root
   * - register_file
     - 15
     - 0.51
     - 1.8
     - at the root
   * - readout
     - 5
     - 0.37
     - 1.3
     - at the root
   * - moments, layer_sums, trigger, registers
     - 13
     - 0.21
     - 0.7
     - at the root
   * - fit
     - 36
     - 0.19
     - 0.7
     - at the root
   * - lanes[0] to lanes[3]
     - 24
     - 0
     - 0
     - registers left to their enables

By that rule no inferred gate pays at the root, and each could go below its
root gate again or give way to its registers' enables. Nesting them missed
the latency target and, for all of them, setup (previous section). Leaving
their registers to their enables gives up their saving under load, 20.5 mW
in all, against the clock-network target of 10.0 mW and release 1.2's
sustained gains. That leaves the lanes, whose gates save nothing under
load: synthesis now leaves the lane modules out of its clock-gate pass
(``CALTRG_UNGATED_MODULES`` in ``flow/config.mk``), and their 516 registers
keep their enables as multiplexers below the lane gate. The other 70
inferred gates stay at the root.

The scan-enable net in placement
--------------------------------

With the lanes' gates gone, the first timing-driven global placement of the
new netlist stopped in the placer's repair:

.. code-block:: text

   [INFO RSZ-0038] Inserted 2835 buffers in 601 nets.
   [CRITICAL RSZ-2008] buffering pin input4452/X: wire step options empty
   Command exited with non-zero status 1

``input4452`` is the port buffer of ``scan_en_i`` (``input4476`` in the stop
of *Repeatable builds and the RSZ-2008 stop*, 24 gates earlier), so the zero
input delay that the flow's SDC gives the port does not prevent the stop on
every netlist. The placer's rebuffering of the 3,660-load scan-enable net is
the cause, and the net is now held (``set_dont_touch``) during global
placement and released for the repair after it (``flow/scan_enable_hold.tcl``
and ``flow/scan_enable_release.tcl``). The same netlist then placed, and the
repair after placement buffered the net (644 buffers, depth 8).

Held unbuffered, the net became the placer's worst slack, about −42 ns at a
gate's ``SCE`` pin, against −7.3 ns in release 1.2, which flattens the
placer's timing weights. A trial that also cut the net's timing for the
placement session brought the worst slack back to −7.3 ns, but on the same
netlist the clock-gate enables of the fit unit then came out worst at the
global route, +0.548 ns against +0.901 ns with the hold alone
(``5_1_modes``). It was not taken (review row CG-3).

The ``axi_clk`` root chain
--------------------------

On the new tree the single ``sg13g2_dlygate4sd3_1`` at the ``axi_clk`` root
added 0.85 ns instead of its nominal 0.58 ns, since it drives the whole tree
root, and the chain ended 0.2 ns short of its target (review row CG-6).
``flow/cts_repair.tcl`` now swaps a cell that overshoots by more than
0.05 ns for the next shorter one, and takes a cell while the gap exceeds the
target by more than half its delay:

.. code-block:: text

   axi_clk root without delay: clk - axi_clk 0.855 ns slow, 0.468 ns fast
   axi_clk root with sg13g2_dlygate4sd2_1: clk - axi_clk 0.309 ns slow, 0.248 ns fast
   axi_clk root with sg13g2_buf_2: clk - axi_clk 0.217 ns slow, 0.208 ns fast

Release 1.3
-----------

The clean build of commit aeb887a is release 1.3 (*Release 1.3*). Its
standard cells by part, from ``make own-clock-power`` in ``make signoff``
(idle and sustained windows of the bench on the routed netlist, mW):

.. code-block:: text

   standard-cell power by part (mW)                        count   idle typ   idle slow  workload typ
   a  balancing cells above the gates                         18     0.0851      0.0681        0.0851
   b  other buffers above the gates                           26     0.6621      0.5561        0.6621
   c  clock gates on the free trunk                           80     0.1590      0.1166        0.3254
   d  ungated registers, clock pins alone                     16     0.0850      0.0674        0.0768
   e  everything else                                     200223     0.0078      0.0335       28.0537
      total                                                          0.9990      0.8418       29.2030

   average standard-cell power (mW)     duty   typical      slow
     10 kHz                            0.35%    1.0975    0.9230
     50 kHz                            1.75%    1.4913    1.2479

Part a is now the delay cells that pad the registers on no gate and the
``axi_clk`` root chain, and part b the trunk itself. Together they draw
0.75 mW in idle, against 2.15 mW in release 1.2.

The free trunk, from ``flow/report_trunk.tcl`` on the release database and
on release 1.2's (routed wire summed over its nets). Of release 1.2's 126
``clk_i`` trunk cells, 101 were ``sg13g2_buf_8``, most of them the tree
builder's delay buffers. Release 1.3's 35 are the trunk that reaches the 77
gates, sized within the balance, and the five delay cells that pad the
registers on no gate:

.. code-block:: text

   release 1.2                                          release 1.3
   clk_i: 127 nets, 20,179 um routed                    clk_i: 36 nets, 13,119 um routed
     101 gates and 13 registers below it                  77 gates and 14 registers below it
     sg13g2_buf_8 101, sg13g2_buf_4 25                    sg13g2_buf_8 17, sg13g2_buf_4 5, sg13g2_buf_2 8,
                                                          sg13g2_dlygate4sd3_1 5
   axi_clk_i: 24 nets, 1,114 um routed                  axi_clk_i: 10 nets, 980 um routed
     3 gates and 3 registers below it                     3 gates and 3 registers below it
     sg13g2_buf_8 20, sg13g2_buf_2 2,                     sg13g2_buf_8 2, sg13g2_buf_2 2,
     sg13g2_dlygate4sd3_1 1                               sg13g2_dlygate4sd2_1 4, sg13g2_dlygate4sd1_1 1

.. list-table:: Targets of release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Target
     - Run
   * - idle standard-cell power, typical, ``test=idle``
     - 2.449 mW
     - 0.999 mW (0.842 mW at slow), met
     - at most 1.2 mW
     - ``scripts/layout_power.py`` and ``scripts/clock_power.py`` in ``make signoff``
   * - average standard-cell power at 10 and 50 kHz, typical
     - 2.55, 2.96 mW
     - 1.10, 1.49 mW, met
     - reported, below release 1.1's 1.97 and 2.55 mW
     - ``scripts/clock_power.py``
   * - clock-network power, typical, ``test=workload``
     - 9.97 mW
     - 7.65 mW, met
     - at most 10.0 mW
     - sign-off ``power`` (``clock_power_mw``), ``make signoff`` and ``--release``
   * - total power, same run
     - 53.03 mW
     - 50.61 mW
     - reported
     - sign-off ``power`` (``power_mw``)
   * - idle share of sustained standard-cell power, typical and slow
     - 7.7%, 7.7%
     - 3.4%, 3.5%, met
     - at most 15%
     - ``scripts/layout_power.py``
   * - ``clk`` mean insertion delay at slow
     - 2.026 ns
     - 1.776 ns, met (and within the earlier target of 2.0 ns)
     - no worse than release 1.2
     - sign-off ``clocks`` (``clock_latency_ns``)
   * - ``clk`` arrival spread at slow
     - 0.705 ns
     - 0.512 ns, met (the earlier target of 0.35 ns stays open)
     - no worse than release 1.2
     - sign-off ``clocks`` (``clock_skew_ns``)
   * - gap between the domains' mean arrivals, slow and fast
     - +0.013, 0.000 ns
     - +0.041, +0.013 ns, met
     - within ±0.1 ns
     - sign-off ``clocks`` (``clock_arrival_*``)
   * - setup and hold, both modes, every corner
     - +0.264, +0.068 ns
     - +0.505 ns (func, slow), +0.099 ns (fast), met
     - met
     - sign-off ``slack``
