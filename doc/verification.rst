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
       read back, and a table write and read taken together two, one and
       zero ``axi_clk`` edges before an AXI reset, in test and functional
       mode (DR-3, RV-4, RV-6)
   * - ``test=config``
     - thresholds and limits written inside events, each event judged with
       its own copies, and a ``THRESHOLD_LOW`` write taking effect from two
       edges before to two after the acceptance of beat 0 (DR-4)
   * - ``test=reset_compute``
     - ``rst_ni`` at random beats, with the front end restarting and the
       readout model dropping its partial event, beat 0 taken one edge after
       the first edge out of reset, an access in the first cycle after the
       reset, and ``STATUS`` and both counters read at every ``axi_clk`` edge
       around a reset that follows an event with bit 0 set, and a table
       write and read taken together from three ``clk`` edges before to three
       after ``rst_ni`` is sampled low, for resets of 4, 5 and 6 cycles in
       test and functional mode, each followed by another write and read of
       the lane (DR-6, SR-5, RV-4)
   * - ``test=reset_axi``
     - ``axi_rst_ni`` in mid-traffic and at an event boundary with
       ``fe_ready_o`` high, and ``STATUS`` once ``HALTED`` has risen after
       each reset (SR-3, RV-1, RV-5)
   * - ``test=reset_both``
     - both resets at minimum length, alone and together, from a random
       state and at each offset of a transfer between the clocks, table reads
       started during the resets, and the test-mode bypass with ``STATUS``,
       the counters and the trigger outputs around its resets (SR-1)
   * - ``test=corners``
     - saturation and arithmetic corners of the ``corners`` case, and peak
       ties across layers, across groups of four and inside one group

The in-group peak ties of ``corners`` put the highest energy on two crystals
of one group of four, for every pairing of offsets (0 and 1, 2 and 3, 0 and 2,
0 and 3, 1 and 2, 1 and 3) in layers 0, 1, 3, 5, 6 and 7, and on all four
crystals of group 1 in layer 2. Every other crystal of these events is lower,
so the pair and group comparators of the layer-sum unit alone decide the
peak, which must be the lower crystal index (*Interface of CALTRG*, section
Layer and tower results). Sign-off's ``faults`` check, which CI runs, plants
``tests/faults/peak-tie-high-pair.patch`` in a copy of the project, in which
the upper pair takes crystal 3 over an equal crystal 2, and passes only when
the bench fails on it (``test=corners`` fails at case events 26 and 27).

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
   * - fit layers
     - At the fit's own clock edges (``fit_clock``), from the first edge with
       the fit's ``reset`` high, ``centroid_valid`` is never high at two edges
       in a row, and a layer taken out of reset carries the ``centroid_z``
       after that of the layer taken before it, counted from 0 after each
       reset and from 7 back to 0. The proofs ``default-95`` and ``seed3-0``
       assume both rules.
   * - word spacing
     - Out of compute reset, ``fit_valid`` is sampled exactly 42 edges of the
       reader clock after the last edge that sampled ``tower_valid``. The
       proofs of the trigger unit assume it.
   * - write position
     - At an event boundary (beat count 0) with no beat accepted at the last
       edge and every lane idle, the register file's ``write_layer`` and
       ``write_pair`` are both 0. The proofs of seed 1's 5 and seed 2's 12
       assume it.
   * - fit overlap
     - ``tower_valid`` is never high while the fit still runs the event
       before (``running`` or ``fit_valid``). The same two proofs assume it.
   * - lane clock after reset
     - A lane clock edge that follows one with ``compute_reset`` high sees
       ``compute_reset``, ``compute_reset_early`` or ``beat_valid`` high, and
       one that follows an edge with ``compute_reset_early`` high alone sees
       ``compute_reset`` high. The proof ``seed3-21`` assumes both.

