Clock leaf sizing on fresh estimates
====================================

After the tree builder, ``caltrg_size_clock_buffers`` in
``flow/clock_fanout.tcl`` gives each leaf buffer the smallest cell whose
slew stays within 0.18 ns and whose registers see the clock at most 0.02 ns
later. It swapped each candidate in with ``replace_cell`` and read the slew
and the arrivals at once. This record shows what those reads were worth,
the fix, and what the clock balance leaves of the spread. Every tree-stage
run below starts from the same placed database, ``3_place.odb`` of the
release 1.3 build (commit aeb887a), copied with the stages before it into
the ``build/flow`` of a copy of the work tree, and runs ``make cts`` there
with 8 threads.

Stale reads
-----------

``replace_cell`` drops the estimated wire of the net that drives the swapped
cell. Until the next ``estimate_parasitics``, that net reads as its pin
load alone, so every arrival below it comes out early, while the output net
keeps its estimate. A session on the release's ``4_1_cts.odb`` (slow
corner, placement estimates) swapped one register-file leaf from
``sg13g2_buf_4`` to ``sg13g2_buf_2``:

.. code-block:: text

   clkbuf_4_0__f_register_file\/_1237_ sg13g2_buf_4 -> sg13g2_buf_2, 6 sinks
     as built                  slew 0.1366 latest 2.1615 out-net 72.74 fF (wire 55.98) in-net 95.73 fF
     swapped, old estimate     slew 0.2376 latest 2.1357 out-net 72.74 fF (wire 55.98) in-net 59.62 fF
     swapped, estimated again  slew 0.2377 latest 2.2059 out-net 72.73 fF (wire 55.97) in-net 94.61 fF

The smaller cell adds 0.044 ns, more than the 0.02 ns step, but read on the
old estimate it seemed to gain 0.026 ns. Every swap left its parent net
stripped until the clock balance estimated the design again, so the later
leaves of a subtree were judged on early arrivals as well.

Fix
---

The sizing now estimates both nets of a swapped cell right after the swap,
before anything is read (``caltrg_swap_cell``). We first estimated the
whole design after each swap, as the trunk sizing in
``flow/clock_balance.tcl`` does. That took about 3.2 s a swap with both
corners loaded, and the tree has 739 leaves that try up to two smaller
cells. The run was stopped after 72 minutes in the sizing. On the release's
tree stage, the two-net estimate gave the same slew and latest arrival as a
new ``estimate_parasitics -placement``, to six decimals, in all of 141
swaps of sampled leaves (every 25th and every 40th leaf, to each other size
and back), at 16 ms a swap instead of 3.2 s. The tree stage takes 9 s
longer than before.

Results at the tree stage
-------------------------

Mean and spread are ``scripts/clock_skew.py --estimate`` on ``4_1_cts.odb``
(slow, late arrival, every ``clk`` register). The idle figures are
OpenSTA's power at typical, with the clocks' own activity, of the cells
between the clock ports and the gates and of the 80 gates, on placement
estimates, as in the trials of *Idle power of release 1.3*. The slacks are
the flow's ``4_3_modes.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 1b1acb4)
     - After (commit fdcda75)
   * - leaf sizing: ``sg13g2_buf_2``, ``_4``, ``_8``
     - 279, 16, 663
     - 221, 11, 726
   * - worst clock buffer slew after sizing (slow)
     - 0.165 ns
     - 0.176 ns
   * - ``clk`` balance cells, group means, target
     - 93, 1.977 to 2.210 ns, 2.064 ns
     - 92, 2.004 to 2.203 ns, 2.064 ns
   * - ``clk`` mean arrival, slow and fast
     - 1.991, 0.970 ns
     - 1.990, 0.970 ns
   * - ``clk`` spread, slow
     - 0.451 ns (1.934 to 2.386)
     - 0.371 ns (1.934 to 2.305)
   * - ``clk`` spread, fast
     - 0.207 ns
     - 0.196 ns
   * - ``axi_clk`` spread, slow
     - 0.337 ns
     - 0.340 ns
   * - free trunk in idle, typical
     - 0.7482 mW (44 cells)
     - 0.7483 mW (44 cells)
   * - gates in idle, typical
     - 0.3406 mW
     - 0.3401 mW
   * - setup ``clk``, func slow; hold, fast
     - +0.904 ns, +0.050 ns
     - +0.861 ns, +0.051 ns
   * - design area after the repair
     - 917,799 um2
     - 918,432 um2

