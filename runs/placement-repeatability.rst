Repeatable builds and the RSZ-2008 stop
=======================================

Release 1.0 changed CI to place without timing after one timing-driven
global placement in a CI checkout stopped in the placer's repair, where the
same inputs had placed cleanly three times. The stop had not been reproduced,
and a clean build of release 1.1's commit later gave other figures than the
release build. Both come from one cause, found in these runs.

Runs
----

Timing-driven global placement ran in fresh clones of commit 111a37e, four
times through the whole flow (4 and 8 threads, with an empty ``HOME`` and
with the login environment, the CI target's way and the flow's way) and 24
times from floorplan to global placement on one synthesized netlist, two at
a time on a loaded machine. 27 runs placed cleanly (overflow 0.0985 to
0.1000, HPWL 1.536 to 1.553e6 um). One stopped at the first timing-driven
pass:

.. code-block:: text

       39000 |     -0.3% |    1612 |     1333 |       433
   [CRITICAL RSZ-2008] buffering pin input4476/X: wire step options empty
   Command exited with non-zero status 1

``input4476`` is the port buffer of ``scan_en_i``, which drives the ``SCE``
pins of 3,580 scan flip-flops and 104 clock gates. On that run's placement
the stop repeated in every rerun, at 1, 4 and 8 threads, and five reruns on
another run's input gave identical placements. So placement repeats exactly
on one input, and the inputs themselves differed from run to run.

Cause
-----

``flow/scan_swap.tcl`` deleted the 94 tie cells left without a load in the
order of ``lsort -unique`` over their database handles. A handle's text is
its memory address, which changes from run to run, so the order of deletion
and with it every later database id changed too. The floorplan's DEF was the
same in every clone, but ``VDD`` was net 34 in one and net 37,590 in another,
and the placer's port buffers took other ids. ``flow/groups.tcl`` sorted its
candidates the same way after placement.

The stop itself is the resizer's rebuffering in timing-driven placement
(``Rebuffer::bufferForTiming``, which calls the empty option list an
internal error). The functional SDC, as the flow reads it, gave
``scan_en_i`` no arrival, so every one of its 3,684 loads had infinite slack.
Given the failing input, a zero input delay on the port let placement pass,
with the same placement at the first timing-driven pass. A case analysis
passed as well, but left the scan-enable tree unrepaired, which is why the
flow leaves the port free.

Fix
---

- The tie nets and the group candidates go in order of their names, so a
  build repeats. Three runs from floorplan with the sorted tie nets gave
  identical placements (1,492 iterations, overflow 0.0989, HPWL
  1.546365e6 um).
- The flow's reading of the functional SDC gives ``scan_en_i`` and
  ``test_mode_i`` a zero input delay, with no hold check from them, since
  both hold still in that mode and shift is timed with its own SDC. Sign-off
  still holds them at 0 by case analysis.
- CI places timing-driven again, as the flow does.

Timing-driven placement took 108 s and gave 11.5% more wire than placement
without timing (HPWL 1.539e6 against 1.381e6 um) on one input, and
the flow keeps it for the timing it reaches.

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - After
   * - Order of tie-net deletion
     - memory addresses, different each run
     - names
   * - ``scan_en_i`` in the flow's SDC
     - no arrival, infinite slack on 3,684 loads
     - 0 ns input delay, no hold check
   * - RSZ-2008 in timing-driven placement
     - 1 in 28 placements
     - none in the release 1.2 build and its CI run
   * - CI placement
     - without timing
     - timing-driven

Not checked: whether the zero input delay alone prevents the stop on every
placement; it was tried on the failing input only, and the sorted order makes
the release build repeat its own placement.