The fit layers check samples at ``fit_clock`` because the proofs count the
fit's own edges, and these can be fewer than the ``clk`` edges of the layer
spacing check. It passes all twelve runs on the unchanged RTL
(``python3 tb/gating.py --out build/gating -j 2``). It fails eleven of them
(all but ``test=idle``, which has no layers) on two copies of the RTL that
were not committed. With ``centroid_valid_next`` also set at step 6 of the
moment unit it reports ``fit took layer results at two of its edges in a
row``, and with ``centroid_z`` loaded as ``{layer_z[2:1], 1'b0}`` it reports
``fit took layer 0 where layer 1 was due``.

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

The survivors of sign-off's mutant check that only the gating bench could
see are kept as patches in ``tests/cases/mutants``. Two of them, default 13
and seed 4's 18, are now caught by the sign-off bench as well, and their
patches stay. ``make gating-mutants`` copies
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
   * - ``default-19-lane-2-read-strobe``
     - default draw 19: ``table_strobe & !table_write`` stuck at 1 in lane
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
   * - ``seed-4-18-axi-gate-table-pending``
     - seed 4, 18: ``table_pending`` stuck at 1 in the AXI gate enable
     - AXI gate, in all twelve runs

The places come from ``mutants/mutants.csv`` of
``signoff run signoff/caltrg.toml --only design,bench,coverage,mutants -j 2``
with the default draw and seeds 2 to 4 on earlier RTL. The places of
default 19, seed 2's 0 and seed 3's 9 are those of the Mutants section
below. The five patches together take about 2 minutes (29 to 31 s each at ``-j 2``), so ``make ci`` runs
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
come from the six draws on the RTL and bench of commit 75f75ec, which are
the release's::

   signoff run signoff/caltrg.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/mutants
   signoff run signoff/caltrg.toml --only design,bench,coverage,mutants -j 6 --seed N --out build/signoff/mutants-sN

with ``N`` from 1 to 5. Every run passed both bars (26 of 30 and 14 of 20),
and coverage stayed at 100% of lines and branches with the one excluded
line. The same six commands on the bench and cases of commit 19ea37e,
whose ``corners`` case adds the in-group peak ties, gave the same figures
and the same survivors. The last column gives the same draw on the RTL and
bench of release 1.5 with release 1.6's patch. Default 13 and seed 4's 18, two mutants of
the AXI gate's enable, no longer survive. They
are now caught by ``test=reset_both``. Their gating patches stay in the
gating bench. Default 19 is the former default 20, renumbered because the draw
changed with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 26 24

   * - Draw
     - All modules
     - Control logic
     - Survivors
     - Release 1.6's patched copy, all and control
   * - default
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 19, 95
     - 28 of 30, 19 of 20
   * - seed 1
     - 29 of 30 (96.7%)
     - 19 of 20 (95%)
     - 5, 99
     - 29 of 30, 19 of 20
   * - seed 2
     - 27 of 30 (90%)
     - 20 of 20 (100%)
     - 0, 12, 27
     - 27 of 30, 20 of 20
   * - seed 3
     - 27 of 30 (90%)
     - 18 of 20 (90%)
     - 0, 9, 21, 91, 108
     - 27 of 30, 18 of 20
   * - seed 4
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 8
     - 28 of 30, 20 of 20
   * - seed 5
     - 29 of 30 (96.7%)
     - 18 of 20 (90%)
     - 10, 108, 109
     - 29 of 30, 18 of 20

Each survivor has one answer, listed in this order of preference: a bench
check that fails with the mutant applied, a check of the gating bench on a
patch of the mutant, or a proof that the block's outputs do not change.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Answer
   * - default 19
     - ``table_strobe & !table_write`` stuck at 1 in lane 2's ``sram_read``
     - strobe pairs check of the gating bench, patch ``default-19-lane-2-read-strobe``
   * - default 95, seed 1 99
     - ``layer_valid && layer_first`` inverted as the load condition of ``parked_s``
     - proof ``default-95`` on the fit unit
   * - seed 1 5
     - the layer-sum ``reader_busy`` held at 0
     - proof ``seed1-5``
   * - seed 2 0
     - lane 2's ``!table_taken`` inverted, so the table memory cycle comes one edge later
     - table-cycle check of the gating bench, tied to the first edge after the request, patch ``seed-2-00-lane-2-table-taken``
   * - seed 2 12
     - ``moment_busy`` left out of ``pipeline_busy``
     - proof ``seed2-12``
   * - seed 2 27, seed 3 108
     - ``tower_threshold_high`` loaded at every edge of the reader clock instead of with the first read
     - proof ``seed2-27``
   * - seed 3 0
     - ``centroid_z[0]`` stuck at 0 in ``centroid_z == 3'd2``, so ``layer_shift`` is also set for layer 3
     - proof ``seed3-0`` on the fit unit
   * - seed 3 9
     - ``compute_reset_early`` stuck at 1 in ``compute_resetting``, which holds every compute gate open
     - idle gates check of the gating bench, patch ``seed-3-09-compute-reset-early``
   * - seed 3 21
     - reset value of lane 3's ``table_valid`` inverted
     - proof ``seed3-21``, with the lane clock check of the gating bench
   * - seed 3 91
     - ``~reset`` stuck at 1 in ``rvalid_next``
     - proof ``seed3-91``
   * - seed 4 8
     - ``held_energy[0]`` inverted at its flop output
     - proof ``seed4-8`` on the trigger unit, word-spacing check of the gating bench
   * - seed 5 10
     - ``held_peak_crystal[0]`` inverted at its flop output
     - proof ``seed5-10`` on the trigger unit, word-spacing check of the gating bench
   * - seed 5 28
     - ``parked_x[4]`` inverted at its flop output
     - directed event with a one-beat stall at beat 12 in ``test=corners``
   * - seed 5 108
     - the compute reset no longer clears ``fit_valid``
     - proof ``seed5-108``
   * - seed 5 109
     - load condition of the moment unit's ``layer_threshold`` inverted
     - proof ``seed5-109``

Bench checks
~~~~~~~~~~~~

Two additions to the sign-off bench killed five survivors of the seeds that
had never been drawn.

- ``test=axi`` writes one word of every lane in full and then writes its
  inverse with each byte strobe left out in turn, and reads the word back. A
  bit that the mask should keep but the memory writes anyway shows in the
  read (seed 4, mutant 13).
- ``test=corners`` ends with four directed events on unit tables, where
  every word holds pedestal 0 and gain 1.0, so an end energy is the ADC value
  of its range and the bench forms the readout words itself. The trigger
  words were worked out from *Interface of CALTRG*, sections Calibration,
  Shower-axis fit and Trigger word, and the reference model gives the same
  words.

.. list-table::
   :header-rows: 1
   :widths: 36 26 38

   * - Event
     - Trigger word
     - What it pins down
   * - layers 0 and 1 at ``x`` = 64, layers 2 and 3 at 0 (Q8.8)
     - ``0xFDF9017C``
     - slope −32, both lines end at exactly −128, so both views are contained
       (seed 4, mutant 15)
   * - every even plus end at ADC values 0xFFF, 0xFFF, 0xFFE, 100
     - ``0x0002007F``
     - range 2 lies one count below ``SAT_LEVEL`` and is chosen (seed 5,
       mutant 23)
   * - layers 0 and 1 at ``x`` = 2 (3 of 303 in crystal 1), layers 2 and 3
       at 0
     - ``0xFFFD007C``
     - ``w·x`` = 606 has bit 1 set, and the slope of −1 in Q8.8 truncates to 0
       if that bit is lost (seed 4, mutant 19)
   * - layers 0 and 1 at ``x`` = 0, layers 2 and 3 at 32, with beat 12 held
       back for one cycle
     - ``0x0205007C``
     - slope exactly 16 in both views, so a first layer that gains 16 in
       ``w·x`` while it waits drops one view to Q3.4 slope 0 (seed 5,
       mutant 28)

The fourth event follows the third while the fit of the third still runs, so
the fit clock runs at every edge, and beat 12 (the first of layer 2) is held
back for one cycle. The parked first layers then wait an odd number of edges
before layers 2 and 3 join them, where every other event gives an even number.
The word comes from the reference model.

Repeating each mutant's run of ``build/signoff/final-s4`` and
``build/signoff/final-s5`` with its ``mutants/runs/NUMBER.log.cmd`` gives:

.. code-block:: text

   seed 4, 13: read 154 at 0x12ec (taken at clk edge 2395): table word expected 0x7b255325, seen 0x7b255327
   seed 4, 15: event 53 (case event 53): trig_word_o expected 0xfdf9017c, seen 0xfdf9015c
   seed 4, 19: event 55 (case event 55): trig_word_o expected 0xfffd007c, seen 0x0001007c
   seed 5, 23: event 54 (case event 54) readout word 0: expected 0x00000ffe, seen 0x00000064
   seed 5, 28: event 56 (case event 56): trig_word_o expected 0x0205007c, seen 0x0201007c

Gating patches
~~~~~~~~~~~~~~

The five survivors that change only a clock-gate enable or a calibration
SRAM strobe are patches in ``tests/cases/mutants/``, and ``make
gating-mutants`` fails unless the gating bench fails on each (see Clock gates
and calibration SRAMs). Seed 4's mutant 18, ``table_pending`` stuck at 1 in
the AXI gate enable, fails the AXI gate check in all twelve runs. Seed 1's
mutant 5 also lowers the reader gate's enable, but only at edges where
nothing behind the gate changes, so no gating rule that follows the
interface can see it, and its answer is a proof.

Equivalence proofs
~~~~~~~~~~~~~~~~~~

Where neither a port nor a gate enable differs, we prove that the mutant
changes no output. ``make proofs`` runs every ``tests/formal/*.sby`` with SBY
outside CI. The whole-block proofs read the RTL of the block with
``read_slang``, and every port except the scan and test-mode pins is a free
input. The macro model has no driver on its read data, which ``read_slang``
takes as x. The proofs of seed 3's 91 and seed 5's 108 and 109 first turn
every undriven bit into a free input at every step (``setundef -undriven
-anyseq``), so the SRAM read data are free there. A first version of these
scripts went straight to ``setundef -zero`` and saw every table word as 0;
they passed both ways. ``seed1-5`` and ``seed2-12`` cut the registers behind
the macros, and ``seed3-21`` cuts lane 3's table word. A few data registers are
free where a proof cuts them, which only widens what the proof covers. The gating cells are modelled as a latch
and an AND, with ``multiclock on``, so the gates act as on silicon. All
flops start at 0, as in sign-off's own proofs.

A proof keeps the mutant's version of the changed register, or of the
changed term, beside the RTL and asserts that the two agree at every edge at
which the RTL reads them. The reads are few and named in each file, so the
two designs hold the same state at every other flop, and their outputs are
equal.

The proofs assume two rules of *Interface of CALTRG*: each reset pin is low
for at least four edges of its clock (section Resets), and ``test_mode_i`` is
0 (section Ports). The bench now fails a run in which either reset pin is
sampled low at fewer edges than that. It was seen to fail on a copy whose
compute reset pulse was cut to two edges (``rst_ni low at only 2 clk
edges``, ``test=reset_compute``). A whole-block proof assumes nothing inside the
block.

The whole-block proofs of the two fit survivors ran out of time, so
``default-95`` and ``seed3-0`` hold the fit unit alone on its own clock,
with every input free. Its flops start at any value, and the assumptions and
assertions apply from the first edge with ``reset`` high. Two rules of the
layer strobe are assumed instead of the pipeline that makes them: no layer
result at two fit edges in a row, and the layers of an event in the order
``z`` = 0 to 7, starting again at 0 after a reset. The fit layers check of
the gating bench asserts both. The first rule matters because mutant 95
loads ``parked_s[1]`` only at edges without a first layer, so it needs an
edge between layers 0 and 1 (and 1 and 2) at which the weight of the earlier
layer is still held. The second puts layer 0 ahead of layer 1 and layer 2
right after layer 1. Seed 3's mutant 0 only shifts the same ``parked_s[1]``
into ``parked_s[0]`` a second time at layer 3, which the order alone makes
harmless.

The proofs ``seed4-8`` and ``seed5-10`` hold the trigger unit alone, which
proves in seconds where the whole block ran out of time. ``trigger_pair.sv``
drives two copies of ``caltrg_trigger`` from the same free inputs on one clock
and asserts at every step that ``trig_energy_o``, ``trig_word_o``, both
strobes, ``event_count``, ``trigger_count`` and ``reader_busy`` are equal.
Each script applies its mutant to the second copy with Yosys's ``mutate`` at
the place that sign-off reports (the ``$dff`` of ``held_energy`` or
``held_peak_crystal``, pin ``Q``, bit 0), so the proof covers the mutant
itself and not a model of it.

Either mutant inverts a flop output that also feeds the flop's hold path, so
the stored bit toggles at every edge while the register holds, and the word
reads the right value only after an even number of edges. The two proofs
therefore assume one rule on the unit's inputs: out of compute reset,
``fit_valid`` comes exactly 42 edges of the unit's clock after the last
``tower_valid``. In the block that clock is the reader clock. Section
Latency of *Interface of CALTRG* gives 53 − 11 = 42 ``clk`` edges, and the
reader gate passes all of them, because the unit's own ``reader_busy``
holds the gate open from the edge after ``tower_valid`` through the edge
after ``fit_valid``. A compute reset in between clears the fit unit, so that event
gives no ``fit_valid``, and the next event loads the held fields again. The
word-spacing check of the gating bench asserts the rule, and it holds in all
twelve runs on the unchanged RTL.

The busy terms of seed 1's 5 and seed 2's 12 depend on how far the input
stage, the register file and the fit have got, and a proof of the whole
block did not finish in 900 s. Their proofs therefore cut every register of
9 bits or more (except ``trig_word_o`` in ``seed1-5``) and all of the AXI,
readout and quotient state, which leaves about 50 control registers, and
they assume two rules that the gating bench checks in all twelve runs
(write position and fit overlap, see Clock gates and calibration SRAMs).
Without them PDR had to learn that the beat count and the register file's
write position move together, and that a fit ends before the next tower
sum. Nothing else inside the block is assumed. Both proofs take the two
premises and the next ``HALTED`` of the RTL and of the mutant from one file,
``halted_next.svh``, so they rest on the same text. Each file then gives
only its mutant's ``pipeline_busy`` and its assertions.

.. list-table::
   :header-rows: 1
   :widths: 18 40 16 26

   * - Proof
     - Assertion
     - Engine
     - Result
   * - ``seed3-91``
     - the mutant's ``rvalid_next`` equals the RTL's at every edge of the
       AXI clock
     - ``abc pdr``
     - PASS, 1 s
   * - ``seed5-108``
     - the mutant's ``fit_valid`` equals the RTL's at every ``clk`` edge out
       of compute reset
     - ``abc pdr``
     - PASS, 1 s
   * - ``seed5-109``
     - each bit of the mutant's ``layer_threshold`` equals the RTL's at every
       edge that takes a layer sum
     - ``abc pdr``
     - PASS, 2 s
   * - ``default-95``
     - the mutant's ``parked_s[1]`` equals the RTL's at every fit edge that
       shifts it into ``parked_s[0]``, its only reader (fit unit, both layer
       rules assumed)
     - ``abc pdr``
     - PASS, 1 s
   * - ``seed3-0``
     - the mutant's ``parked_s[0]`` and ``parked_x[0]`` equal the RTL's at
       every fit edge of a second layer of a view (``z`` 2 or 3), where the
       sums read them (fit unit, layer order assumed)
     - ``abc pdr``
     - PASS, 1 s

   * - ``seed4-8``
     - every output of the trigger unit equals that of its mutated copy at
       every edge, under the word-spacing premise
     - ``abc pdr``
     - PASS, 2 s
   * - ``seed5-10``
     - every output of the trigger unit equals that of its mutated copy at
       every edge, under the word-spacing premise
     - ``abc pdr``
     - PASS, 2 s
   * - ``seed1-5``
     - the next ``HALTED`` with the mutant's ``pipeline_busy`` equals the
       RTL's at every ``clk`` edge, and wherever the mutant's reader gate
       enable is 0 and ``layer_busy`` is 1, every valid and strobe behind the
       reader gate and every load condition there is 0, so no reader register
       changes (write position and fit overlap assumed)
     - ``abc pdr``
     - PASS, 32 to 237 s (32 and 163 s with ``halted_next.svh``)
   * - ``seed2-12``
     - the next ``HALTED`` with the mutant's ``pipeline_busy`` equals the
       RTL's at every ``clk`` edge (write position and fit overlap assumed)
     - ``abc pdr``
     - PASS, 3 s
   * - ``seed2-27``
     - each bit of the mutant's ``tower_threshold_high`` equals the RTL's at
       every reader edge that takes ``tower_valid``
     - ``abc pdr``
     - PASS, 238 s
   * - ``seed3-21``
     - the mutant's ``lane_busy`` of lane 3 equals the RTL's at every lane
       clock edge outside a compute reset, and each bit of its
       ``end_energy`` equals the RTL's at every edge that takes lane 0's
       ``end_valid``
     - ``abc pdr``
     - PASS, 100 to 309 s

``make -j 2 proofs`` runs the eleven proofs above and ``counter-wrap``
(see Counter wrap). With ``-j 3`` all twelve passed in 4 min 12 s, the
longest ``seed2-27`` (250 s). ``seed2-27``,
``seed3-21`` and ``seed1-5`` take minutes and the others seconds, and the
times of PDR vary from run to run and with the load of the machine. The
target fails when a proof fails, errs or times out (900 s for a whole-block
proof, 600 s for the others). It was seen to
fail twice: on a copy of the proof of seed 3's mutant 91 that
held the mutant with ``~reset_early`` stuck at 1 instead, which changes
``rvalid`` (``make proof-bad-91``, FAIL at step 7), and on the earlier
whole-block proof of mutant 95 with a 20 s time-out (``make proof-short-95``, TIMEOUT, exit 2).
Neither copy was kept.

The two fit-unit proofs were seen to fail on copies made in ``build/``,
each in about 1 s with a counterexample of three to five steps:
``default-95`` without the spacing rule, ``default-95`` without the order
rule, ``seed3-0`` without the order rule, and ``seed3-0`` with the mutant's
``layer_shift`` set for layer 2 alone, which leaves layer 2's sums the
previous event's parked layer. A cover run of ``default-95`` with both rules
(smtbmc z3, depth 12) reached the shift of layer 2 at step 7, so the rules
leave the asserted edges reachable.
The trigger-unit proofs were seen to fail on copies under ``build/`` that
were not kept, each run with ``sby -f``:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - ``seed4-8`` and ``seed5-10`` with a spacing of 41 or 43 edges
     - FAIL, ``trig_word_o`` differs (and ``trigger_count`` for ``seed4-8``)
   * - ``seed4-8`` with the premise left out
     - FAIL, ``trig_word_o`` and ``trigger_count`` differ
   * - ``seed4-8`` with the mutant moved to bit 0 of the ``$dff`` of
       ``trig_word_o``
     - FAIL, ``trig_word_o`` differs
   * - ``seed5-10`` with a spacing of 44 edges
     - PASS, since only an even count hides the toggling bit

The word-spacing check fails in eleven of the twelve runs of
``python3 tb/gating.py --rtl build/rtl-late-fit/rtl`` on a copy whose fit unit
delays ``fit_valid`` by one edge (``fit_valid 43 reader edges (43 clk edges)
after the last tower_valid, not 42``). ``test=idle`` passes there, because it
sends no event.

The two newer proofs were each seen to fail on a copy with a bad input.
``seed1-5`` with ``moment_busy`` also left out of the mutant's reader enable
failed its reader-gate assertion at step 31 (``abc pdr``, 3 s). ``seed2-12``
with the assertion widened to ``pipeline_busy`` itself at every edge, without
the conditions of ``HALTED``, failed at step 43 (``abc bmc3``, ``mode bmc``,
depth 60). Both were run again once the proofs shared ``halted_next.svh``,
on copies under ``build/`` that were not kept. ``seed1-5`` failed the same
assertion at step 41 in 3 s. The same bad input on the old text still fails
at step 31, so PDR only found a longer trace on the new text. ``seed2-12``
failed at step 43 again (2 s). The two gating checks were seen to fail on copies of
the RTL. With ``write_layer`` reset to 1 the write position check fails in all
twelve runs (``register file at layer 1 pair 0 with the input at an event
boundary and no beat in flight``, ``test=idle`` at ``clk`` edge 2). With
``PHASE_OUTPUT`` raised from 33 to 63 the fit overlap check fails in nine of
them (``tower sum arrived while the fit of the event before was still
running``, ``test=workload`` at ``clk`` edge 4770). On the unchanged RTL both
hold in all twelve runs (``python3 tb/gating.py --out build/gating -j 2``).

A test-mode switch in mid-run is outside the proofs.

Proofs of units
~~~~~~~~~~~~~~~

Where the whole block ran out of time, a proof holds only the units that
contain the mutant. Their inputs are free, so the proof covers every
sequence the rest of the block can give them, and a premise is added only
where a mutant would show with some input that the block never gives. Every
premise is a check of the gating bench.

``seed2-27`` holds the register file and the layer-sum unit as the block
connects them, each on its own gate cell with the enable terms of the two
units. The remaining enable terms, the end energies, the event copies of the
input stage and the compute reset are free at every ``clk`` edge, so the
proof needs no premise. The register file takes its copies only at an
event's first read, so every read of the event carries the value that the
first read loaded. This answers design review row DR-4 for the copies behind
the input stage. The input stage's copy of ``THRESHOLD_HIGH`` may change at
any edge between the reads of an event, as a register write would change
it, and the mutant's copy, which takes every read, still agrees with the
RTL's where the trigger unit reads it.

``seed3-21`` holds lane 3 and lane 0 on one clock, which stands for the
edges of the lane clock. Beside lane 3 it rebuilds the stage valids and data
registers behind ``table_valid`` with the mutant's reset value. Both read
the same table data register, which is cut to a free value at every edge.
After a reset the mutant's ``table_valid`` stays at 1 until the next lane
edge, so it reaches ``lane_busy`` (and through it ``HALTED`` and the lane
gate) unless that edge takes a beat or starts another reset. The proof
assumes this of the lane clock, and the lane-clock check of the gating bench
asserts it. With a beat, the extra valid runs ahead of the beat's own valids
inside a ``lane_busy`` that is already high, and every data register it
loads is loaded again by the beat before the register file takes
``end_energy``. Lane 3's own ``end_valid`` has no reader.

Both proofs were seen to fail on a bad input, and the new gating check as
well. None of the copies was kept.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Bad input
     - Result
   * - ``seed2-27`` on a copy of the RTL whose register file takes its
       copies at every read, as a register write would reach them
     - FAIL at step 137, 2 s
   * - ``seed3-21`` without the premise after a reset edge, or without the
       one after ``compute_reset_early`` alone
     - FAIL at step 4 (``lane_busy``), 1 s each
   * - ``seed3-21`` with the rebuilt ``end_energy`` loaded by the partial
       stage's valid instead of the product stage's
     - FAIL at step 8 (``end_energy``), 1 s
   * - gating bench on a copy whose lane gate stays open one ``clk`` edge
       after the compute reset
     - ``lane clock ran after a compute reset with no beat and no reset``,
       all twelve runs
   * - gating bench on a copy whose ``compute_reset_early`` comes from the
       first synchronizer flop, two edges ahead of ``compute_reset``
     - ``lane clock edge after compute_reset_early alone did not see
       compute_reset`` in three runs, and every run fails

Limits of the answers
~~~~~~~~~~~~~~~~~~~~~

Every survivor of the six draws has one of the answers above, and none is
left without one. What the answers rest on:

- The premises of the unit proofs (layer spacing and order, word spacing,
  write position, fit overlap, lane clock after reset) are checked by the
  gating bench in its twelve runs, which is simulation. They are not proved
  for every input of the block.
- The reader-gate half of ``seed1-5`` asserts that every valid, strobe and
  load condition behind the reader gate is 0 where the mutant's enable drops.
  That list of registers was drawn up by reading the three units behind the
  gate, and no tool checks that it is complete.
- The whole-block proofs start from flops at 0, as sign-off's own proofs do,
  and keep ``test_mode_i`` at 0. A test-mode switch in mid-run is outside
  them.
- The gating patches apply each mutant to lane 2 through the ``LANE``
  parameter, where the mutant tool changes one flattened instance.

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
       whose data come later is dropped. ``test=reset_table`` also takes a
       table write's address at the 1st edge and its data at the 2nd, and
       fails if no write does so. The write is performed. The gating bench
       used to forget a held half at any edge with the pin low and reported
       that write's memory cycle as unexpected (4 failures in
       ``test=reset_table``). It now drops a held half at the edge that clears
       the readies.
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
     - Closed. The gating bench holds each memory cycle to the edge that the
       interface now gives (see Clock gates and calibration SRAMs), and seed
       2's mutant 0 fails it.
   * - The counters never wrap.
     - Closed by the proof ``counter-wrap`` on the trigger unit (see Counter
       wrap below). 2^32 events cannot be simulated, and the sign-off bench
       may not force a start value.

Working the cases through also showed that the interface was not exact
about ``HALTED``. It gave its rise after a write that clears ``RUN`` as
c + 2 in every case, but when ``fe_ready_o`` is already 0 at c (readout
buffer full, or a table read pending) no beat 0 can follow and the RTL
raises it at c + 1. The interface also gave no edge for the rise after the
last event or after a compute reset. It now gives the rule that loads
``HALTED`` and a table of the edges that follow from it, and the bench checks
each of them.

Reading of the admission and HALTED model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's model of ``fe_ready_o``, ``HALTED`` and the two counters was read
once more against *Interface of CALTRG*, sections Front-end stream,
Registers, Outcomes, Request order, Resets and Latency. Three places checked
less than the interface and are fixed in the bench. The others are readings
that we keep. In four of them (items 9, 10, 11 and 14) the interface text
itself left the case open. We read what the RTL does in each, and the
interface now gives the outcome with its edge. Items 11 and 14 got new bench
checks, and items 9 and 10 were already checked. The RTL is unchanged.

A fix was seen to fail on a copy of the RTL with one fault, made under
``build/`` and not kept, with the bench built and run as in Failure checks
below. Each copy was also run on the bench before the fix. On the unchanged
RTL all twelve runs pass (``make function``, 82 s), and so does the gating
bench, which includes the bench (``python3 tb/gating.py``). With the checks
of items 11 and 14 added they pass again (``make function NUM_CORES=2``,
bench 16 of 16 items in 86 s, and
``python3 tb/gating.py --out build/gating -j 2``). Each of the two new runs
also guards its own stimulus. On a copy of
the bench whose ``CTRL`` writes meet a compute reset instead, and whose front
end drops its beats as before, ``test=reset_table`` fails with ``no CTRL
write taken at the edge that clears the AXI readies`` and
``test=reset_compute`` with ``beats taken at the 1st and 2nd edges after
rst_ni was sampled low: 0 and 0``.

.. list-table::
   :header-rows: 1
   :widths: 4 22 22 28 24

   * - 
     - Bench
     - Interface
     - Fixed or kept
     - Run
   * - 1
     - In ``test=axi`` the counter read alternated with each event, and with
       the ``axi_clk`` phases of the events this left ``TRIGGER_COUNT`` read
       only one ``clk`` edge before a word and one ``axi_clk`` edge after
       it.
     - Both counters change at the edge that loads ``trig_word_valid_o``
       with 1 (Registers).
     - Fixed. The counter read swaps every four events, and the run fails
       unless ``TRIGGER_COUNT`` is read at the edge of a word with bit 0 set
       and at the ``clk`` edge after one.
     - A copy whose ``TRIGGER_COUNT`` counts one edge late passed all twelve
       runs before and now fails ``test=axi`` (``expected rdata 0x00000005,
       seen 0x00000004``).
   * - 2
     - The model lets ``HALTED`` rise once an AXI reset has cleared ``RUN``,
       but no run read ``STATUS`` or made a table access between such a reset
       and the next ``CTRL`` write (a temporary print counted none in the
       twelve runs).
     - The AXI reset clears ``RUN`` (Resets), and ``HALTED`` follows ``RUN``
       by its rule (Registers).
     - Fixed. ``test=reset_axi`` waits for ``HALTED`` after each AXI reset
       and reads ``STATUS``.
     - A copy whose ``HALTED`` takes ``RUN`` from a register that only
       ``CTRL`` writes load passed all twelve runs before and now fails
       ``test=reset_axi`` (``read 779 at 0x0004 ... expected rdata
       0x00000001, seen 0x00000000``).
   * - 3
     - ``test=reset_compute`` reads each counter once at each ``axi_clk``
       offset of a reset, after one drawn event, so ``TRIGGER_COUNT`` fell
       from 1 only where that event had bit 0 set (8 of 11 offsets with the
       committed case, the two around the clearing edge among them).
     - The counters are cleared at the first edge in reset, the 3rd after
       the pin is sampled low (Resets).
     - Fixed. Every trial sends an event with bit 0 set, and the run fails
       if it finds none.
     - A copy that clears ``TRIGGER_COUNT`` one edge late fails
       ``test=reset_compute`` with either bench (``expected rdata
       0x00000000, seen 0x00000001``). With the search inverted the run
       fails with ``no event with bit 0 set``.
   * - 4
     - ``HALTED`` is predicted at every ``clk`` edge and compared where a
       ``STATUS`` read or a table access is taken, at ``axi_clk`` edges.
     - ``HALTED`` is a ``clk`` flip-flop that the AXI side samples (Resets).
     - Kept. No port shows it at the other edges.
     - ``test=axi``, ``test=tables``, ``test=reset_compute``
   * - 5
     - The ``HALTED`` rule has no term for a beat accepted at the edge
       before.
     - It is one of the conditions that load ``HALTED`` with 1 (Registers).
     - Kept. Any beat but beat 47 leaves the beat count off 0, and beat 47
       opens the pipeline window, so the term is implied.
     - all twelve
   * - 6
     - An event is in the pipeline until 55 edges after its last beat, from
       the expected edge of its word and not from the strobe seen.
     - Until the edge after the one that loads its ``trig_word_valid_o``
       (Registers), which is edge 53 (Latency).
     - Kept. Every strobe must come at exactly that edge, so the two cannot
       differ in a run that passes.
     - all twelve
   * - 7
     - The counters count the strobes seen and bit 0 of the words seen.
     - Trigger words sent, and those with bit 0 set (Registers).
     - Kept. Each strobe must belong to an event due at that edge and each
       word must equal the expected one, so the counts agree in a run that
       passes.
     - all twelve
   * - 8
     - Inside or at a boundary is judged from the beat count after the edge,
       and ``RUN``, room and pending accesses from the state before it, so
       the edge that accepts beat 0 loads ``fe_ready_o`` with 1.
     - ``fe_ready_o`` is 1 after beat 0 is accepted and is loaded from the
       state before the edge (Front-end stream).
     - Kept. The interface's own cases need this reading. A beat 0 taken at
       c + 1 after ``RUN`` is cleared must be followed by the rest of its
       event, and events come every 48 cycles.
     - ``test=axi``, ``test=workload``
   * - 9
     - ``fe_ready_o`` and ``HALTED`` are held at 0 from the 2nd ``clk`` edge
       after the pin is sampled low through the 2nd after it is sampled
       high.
     - Both are loaded with 0 at every edge from L + 2 through H + 2 and by
       their rules from H + 3 (Front-end stream, Registers). The rules used
       to say "out of reset", which against "in reset" from the 3rd edge
       gave their normal values at L + 2.
     - Closed. The RTL clears both with ``reset_early`` or ``reset``, which
       is what the bench holds. The interface was corrected (review row
       VR-3).
     - ``test=reset_compute``. Copies that clear ``HALTED`` with ``reset``
       alone (rule at L + 2) or ``reset_early`` alone (rule at H + 2) fail
       it (``expected rdata 0x00000000, seen 0x00000001``), and one that
       clears ``fe_ready_o`` with ``reset`` alone fails it and
       ``test=reset_both`` (``fe_ready_o 1, expected 0``).
   * - 10
     - In test mode every effect of a reset pin holds from the edge that
       samples it low to the edge before the one that samples it high.
     - Every effect in the Resets table applies at each edge that samples
       the pin low, and a readout word offered before the first such edge
       is still taken there. ``fe_ready_o`` and ``HALTED`` follow their
       rules from the first edge that samples the pin high. The AXI readies
       rise at the first ``axi_clk`` edge from that one on at which the
       master holds a request (Resets).
     - Closed. In test mode ``reset_early`` and ``reset`` are both the
       inverted pin, and only the pin holds the AXI clock gate open. The
       interface was completed, and corrected for the readies (review row
       VR-4).
     - ``test=reset_both`` (``fe_ready_o``, the readies and ``RUN`` around
       each test-mode reset). A copy whose test-mode ``reset_early`` comes
       one edge late fails it (``fe_ready_o 0, expected 1``). At its end the
       run reads ``STATUS`` and both counters at every ``axi_clk`` edge from
       two before to two after a test-mode ``rst_ni`` that follows an event
       with bit 0 set, places such a reset from two edges before to one
       after the energy strobe and the trigger word of an event in flight,
       counts one event after it, and reads ``STATUS`` and the counters
       after three test-mode AXI resets. A copy whose trigger unit takes the
       synchronizer's reset in test mode fails it (``expected rdata
       0x00000000, seen 0x00000001`` and ``a trigger strobe high in compute
       reset``). During the resets around the strobes the readout sink is
       free, and the model takes a word at the edge that samples ``rst_ni``
       low as the next word of its event, since the RTL clears
       ``rd_valid_o`` only at that edge. The run fails unless such a word is
       taken in one of them. After each test-mode AXI reset a read is first
       held at the 1st, 2nd or 3rd ``axi_clk`` edge after the one that
       samples the pin high and must be taken at the next edge, because the
       AXI clock gate stays shut until the master holds a request. A copy
       whose AXI clock gate is held open in test mode fails it (``read 2932
       at 0x0004 (taken at clk edge 31553) was meant to be taken at clk edge
       31555``, once for each of the three reads). A copy whose readout
       keeps ``rd_valid_o`` up after a word taken at a reset edge fails it
       in the four trials that take a word at the edge that samples
       ``rst_ni`` low (``rd_valid_o high while the compute reset holds
       it``). A copy of the bench whose sink holds off in those trials
       fails with ``no readout word taken at the edge that samples
       test-mode rst_ni low``. Both copies of the RTL pass ``test=reset_both``
       on the bench as it stood before. On the unchanged RTL ``make function
       NUM_CORES=2`` passes with it (bench 16 of 16 items in 94 s). One
       stated case stays open: no run holds an AXI request across the edge
       that samples a test-mode ``axi_rst_ni`` high, because the bench's
       master drops its valids while the pin is low, so the interface's
       "taken one edge later" for such a request is not simulated.
   * - 11
     - ``RUN`` is 0 after the edge that clears the AXI readies, whatever a
       write taken at that edge carries.
     - A ``CTRL`` write taken at that edge leaves ``RUN`` at 0, and only the
       other registers return to their reset values one edge later
       (Resets).
     - Closed. The RTL loads ``RUN`` with 0 on ``reset_early`` or
       ``reset`` ahead of any write. The interface was corrected (review
       row VR-3). ``test=reset_table`` now writes ``RUN`` = 1 at every
       offset around an AXI reset alone, with the block halted, and fails
       unless one such write is taken at the edge that clears the readies.
     - ``test=reset_table``. A copy whose ``RUN`` takes a ``CTRL`` write at
       that edge passed all twelve runs before and now fails it
       (``fe_ready_o 1, expected 0 (boundary with RUN at 0)``).
   * - 12
     - A table read taken at the edge that clears the AXI readies counts as
       pending.
     - It has no lasting effect (Resets).
     - Kept. ``RUN`` is cleared at the same edge and the readies stay 0
       until after the read's window ends, so no port can differ.
     - none
   * - 13
     - A table write is pending until the edge that loads its response.
     - The same (Front-end stream).
     - Kept. No run can check it, because a table write needs ``HALTED`` at
       1, so ``RUN`` is 0, and only a later write can set ``RUN``. The RTL
       keeps ``table_pending`` one ``axi_clk`` edge longer, which no port
       shows.
     - none
   * - 14
     - The front end drops ``fe_valid_i`` from the edge after ``rst_ni`` is
       sampled low, so no beat is offered at the 1st or 2nd edge after it,
       although ``fe_ready_o`` can still be 1 there.
     - A beat offered there is accepted while ``fe_ready_o`` is 1 and is
       lost with the cut event. It gives no readout word or trigger output
       and does not count toward the next event (Front-end stream).
     - Closed. The RTL takes such a beat into its beat count and lanes, and
       ``reset`` clears both from the 3rd edge. The interface was
       completed. After its other trials, ``test=reset_compute`` lets the
       front end go on offering beats at the 1st and 2nd edges of six
       resets in traffic, moves the model's beat count with each beat
       taken there, and fails unless beats are taken at both edges.
     - ``test=reset_compute``. Two copies passed all twelve runs before and
       now fail it. One keeps ``fe_ready_o`` open at the 2nd edge when a beat
       is taken there (``fe_ready_o 1, expected 0 (compute reset)``). The
       other clears the beat count only at the 2nd edge and lets a beat
       taken there win, so the beat counts toward the next event
       (``readout word 0: expected 0x00340006, seen 0x004701eb``).

Counter wrap
~~~~~~~~~~~~

No run comes near 2^32 trigger words, so the wrap of ``EVENT_COUNT`` and
``TRIGGER_COUNT`` is proved on the trigger unit, which holds both counters
(``tests/formal/counter-wrap.sby``, in ``make proofs``). The proof is at unit
level. The AXI slave returns ``event_count`` and ``trigger_count`` unchanged,
and the bench checks that path at every counter read.

The unit's inputs are free at every edge and its flops start at any value,
so the proof covers every count, 2^32 - 1 included, and it assumes nothing.
At every edge it asserts that a compute reset clears both counters, that
they change only at an edge that loads ``trig_word_valid_o`` with 1, and
that there ``EVENT_COUNT`` grows by one and ``TRIGGER_COUNT`` by bit 0 of
``trig_word_o``, modulo 2^32. Two further assertions name the wrap itself:
from 2^32 - 1 the next count is 0. The step after the wrap, from 0 to 1, is
the general rule again. It runs on ``abc pdr``, with any failing trace
replayed on z3 (``aigsmt z3``), and passes in about 1 s
(``make proof-counter-wrap``).

The proof was seen to fail on mutated copies of ``caltrg_trigger`` under
``build/``, run with ``sby -f`` and not kept. Each failed in under 1 s with a
trace of two steps that starts at the count named.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Copy
     - Result
   * - ``EVENT_COUNT`` saturates at 2^32 - 1
     - FAIL at step 1, the +1 rule and the wrap of ``EVENT_COUNT``
   * - ``TRIGGER_COUNT`` goes from 2^32 - 1 to 1, skipping 0
     - FAIL at step 1, the +1 rule and the wrap of ``TRIGGER_COUNT``
   * - ``TRIGGER_COUNT`` saturates at 2^32 - 1
     - FAIL at step 1, the same two assertions
   * - ``EVENT_COUNT`` goes from 0 to 2
     - FAIL at step 1, the +1 rule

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

Trigger-word subsets
--------------------

From release 1.6 bits 1 and 4 of the trigger word are subsets of bit 0
(*Interface of CALTRG*, Trigger word). The bench checks the rule in three
places:

- The four unit-table events of ``test=corners`` expect bit 4 clear where
  bit 0 is clear (``0xFDF9016C``, ``0x0002007F``, ``0xFFFD006C``,
  ``0x0205006C``, from the model).
- Where ``THRESHOLD_LOW`` is 0xFFFFFF at an event's copy edge, the bench
  clears bits 0, 1 and 4 of the expected word. Where it is 0, bit 0 is set
  and bits 1 and 4 are those of the case word, which is only known when the
  case word has bit 0 set. The copy-edge trials of ``test=config`` therefore
  draw such events, and any other event fails the run.
- The generator adds three ``corners`` events on a shower in cone:
  ``THRESHOLD_HIGH`` one below the tower sum with ``THRESHOLD_LOW`` one above
  it (word bits 4, 1 and 0 all clear), at it (all set), and the two
  thresholds in the normal order (bits 4 and 0 set).

The case folder is ``CALTRG_CASES``, by default ``tests/cases/``, so that
the own scripts can run a copy's bench on its own cases. With release 1.5's
RTL this bench fails nine of its twelve runs (*Release 1.6 function on a
patched copy*, in ``runs/``).

Table accesses around resets
----------------------------

Two trials hold every accepted table access to its memory cycle around a
reset, in both modes. ``test=reset_compute`` takes a table write and a table
read at one ``axi_clk`` edge with ``RUN`` at 0, from three ``clk`` edges
before to three after the edge that samples ``rst_ni`` low, with the pin low
for 4, 5 and 6 cycles. The read goes to the written word, to another word of
its lane or to another lane, and about a quarter of the writes leave a byte
out. Once ``HALTED`` reads 1 again, the trial writes another word of the
write's lane, reads it twice and reads both words of the pair. Where the
deferred write's request falls at the last edge in reset (the pair at L, L +
1 and L + 2 for 4, 5 and 6 cycles in functional mode, at L - 3, L - 2 and
L - 1 in test mode), one more trial reads the lane first. The first trial is
lane 2 word 180 (0xA5A55A5A) beside a read of the same word at L of a
4-cycle reset, then word 39 (0x3C3CC3E4).

``test=reset_table`` takes such a pair two, one and zero ``axi_clk`` edges
before ``axi_rst_ni`` is first sampled low, under an AXI reset of minimum
length, in test and functional mode, and reads both words back. Its first
trial is lane 0 word 34 (0x5AA5A55A) beside a read of lane 1 word 34 one
edge before a test-mode reset. Every response and word read is judged by
the bench's model, which performs every table access answered OKAY and every
accepted table write. On the RTL of commit 1d4e82e, which is release 1.6's,
the trials fail in both runs (*Release 1.7* in ``runs/``).