Seventy-two leaf decisions changed: 55 leaves went from ``sg13g2_buf_2``
back to the tree builder's ``sg13g2_buf_8``, 10 from ``sg13g2_buf_4`` to
``sg13g2_buf_8``, 5 from ``sg13g2_buf_2`` to ``sg13g2_buf_4``, and 2 from
``sg13g2_buf_8`` to ``sg13g2_buf_2``. The latest register before the fix,
``layer_sums/group_peak[0]``, hung from a leaf that the stale reads had
made too small, and the spread lost 0.08 ns with it. The free trunk keeps
its cells, so its idle power does not move. The mean does not move either,
because the balance pads to the same target. Setup at the tree stage lost
0.043 ns on ``clk``.

What the balance leaves
-----------------------

``caltrg_clock_spread`` (0.28 ns) is not a spread that the tree keeps. It
sets the target to which every group is padded, 0.28 ns below the latest
register. The balance only adds delay, so a group above the target stays
there, and a leaf net below a padded gate is padded on its own only when it
is more than 0.1 ns short. On the release's tree stage, read at slow in the
sign-off setting (functional SDC, placement estimates), the 0.451 ns came
from these parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.3 tree
     - After the fix
   * - mean of each group (gate on the free trunk, or leaf net on no gate)
     - 1.986 to 2.270 ns
     - 1.992 to 2.264 ns
   * - leaf net mean less its group's mean
     - −0.210 to +0.138 ns
     - −0.210 to +0.093 ns
   * - register less its leaf net's mean
     - −0.020 to +0.013 ns
     - same within 0.01 ns
   * - register spread
     - 0.451 ns
     - 0.371 ns

The earliest register, ``lanes[3].lane_unit/beat_index[4]``, sits on a
leaf net 0.064 ns below the mean of ``input_gate.gate``, within the 0.1 ns
tolerance. The latest sat on a leaf net of ``layer_sums/_2304_`` 0.115 ns
above its group's mean, and the group itself is the latest.

