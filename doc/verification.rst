Verification of CALTRG
======================

The RTL is checked against the bit-exact reference model
(``model/caltrg_model.py``), which implements *Interface of CALTRG* and was
written before the RTL. ``tests/gen_cases.py`` draws the three cases from it
(``random``, ``corners``, ``config``), and the self-checking bench
``tb/caltrg_tb.sv``, written from the interface alone, loads them through
AXI4-Lite, drives the front end and checks every output in every cycle.

Bench runs
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``test=workload``
     - 120 back-to-back events, the event interval and both latencies, and
       the activity window for power
   * - ``test=idle``
     - tables loaded, ``RUN`` set, no events, for the idle power window
   * - ``test=stalls`` (seeds 1 and 2)
     - random gaps on both streams, readout held until ten events wait and
       ``fe_ready_o`` stays low, ``RUN`` cleared with the buffer full
       (``HALTED`` one edge later), the waiting beat 0 taken two edges after
       word 47
   * - ``test=axi``
     - reset values, single requests between idle cycles with ``BREADY`` and
       ``RREADY`` held and delayed, unaligned addresses, every SLVERR
       outcome, ``WSTRB`` = 0, write before read on one edge with every strobe
       pattern, a table write and read of different words on one edge, a
       read between a write's halves, counter reads at and after the edge of
       a trigger word, ``STATUS`` around every ``HALTED`` change, ``RUN``
       cleared at a boundary with beat 0 offered for each edge from c to
       c + 3, the first table access after ``HALTED`` rises (DR-1, RV-2,
       RV-5)
   * - ``test=tables``
     - all four tables loaded and read back while register requests wait on
       the other channel, every strobe pattern, table access while running,
       ``RUN`` set on the edge of a table read and a table access at the
       first edge after it, table reads at every edge of a draining pipeline,
       ``HALTED`` rising between a table write's address and data (DR-2,
       SR-4, RV-6)
   * - ``test=reset_table``
     - each reset alone and both together at every ``clk`` offset of a table
       write and of a register write, with requests taken up to the edge that
       clears the readies, a write whose data an AXI reset cuts off, a compute
       reset between a table write's address and data, then all 768 words
       read back (DR-3, RV-4, RV-6)
   * - ``test=config``
     - thresholds and limits written inside events, each event judged with
       its own copies, and a ``THRESHOLD_LOW`` write taking effect from two
       edges before to two after the acceptance of beat 0 (DR-4)
   * - ``test=reset_compute``
     - ``rst_ni`` at random beats, with the front end restarting and the
       readout model dropping its partial event, beat 0 taken one edge after
       the first edge out of reset, an access in the first cycle after the
       reset, and ``STATUS`` and both counters read at every ``axi_clk`` edge
       around a reset (DR-6, SR-5)
   * - ``test=reset_axi``
     - ``axi_rst_ni`` in mid-traffic and at an event boundary with
       ``fe_ready_o`` high (SR-3, RV-1, RV-5)
   * - ``test=reset_both``
     - both resets at minimum length, alone and together, from a random
       state and at each offset of a transfer between the clocks, table reads
       started during the resets, and the test-mode bypass (SR-1)
   * - ``test=corners``
     - saturation and arithmetic corners of the ``corners`` case

Edges checked
-------------

The bench keeps the state that the block's flip-flops are loaded from, as it
stood before each rising edge: ``RUN``, the beat count, the events that hold
readout room, the table accesses still pending, the events in the compute
pipeline, ``HALTED`` and the two counters. From it we expect the value of
``fe_ready_o`` and ``HALTED`` after every edge, so there is no tolerance
window anywhere. ``fe_ready_o`` is compared in every cycle, both where it must
be 0 and where it must be 1. ``STATUS`` and the counters are compared in every
read with their value from before the edge that takes it, and every table
access is judged by that value of ``HALTED``. Every response must appear at
the exact ``axi_clk`` edge of its kind (*Interface of CALTRG*, section
Request order), and while a table access waits for its memory all three
readies must be 0. Every output is also compared again a quarter period after
the falling edge, once the bench has driven the next inputs, and must not have
moved.

