ECO rounds
==========

The timing ECO on the routed database runs in rounds of a shift pass and a
functional pass, and repeats them, at most three times, until neither pass
changes a cell (``flow/eco.tcl``). In the release 1.2 build the third round
still changed cells:

.. code-block:: text

   ECO round 1: 9 cells changed in shift, 243 in func
   ECO round 2: 0 cells changed in shift, 7 in func
   ECO round 3: 0 cells changed in shift, 2 in func
   ECO rounds did not settle: round 3 still changed 0 cells in shift and 2 in func

The runs below read the logs of that build, compare its ``5_route`` and
``6_1_fill`` databases cell by cell, and repeat the ECO on copies of its
routed database and of the routed database of the release 1.3 candidate.

Causes
------

Three causes kept the rounds going.

- **Slew margin on nets that are already routed.** Every functional pass ran
  ``repair_design`` with 20% slew and capacitance margins. Later rounds read
  every unchanged net as extracted, and the lane 0 and 1 SRAM data inputs sat
  at 0.49 to 0.57 ns against their limit of 0.60 ns, inside the margin.
  Round 2 buffered five of them (``wire*``, ``sg13g2_buf_8``) and an SRAM
  output at 54.69 fF, round 3 one more (``wire12626`` on ``A_DIN[18]``), and
  the buffer of round 2 took the hold of ``lanes[1]`` ``A_DIN[15]`` to
  0.048 ns, below the later rounds' margin, so round 3 added ``hold12627``.
- **Diodes on full nets.** The antenna repair of round 1 put ``ANTENNA_86``
  on the net of ``fanout12374``, which ``repair_design`` had just filled to
  the fanout limit of 8. Round 2 split the net again (``fanout12624``), and
  the repair could leave the pin that the diode protects behind the new
  buffer without it, so that net took a diode of its own. A run with the
  first fix alone showed the loop: round 2 changed one cell and added one
  diode, and round 3 split the new net again.
- **Diodes went uncounted.** The change count was written before the
  antenna repair, so ``eco_rounds.txt`` never showed the diodes.

A fourth cause appeared on the release 1.3 candidate. There, the locked
legalization of round 1 failed in the register-file fence, and the fallback
freed every locked cell within about 30 um of a changed one:

.. code-block:: text

   Group regfile_cells: 36 buffers added
   [ERROR DPL-0017] cannot place instance register_file/entries\[142\]$_DFFE_PP_.
   Locked legalization failed: DPL-0017
   Freed 16003 locked cells next to the changed ones
   ECO: 1835 new, resized or moved cells, 2526 nets to route again

The incremental global route of those nets then spent more than 50 minutes
in the fence's congestion (``GRT-0273``, non-default rules dropped from the
register file's clock nets one at a time), and the run was stopped. With the
36 new cells taken out of the fence, the same legalization passed with every
other cell locked.

Fixes
-----

- Later rounds repair slew and capacitance to the limit itself, without
  margin, since they judge unchanged nets on extracted parasitics. Round 1
  keeps its 20% margin, and the setup and hold margins are unchanged.
- Before ``repair_design``, a net that a diode has taken over the fanout
  limit keeps the diode and the pin nearest to it, and its other loads move
  behind a new ``sg13g2_buf_4``.
- The change count includes every new cell, diodes too.
- When locked legalization fails, new cells first leave the exclusive fences.
  Only if that is not enough are locked cells freed, first in 10 um buckets
  and then in 30 um buckets.

Results
-------

On release 1.2's routed database (4 threads):

.. code-block:: text

   ECO round 1: 9 cells changed in shift, 247 in func
   round 2, functional pass:
   Net net12365: 2 loads moved behind a buffer, 4 diodes kept
   ECO: 1 new, resized or moved cells, 2 nets to route again
   After the caltrg_func ECO
   setup slow: wns 0.264 tns 0.000
   hold fast: wns 0.068 tns 0.000
   violations: slew 0 cap 0 fanout 0
   round 3, both passes:
   ECO: 0 new, resized or moved cells, 0 nets to route again

Round 1 changed 243 cells and 4 diodes, round 2 the one buffer of the split
and no diode, and round 3 nothing. That run split the net with
``insert_buffer`` and an ``sg13g2_buf_2``, which stopped with a floating
point exception in the legalizer's check on the candidate's database, so the
flow now makes the buffer and its net directly in the database and
estimates them. In that form the candidate's first functional pass split
three nets (4, 2 and 5 diodes kept) and legalized after taking the 36 cells
out of the fence:

.. code-block:: text

   New cells left outside the exclusive fences: 36
   ECO: 166 new, resized or moved cells, 332 nets to route again
   After the caltrg_func ECO
   setup slow: wns 0.505 tns 0.000
   hold fast: wns 0.099 tns 0.000
   violations: slew 0 cap 0 fanout 0

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.2 build
     - With the fixes
   * - Cells changed, rounds 2 and 3 (release 1.2's database)
     - 7 and 2, plus 3 diodes not counted
     - 1 and 0
   * - Setup, hold after the last pass (release 1.2's database)
     - +0.264 ns, +0.068 ns
     - +0.264 ns, +0.068 ns
   * - Round 1, candidate's database: cells moved, nets rerouted
     - 1,835 and 2,526, then stopped after 50 minutes
     - 167 and 332, 10 minutes
   * - Rounds in the release build
     - 3, the third changed 2 cells
     - 2, the second changed nothing

The first clean build with these fixes (commit a4c449f) stopped in the
second round's shift pass, because ``flow/group_buffers.tcl`` joins cells to
a group by their names, and so drew the 36 cells that the first round had
left outside the register-file fence back into its group, where the
placement check failed on them:

.. code-block:: text

   Group regfile_cells: 36 buffers added
   [WARNING DPL-0008] Region placement check failed (36).
   [ERROR DPL-0033] detailed placement checks failed.

A locked cell outside an exclusive fence now stays out of its group. Both
passes of round 2, repeated on that build's database with the fix, changed
nothing, and the release 1.3 build (*Release 1.3*) settled in two rounds:

.. code-block:: text

   ECO round 1: 1 cells changed in shift, 167 in func
   ECO round 2: 0 cells changed in shift, 0 in func

Not checked: an option that was tried and dropped, ``repair_antennas
-jumper_only`` before the diodes, left all four violations of round 1 in
place, and jumpers were not tried elsewhere.