The repair after the tree adds no cell to a clock net (its hold buffers
sit on data pins). The rest of the routed figure comes from routing. The
same registers read with the release's slow SPEF moved by −0.317 to
−0.117 ns against the tree-stage estimate, so the spread grew from 0.451 to
0.537 ns on that SPEF (sign-off's own extraction gives 0.512 ns). The ECO
rounds moved them by −0.003 to +0.013 ns (``5_route`` with
``5_route_slow.spef`` against ``6_final`` with ``6_1_fill_slow.spef``), with
the same earliest and latest registers.

The same figures for the walks
------------------------------

``flow/clock_balance.tcl`` walked a gate's subtree into groups in two
places, and ``scripts/clock_power.py`` parsed the power session's rows in
three loops of one shape. Each is now one function (commits bfc8e8b and
1b1acb4), and neither change alters a decision:

- The tree stage with the new ``clock_balance.tcl`` and with the one of
  commit 3e560ae wrote the same ``4_1_cts.odb`` and ``4_cts.odb`` (SHA-256
  69254dc0...b659, which is also release 1.3's), the same logs but for paths
  and times, the same ``4_3_modes.txt``, and the same instance and clock
  net listings.
- ``python3 scripts/clock_power.py`` with the arguments of
  ``make own-clock-power`` on release 1.3's ``6_final`` files and its
  ``build/own/layout_power`` gave the same output but for its work folder
  and run time, and the same ``clock_power.csv``, ``clock_gates.csv``,
  ``balancing.txt``, netlist and session logs, byte for byte, with the
  script of commit 3e560ae and with the new one. The CSV equals the
  release's.

Candidate build
---------------

A clean clone of commit 5a77093, with ``build`` in a folder of its own,
ran ``make signoff NUM_CORES=8`` once, from synthesis to the GDS, sign-off,
``make own-checks`` and ``make own-clock-power``, in 87 minutes. Its
placement equals release 1.3's (the same ``3_5_place_dp.odb``), and its
tree stage gave the same leaf sizing and balance as the trial above.

.. code-block:: text

   ECO round 1: 1 cells changed in shift, 103 in func
   ECO round 2: 0 cells changed in shift, 0 in func
   FAIL  record       20 of 22 items passed, 0 s
           fail excepted_endpoints: 8, recorded as 10 (within 0.02)
           fail setup_slack_ns: 0.1272, recorded as 0.50532 (within 0.145)
   SIGNOFF FAIL caltrg (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   own checks passed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off unless named)
     - Release 1.3 (commit aeb887a)
     - Candidate (commit 5a77093)
   * - verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL`` (``record`` only)
   * - setup, func slow; hold, fast
     - +0.505 ns, +0.099 ns
     - +0.127 ns, +0.099 ns
   * - power (``power_mw``), clock network (``clock_power_mw``)
     - 50.61 mW, 7.65 mW
     - 50.77 mW, 7.84 mW
   * - idle standard cells, typical and slow (``scripts/clock_power.py``)
     - 0.999 mW, 0.842 mW
     - 0.986 mW, 0.830 mW
   * - ``clk`` mean latency, slow
     - 1.776 ns
     - 1.774 ns
   * - ``clk`` spread, slow (``clock_skew_ns``)
     - 0.512 ns
     - 0.417 ns
   * - ``clk`` spread, slow, ``scripts/clock_skew.py``
     - 0.505 ns
     - 0.414 ns
   * - placed cells, cell area
     - 48,171, 625,014 um2
     - 48,057, 624,067 um2
   * - ECO rounds
     - 2, the second changed nothing
     - 2, the second changed nothing

Every check but ``record`` passed. The setup figure moved past the
record's tolerance because of one net. ``register_file/_1660_``, a
``sg13g2_nand2_1``, drives ``crystal_odd[4]``, which runs from the
register file to the readout. The antenna repair at global routing gave
that net five diodes in the candidate and two in the release, and its wire
went from 123.5 to 163.9 fF (slow SPEF of each final database):

.. code-block:: text

   release    register_file/_1660_ sg13g2_nand2_1: net crystal_odd[4] cap 132.9 fF (wire 123.5), slew 1.234, worst slack 0.586
   candidate  register_file/_1660_ sg13g2_nand2_1: net crystal_odd[4] cap 176.8 fF (wire 163.9), slew 1.635, worst slack 0.127

The worst path (``lanes[3].lane_unit/end_energy[13]`` to
``register_file/entries[20]``) runs through it. Its clock ends moved by
less than 0.01 ns against the release. The next path that avoids this net
ends at ``register_file/entries[158]`` with +0.487 ns, where the release
had +0.505 ns. The routes differ because the tree's leaf cells and the hold
buffers placed after them differ (491 instead of 508), and at global
routing setup was still +0.857 ns against +0.901 ns. The slack is met, so
the ECO, whose setup margin is 0.05 ns, left the net as it was.

The second failing item, 8 excepted endpoints against 10, counts the
endpoints that the reset ports' exceptions reach. Both runs match all 8
exceptions to paths, and the difference was not traced further.

``runs/signoff.csv`` was not recorded again from this build, because that
would accept 0.38 ns less setup margin on a net that a stronger driver
would restore. The miss stays open.

Not run: the fault tests of ``scripts/tests`` for the new
``clock_power.py``, whose parsing they reach only through whole sessions,
and ``make views`` and ``make pictures`` on the candidate.