Several cases need a request at a chosen edge. The bench starts it four or
three ``clk`` edges ahead, so that the master presents it at the next
``axi_clk`` edge, and fails the run if the request is taken at another edge.
A case that a run sets up must happen, so a placement that misses is a
failure and not a note.

Clock gates and calibration SRAMs
---------------------------------

The idle power limit rests on the clock gates and on the calibration SRAMs
being enabled only when they have work, and neither the gate enables nor the
SRAM strobes reach a port. ``tb/caltrg_gating_tb.sv`` therefore instantiates
the bench and reads them through the hierarchy: the ``enable`` of every
``caltrg_clock_gate`` and the ``enable``, ``write`` and ``read`` inputs of each
lane's ``caltrg_sram``. It stands apart from the sign-off bench for two
reasons. The sign-off design check refuses a bench that reaches inside the
design, and the mutant check simulates a flattened copy of the RTL in which
these names no longer exist. ``tb/gating.py`` builds it with Verilator on the
RTL of ``design.json``, or on a copy named with ``--rtl``, and runs every bench
run of ``design.json`` in it. A run fails through the bench's own failure
count, so it ends in ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Rule
   * - idle gates
     - At an event boundary, more than 80 ``clk`` edges after the last
       accepted beat, 8 after ``rd_valid_o`` was last high and 12 after the
       last AXI valid, response valid or ``axi_rst_ni`` low, every compute
       gate enable is 0 (input, lanes, SRAM 0 to 3, readers, fit, readout).
   * - AXI gate
     - More than 12 ``clk`` edges after the last AXI valid, response valid or
       ``axi_rst_ni`` low, the AXI gate enable is 0.
   * - strobe pairs
     - The write and read strobes of a calibration SRAM are never high
       together, and neither is high without the enable.
   * - beat cycles
     - In the cycle after a beat is accepted, every lane's SRAM is enabled
       for a read.
   * - table cycles
     - Any other enabled cycle is the memory cycle of a table request on the
       lane of its address, with the strobe of its kind (``write`` for a
       write, ``read`` for a read), at exactly the edge that *Interface of
       CALTRG* gives in section Request order: ``clk`` edge 1 counted from
       the edge that takes the request, or ``clk`` edge 5 for a table write
       taken at the same edge as a table read. A table access answered OKAY
       had exactly one such cycle, and one answered SLVERR had none.
   * - layer spacing
     - The moment unit's layer strobe (``centroid_valid``) is never high at
       two ``clk`` edges in a row. The parked-weight argument below rests on
       it.

The table-cycle rule used to accept a memory cycle anywhere up to 12
``clk`` edges after the request, so a cycle one edge late passed. The
interface now gives the edge, and the bench holds each request to it. The
bench counts requests and strobes in one process, because two processes
woken by the same shared edge could number it differently. The beat cycles,
strobe pairs and answer counts were already exact. The gate rules keep their
windows, because the interface gives no edge for an enable that no port
shows.

The beat and table rules are not applied within 8 ``clk`` edges of
``rst_ni`` low. A strobe there is still matched to its request, so a table
access answered OKAY must still have had its cycle at its edge. A table
request that an AXI reset meets may still reach its memory, so it is matched
to a strobe at its edge but its lost response is not judged. A table read
taken at the edge that clears the AXI readies (the 2nd ``axi_clk`` edge after
``axi_rst_ni`` is sampled low, or the first in test mode) expects no memory
cycle, and a write taken beside it keeps edge 1. No run takes a read at that
edge, so this case is not exercised.

All twelve runs pass on the RTL with ``python3 tb/gating.py``. A build with
a temporary print of each match counted 14,039 table memory cycles at
``clk`` edge 1 over the twelve runs (6 of them of requests that an AXI reset
met) and 4 deferred writes at ``clk`` edge 5, which only ``test=axi``
makes. ``make gating`` runs the bench, and ``make ci``, which CI calls, runs
it and the mutant patches below ahead of the mutants.

Mutant patches
~~~~~~~~~~~~~~

