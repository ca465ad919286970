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
       ``fe_ready_o`` stays low
   * - ``test=axi``
     - reset values, single requests between idle cycles with ``BREADY`` and
       ``RREADY`` held and delayed, every SLVERR outcome, write before read
       on one edge, counters after events (DR-1, RV-2, RV-5)
   * - ``test=tables``
     - all four tables loaded and read back, table access while running,
       ``RUN`` set on the edge of a table read, ``HALTED`` right after an
       event drains (DR-2, SR-4, RV-6)
   * - ``test=reset_table``
     - each reset alone at every ``clk`` offset of a table write and of a
       register write, then all 768 words read back (DR-3, RV-4)
   * - ``test=config``
     - thresholds and limits written inside events, each event judged with
       its own copies (DR-4)
   * - ``test=reset_compute``
     - ``rst_ni`` at random beats, with the front end restarting and the
       readout model dropping its partial event, and an access in the first
       cycle after the reset (DR-6, SR-5)
   * - ``test=reset_axi``
     - ``axi_rst_ni`` in mid-traffic and at an event boundary with
       ``fe_ready_o`` high (SR-3, RV-1)
   * - ``test=reset_both``
     - both resets at minimum length, alone and together, from a random
       state and at each offset of a transfer between the clocks, and the
       test-mode bypass (SR-1)
   * - ``test=corners``
     - saturation and arithmetic corners of the ``corners`` case

Figures of the last run of ``make mutants`` (commit after the survivor
tests): event interval 48 cycles, energy latency 11, trigger latency 53,
coverage 99.8% of lines and branches with one excluded line.

Mutants
-------

The default draw of sign-off's mutant check catches 28 of 30 mutants overall
and 19 of 20 in control logic. These survive, and no test at the ports can
show them:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Mutant
     - Why no test shows it
   * - AXI gate enable stuck at 1
     - Every AXI register reloads its own value while the gate would be
       closed, so only power changes.
   * - lane SRAM read enable stuck at 1 during a table write
     - The write becomes a write-through read. Only the macro's output
       changes, and the lane's data register is loaded again by its next
       read before any use.
   * - fit ``parked_s`` write condition inverted
     - The register is loaded one edge later with the same weight, because a
       clocked edge without a layer always comes between two layers.

Draws with other seeds (1, 2 and 3) all pass both bars. Their survivors are
of the same kinds: busy terms that another busy term always covers, copies
reloaded before use, and enables whose only effect is power.

Not yet run
-----------

Gate-level simulation of the synthesized and final netlists, equivalence
and the four-state, scan-shift and power scripts on the final layout are
part of ``make signoff`` and are recorded in ``runs/`` when they have run.
