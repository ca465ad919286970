Release 1.6 function on a patched copy
======================================

Release 1.6 makes bits 1 and 4 of the trigger word subsets of bit 0
(*Interface of CALTRG*, Trigger word). The change to the RTL, the reference
model, the cases and the bench is ``eco/trigger_subset.patch``, which
``make eco-source`` applies to a copy of release 1.5's sources in
``build/eco/source``. These runs were made on commit b5b1cf6, where the
patch applied exactly (no offset, no fuzz).

The bench tells the rules apart
-------------------------------

The patched cases hold events that separate the two rules. Six ``config``
events program ``THRESHOLD_HIGH`` at the tower sum and ``THRESHOLD_LOW`` one
above it. Three new ``corners`` events take a shower in cone with
``THRESHOLD_HIGH`` one below the tower sum and ``THRESHOLD_LOW`` one above
it, then at it, and then in the normal order. Five more events of the
``random`` and ``corners`` cases and three of the bench's four unit-table
events are in cone below ``THRESHOLD_LOW``. The bench's copy-edge trials of
``test=config`` now also expect bits 1 and 4 to follow bit 0, and they only
pick events whose case word has bit 0 set, because bits 1 and 4 under
``THRESHOLD_LOW`` = 0 are otherwise unknown to the bench.

We ran the patched bench and cases on release 1.5's RTL with
``make eco-bench-old NUM_CORES=3``, which gives sign-off a ``design.json``
with the release's ``rtl/`` and the copy's bench and cases:

.. code-block:: text

   signoff run signoff/caltrg_metal.toml --only design,bench -j 3 \
     -D design_file=build/eco/release-rtl/design.json --out build/signoff/metal-bench-old
   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        7 of 16 items passed, 77 s

Nine of the twelve runs fail. ``test=idle``, ``test=reset_table`` and
``test=reset_both`` pass, because none of the events they send separates
the rules. Some of the
failing lines:

.. code-block:: text

   corners: event 53 (case event 53): trig_energy_o expected 00, seen 10
   corners: event 53 (case event 53): trig_word_o expected 0xf81219ec, seen 0xf81219fe (differing bits 0x00000012)
   corners: event 56 (case event 56): trig_word_o expected 0xfdf9016c, seen 0xfdf9017c (differing bits 0x00000010)
   config:  event 2 (case event 2): trig_word_o expected 0x306995ec, seen 0x306995ee (differing bits 0x00000002)
   config:  event 27 (case event 9): trig_word_o expected 0x13edc66c, seen 0x13edc67c (differing bits 0x00000010)
   workload: event 13 (case event 13): trig_word_o expected 0xee0d966c, seen 0xee0d967c (differing bits 0x00000010)

Config event 27 is a copy-edge trial in which ``THRESHOLD_LOW`` = 0xFFFFFF
clears bit 0, so release 1.5's bit 4 stands out alone. On the patched RTL the
same bench passes (the command of ``make eco-function``, at ``-j 3``):

.. code-block:: text

   signoff run signoff/caltrg_metal.toml --only design,bench -j 3 --out build/signoff/metal-function
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 77 s

Failure checks
--------------

Each new check was seen to fail once on a bad input, made under ``build/``
and not kept:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Input
     - Result
   * - ``make eco-source`` with a patch whose RTL hunk expects ``>`` for ``>=``
     - fails, ``Hunk #1 FAILED at 42``
   * - ``make eco-source`` with the same hunk's header three lines off
     - fails on ``Hunk #1 succeeded at 42 (offset -3 lines)``
   * - ``make eco-model`` with a patch that leaves out the ``random`` case
     - fails, the committed case disagrees with the patched model
   * - the patched bench with the copy-edge trials drawing any event
     - ``test=config`` fails with ``case event 18 has bit 0 clear, so its
       bits 1 and 4 under THRESHOLD_LOW 0 are unknown``

Synthesis
---------

``make eco-synth NUM_CORES=3`` ran the flow's synthesis on the copy in 31 s.
A first version pointed the flow at the copy through a new variable in
``flow/config.mk``, and ``make synth`` gave release 1.5's netlist with the
same SHA-256 (fe456e06…) with and without it. The copy's RTL list is now
given to ORFS on the command line instead, so ``flow/config.mk`` is release
1.5's. The counts
are those of ``flow/outline.py`` and, for the trigger unit, of Yosys's
``stat``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (``make synth``)
     - Release 1.6 (``make eco-synth``)
   * - cells
     - 41,712
     - 41,708
   * - cell area
     - 519,747.3 um2
     - 519,823.5 um2
   * - trigger unit
     - 823 cells, 11,318.0 um2
     - 819 cells, 11,394.2 um2
   * - bench, 12 runs
     - pass (``make mutants``)
     - pass (``make eco-function``)
   * - patched bench and cases, 12 runs
     - 9 fail (``make eco-bench-old``)
     - pass

The resynthesized trigger unit is not the two-gate change of the ECO,
because ABC maps the unit again. It is the reference of the revision's
equivalence check, and the layout ECO is judged against it there.

CI
--

``make ci`` now also runs ``make eco-model`` (4 s) and ``make eco-mutants``
(3 min 43 s on its own at ``-j 6``). One whole run,
``taskset -c 0-5 make ci NUM_CORES=6 FLOW_CORES=6`` from an empty
``build/flow`` and ``build/eco``, passed in 20 min 24 s. It ran
``eco-mutants`` with no synthesized netlist of the copy present, so
``design``, ``bench``, ``coverage`` and ``mutants`` need only the sources.

Not run
-------

Gate-level simulation, equivalence and every layout check of
``signoff/caltrg_metal.toml`` wait for the layout ECO. The gating bench and
the proofs of ``make proofs`` were not run on the copy. The trigger-unit
proofs compare the release's RTL with its mutants, and the patch leaves them
unchanged.