The survivors of sign-off's mutant check that only the gating bench can see
are kept as patches in ``tests/cases/mutants``. ``make gating-mutants`` copies
``rtl/`` to ``build/gating-mutants/NAME/``, applies each ``*.patch`` there with
``patch -p1`` and runs ``tb/gating.py --rtl`` on the copy with ``-j 2``. It
prints one line per patch, and a patch passes when at least one run ends in
``BENCH FAIL``. The target fails when there is no patch, when a patch does
not apply or leaves the RTL unchanged, when the build fails, and when the
gating bench passes. The mutant tool changes one flattened instance, while a
lane is one module for all four lanes, so the lane patches select lane 2
through the ``LANE`` parameter (``LANE == 2 ? mutated : original``).

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Patch
     - Mutant
     - Caught by
   * - ``default-13-axi-gate-enable``
     - default draw 13: ``axi_gate.enable`` stuck at 1 (pin ``GATE`` of the
       gate cell, patched at the instance's ``enable``)
     - AXI gate, in all twelve runs
   * - ``default-20-lane-2-read-strobe``
     - default draw 20: ``table_strobe & !table_write`` stuck at 1 in lane
       2's ``sram_read`` (``caltrg_lane.sv`` line 78)
     - strobe pairs (read strobe without the enable), in all twelve runs
   * - ``seed-2-00-lane-2-table-taken``
     - seed 2, 0: ``!table_taken`` inverted in lane 2's ``table_strobe``,
       which moves the memory cycle to ``clk`` edge 2
     - table cycles (a strobe one edge late, then OKAY after no cycle), in
       all twelve runs, since every run loads the tables
   * - ``seed-3-09-compute-reset-early``
     - seed 3, 9: ``compute_reset_early`` stuck at 1 in
       ``compute_resetting``, which holds every compute gate open
     - idle gates, in all twelve runs

The places come from ``mutants/mutants.csv`` of
``signoff run signoff/caltrg.toml --only design,bench,coverage,mutants -j 2``
with the default draw, ``--seed 2`` and ``--seed 3``, which listed the same
survivors as the Mutants section below. The four patches together take
about 2 minutes (29 to 31 s each at ``-j 2``), so ``make ci`` runs
``gating-mutants`` after ``gating``.

Seed 2's mutant 0 is the test of the exact table-cycle rule. With its patch
applied, it passed all twelve runs of the gating bench as it stood before
this rule, and it fails all twelve with the rule, each strobe reported as a
table write or read that was due one edge earlier. A copy of the RTL changed
by hand to move every table memory cycle one edge early (the lanes fed from
the AXI slave's request, write flag and address ahead of their registers)
fails all twelve runs with strobes that match no request. That copy also
writes the data of the previous write when the data arrives with the
request, so the bench's own read-back checks failed on it too. It was not
committed.

The target was also seen to fail on bad input, with patches that were not
committed:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - empty patch folder (``--patches``)
     - ``no patches``, exit 1
   * - a hunk whose removed and added lines are the same
     - ``FAIL ... patch changes nothing``, ``make gating-mutants`` fails
   * - a hunk whose removed line is not in the RTL
     - ``FAIL ... patch does not apply``, ``make gating-mutants`` fails
   * - a hunk that drops a semicolon
     - ``FAIL ... build fails``, exit 1
   * - a hunk that swaps the operands of ``sram_enable``
     - ``FAIL ... gating bench passes``, exit 1

Mutants
-------

Sign-off's mutant check counts the sign-off bench alone. The figures below
come from
``signoff run signoff/caltrg.toml --only lock,design,bench,coverage,mutants``
with ``-j 2`` for the default draw and ``-j 1 --seed N`` for the others.
Every run passed both bars (26 of 30 and 14 of 20). Coverage was 100% of
lines and branches, with the one excluded line.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
     - 13 and 20 (all), 95 (control), described below
   * - seed 1
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 5: the layer-sum ``reader_busy`` held at 0. 99: the
       parked-weight mutant 95 again
   * - seed 2
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 0: lane 2's ``!table_taken`` inverted, which moves the table memory
       cycle one edge later. 12: ``moment_busy`` left out of
       ``pipeline_busy``. 27: ``tower_threshold_high`` loaded with every read
       instead of the first
   * - seed 3
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 0: ``centroid_z[0]`` stuck at 0 in the fit's ``layer_shift``. 9:
       ``compute_reset_early`` stuck at 1 in ``compute_resetting``, which
       holds every compute gate open. 21: reset value of lane 3's
       ``table_valid`` inverted. 91: ``~reset`` stuck at 1 in ``rvalid_next``.
       108: the ``tower_threshold_high`` copy of seed 2's mutant 27

The bench figures were the same in every run: event interval 48 cycles,
energy latency 11 and trigger latency 53.

The three survivors of the default draw change nothing at the ports, so no
port test can catch them. Each was applied by hand to a copy of the RTL and
run through ``tb/gating.py --rtl``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Mutant (default draw)
     - Caught by
     - Why the ports do not show it
   * - 13: AXI gate enable stuck at 1 (``axi_gate``)
     - AXI gate, in all twelve runs (``make gating-mutants``)
     - Every AXI register holds its value through its own enable, or reloads
       the same value, while the gate would be closed. ``reset_late`` can keep
       a stale 1 in the original, but only while no table access is pending,
       when ``table_reset`` has nothing to clear.
   * - 20: ``table_strobe & !table_write`` stuck at 1 in lane 2's
       ``sram_read``
     - strobe pairs, in all twelve runs (``make gating-mutants``)
     - The read strobe matters only with the enable. A table write then
       becomes a write-through read, which loads the macro output with the
       written word, and the lane's capture register is loaded again by the
       next read before the AXI slave or the lane pipeline uses it.
   * - the same read strobe raised with every table strobe, writes included
       (applied by hand only)
     - strobe pairs, in the table writes of all twelve runs
     - as above
   * - fit gate enable stuck at 1 (applied by hand only)
     - idle gates, in all twelve runs
     - not examined, it was applied to see the idle-gates check fail
   * - 95: ``layer_valid && layer_first`` inverted for ``parked_s``
     - none, it is equivalent (see below)
     - no output can differ

Mutant 95 makes ``parked_s[1]`` load the layer weight at every fit edge except
the one after a first layer (``z`` 0 or 1) arrives, instead of only at that
edge. The register ``weight`` is loaded only with ``centroid_valid``. The moment
unit raises ``centroid_valid`` at step 5, and from step 5 the step count goes
to 6 or 1, so the next edge clears it, and ``moment_busy`` keeps the reader
clock running for that edge. The edge that takes layer ``z + 1`` into
``weight`` therefore always sees ``layer_valid`` at 0, and there the mutant
loads ``parked_s[1]`` with the weight of layer ``z``. ``parked_s[1]`` is read
only by the shifts that come with layers 1 and 2, and at those edges both
designs hold the weight of layer 0 and of layer 1 respectively. The values
that ``parked_s[0]`` adds to the sums of layers 2 and 3 are then the same, and
so are every sum, quotient and trigger word. ``parked_s[1]`` holds other
values in the two designs at other times, but never at an edge that reads it.
The layer-spacing check confirms the
premise in all twelve runs, and with the mutant applied by hand all twelve
runs pass.

The other survivors look like busy terms that another busy term covers (5,
12), copies reloaded before they are used (27, 108), a parked-weight shift at
a layer after which nothing reads it (seed 3's 0), a valid chain in lane 3 of
which only the busy term is read (21) and a reset term that the early reset
stage covers (91). They have not been worked through and have no new test
yet. Seed 2's mutant 0 and seed 3's mutant 9 are caught by the gating bench
(see Clock gates and calibration SRAMs).

Places where the bench checked less than the interface
------------------------------------------------------

Two readings of the bench against *Interface of CALTRG* found the places
below where it checked less than the interface states. The first three come
from the earlier reading, the next one from the contention table, and the rest
from a second, independent reading. Each is closed by a bench change, named
with the run that now checks it, or stays open with its reason.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Place
     - Bench change, or reason it stays open
   * - After a ``RUN`` write ``fe_ready_o`` was accepted at a boundary up to the
       4th ``clk`` edge, after an AXI reset up to the 2nd, and it was never
       required to be 1.
     - Closed. ``fe_ready_o`` is expected at every edge, in every run. Beat 0
       waits for ``RUN`` in ``test=tables``, and an AXI reset meets an open
       boundary in ``test=reset_axi``.
   * - ``HALTED`` and the counters were judged eight edges after a change,
       and no counter was read at the edge that counts.
     - Closed. Both are modelled at their edges. ``test=axi`` reads a counter
       at the edge of a trigger word and at the ``clk`` and ``axi_clk`` edges
       after it, and ``STATUS`` around every change of ``HALTED``.
       ``test=stalls`` and ``test=reset_compute`` read them around the other
       changes.
   * - No run made a table write and a table read of different words at one
       edge, a table write under both resets, or a change of ``HALTED``
       between a table write's address and data.
     - Closed. ``test=axi`` (one lane and two lanes), ``test=reset_table``
       (both resets at every offset), and ``test=tables`` and
       ``test=reset_table`` (``HALTED`` rising after the last event, and
       falling and rising with a compute reset).
   * - Contention rows without a run (different words at one edge, a counter
       read while events complete) or checked only in part (table access after
       ``RUN`` is cleared, refusals only; ``RUN`` cleared at a boundary, by the
       AXI reset only).
     - Closed. Every row of the contention table now names a run that checks
       its outcome at its edge. ``test=axi`` clears ``RUN`` by a write at a
       boundary with beat 0 offered for each edge from c to c + 3.
   * - A table answer was accepted at the 1st to the 4th ``axi_clk`` edge.
     - Closed. Each kind must answer at its own edge, in every run.
   * - A table access just after a ``RUN`` write could get either answer,
       and the write carried the stored word.
     - Closed. ``test=tables`` places it at the first edge after the write
       and writes the inverted word.
   * - Table accesses and ``STATUS`` reads in a compute reset could get either
       answer.
     - Closed by the exact model. ``test=reset_table``, ``test=reset_both``
       (table reads started during the resets) and ``test=reset_compute``.
   * - Nothing checked that a table access holds off the other channels.
     - Closed. All three readies must be 0 while a table access waits for its
       memory, and ``test=tables`` sends register requests on the other
       channel while the tables are loaded and read.
   * - Every table write used ``WSTRB`` = 0xF, and ``WSTRB`` = 0 was never sent.
     - Closed. ``test=tables`` writes table words with every strobe pattern,
       ``test=axi`` uses them in the same-edge pairs and writes every
       register with ``WSTRB`` = 0.
   * - No request was taken at the 1st or 2nd ``axi_clk`` edge after
       ``axi_rst_ni`` is sampled low.
     - Closed in ``test=reset_table`` and ``test=reset_both``, where the
       master keeps its requests up until the readies clear, and a write
       whose data come later is dropped. Open for a write whose two halves
       are taken at different edges among those two. The gating bench
       forgets a held half at an edge with the pin low, so it would report the
       memory cycle of such a write as unexpected.
   * - At a compute reset ``fe_ready_o`` was allowed at the last edge in
       reset, the other admission rules were off from the pin edge to three
       edges after release, ``rd_valid_o`` was judged from the 3rd edge,
       words taken at the 1st and 2nd edges were not compared, and readmission
       was accepted up to eight edges after release.
     - Closed. All of these are exact, and ``test=reset_compute`` requires
       beat 0 one edge after the first edge out of reset.
   * - The readout room of an event was freed four words early.
     - Closed. It is held until the edge that takes word 47, and
       ``test=stalls`` requires the waiting beat 0 two edges later.
   * - The copy of a register write at the edge of beat 0 was never met.
     - Closed. ``test=config`` completes a ``THRESHOLD_LOW`` write from two
       edges before to two after that edge, with the values 0 and 0xFFFFFF,
       which fix bit 0 of the word.
   * - Every address was aligned, and 0x021 to 0x023 were decoded as unused.
     - Closed. ``test=axi`` and ``test=tables`` fill bits [1:0] at random, and
       the bench decodes the word address.
   * - No read was taken between a write's address and data.
     - Closed. ``test=axi``, with either half first, on a register and on a
       table word.
   * - A same-edge pair that missed its edge gave only a note.
     - Closed. Such pairs are placed, and a miss fails the run.
   * - No check found an output that follows an input within a cycle.
     - Closed. Every output is compared again after the inputs are driven,
       in every run.
   * - The gating bench accepts a table memory cycle anywhere within 12
       edges of the request, and matches reads and writes independently.
     - Open. The rule belongs to the gating bench, which is changed on its
       own. Seed 2's mutant 0 (see Mutants) rests on it.
   * - The counters never wrap.
     - Open. 2^32 events cannot be simulated, and the sign-off bench may not
       force a start value.

Working the cases through also showed that the interface was not exact
about ``HALTED``. It gave its rise after a write that clears ``RUN`` as
c + 2 in every case, but when ``fe_ready_o`` is already 0 at c (readout
buffer full, or a table read pending) no beat 0 can follow and the RTL
raises it at c + 1. The interface also gave no edge for the rise after the
last event or after a compute reset. It now gives the rule that loads
``HALTED`` and a table of the edges that follow from it, and the bench checks
each of them.

Failure checks
--------------

Each new check was seen to fail on a copy of the RTL with one deliberate
fault, made in ``build/`` and never committed. The bench was built by hand as
sign-off builds it and run with each plusargs entry of ``design.json``:

.. code-block:: text

   cp -r rtl build/bad_ready      # then the one edit in the table
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -DFUNCTIONAL -DUNIT_DELAY= \
       --top-module caltrg_tb -o bench --Mdir build/bad_ready/obj -Ibuild/bad_ready \
       <the kit models that tb/gating.py lists> <the files of design.json, from build/bad_ready> \
       tb/caltrg_tb.sv
   build/bad_ready/obj/bench +test=axi +seed=1 +period_ns=7.2727

The same copies were run on the bench as it stood before these changes
(release 1.3) for comparison. On the unchanged RTL both benches pass all
twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 26 24 20

   * - Fault
     - Edit
     - Runs that fail
     - Before
   * - ``fe_ready_o`` follows ``RUN`` one edge late
     - ``open_boundary`` uses ``run`` through one more flip-flop
     - all 12 (``fe_ready_o`` 0, expected 1)
     - none
   * - ``fe_ready_o`` loaded at the last edge in compute reset
     - ``fe_ready_o`` cleared by ``reset_early`` alone
     - ``reset_compute``, ``reset_both``
     - none
   * - ``RUN`` cleared one ``axi_clk`` edge late by the AXI reset
     - ``run`` cleared by ``reset`` alone
     - ``reset_axi``, ``reset_both``
     - the same two
   * - ``HALTED`` rises one edge late
     - ``halted`` through a second flip-flop on its rise
     - ``stalls`` (both), ``axi``, ``tables``
     - none
   * - ``EVENT_COUNT`` one edge late
     - counts on ``trig_word_valid_o`` instead of ``fit_valid``
     - ``axi``
     - none
   * - ``arready`` ignores a pending table access
     - ``arready`` loaded without ``idle_next``
     - all 12
     - ``tables``, ``reset_table``, ``reset_both``
   * - ``THRESHOLD_LOW`` copied one edge after beat 0
     - copy taken on ``admit``
     - ``config``, ``stalls`` (seed 2), ``reset_both``
     - ``stalls`` (seed 2), ``reset_both``
   * - table write complete at the edge that clears the readies is dropped
     - ``write_table_start`` gated by ``reset_early``
     - ``reset_table``
     - none
   * - ``fe_ready_o`` follows ``fe_valid_i`` within the cycle
     - ``fe_ready_o`` masked at the top by a term of ``fe_valid_i`` and
       ``fe_data_i``
     - 11 of 12, with an output changing between edges
     - 11 of 12, by the events it spoils

Gate-level and layout checks
----------------------------

The gate-level run of the closure's final netlist from one of sign-off's
random starts (``gatesim``, seed 2) failed every run at the first ``clk``
edge with ``trig_word_valid_o with no event pending``, and the idle run also
counted that strobe as activity. Before the power-up reset acts, the
pipeline runs from whatever state it powered up in, and the interface only
defines the strobes from the 3rd edge after ``rst_ni`` is sampled low. The
bench judged them from the first edge. It now judges them from the 3rd edge
after the first reset, as it already did for the readout words at every
reset.

Gate-level simulation of the synthesized and final netlists, equivalence
and the four-state, scan-shift and power scripts on the final layout are
part of ``make signoff``. Their results are in the run records in ``runs/``.
