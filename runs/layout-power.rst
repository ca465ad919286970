Idle power on the routed layout
===============================

The specification limits idle standard-cell power to 15% of the power under
sustained load, both taken from the bench's ``test=idle`` and
``test=workload`` runs. ``scripts/layout_power.py`` measures that share on
the routed layout at the typical and slow corners, with the SRAMs counted
apart. The figures below are from the database of the first full pass
(commit f0a7277) and will be measured again on the next full pass.

How it is measured
------------------

The routed database (``6_final.odb``) is written out as a netlist with short
instance and net names, and its cell counts are compared with the flow's
``6_final.v``. Verilator builds that netlist with cell models read from the
typical Liberty, our own model of the clock gate and the kit's SRAM model,
and runs the bench twice per run: once to find the power window and once to
dump a VCD over exactly that window. The windows came out equal to those of
the RTL bench in sign-off (workload 34,622.0 to 75,803.3 ns, idle 35,363.7 to
73,178.1 ns, which is 5,200 ``clk`` cycles).

OpenSTA then reads the database, the flow's ``6_final.sdc`` (propagated
clocks) and one SPEF a corner, renames the cells as in the netlist, and reads
the VCD with ``-scope power_dump_tb/bench/dut``. The typical SPEF is the
flow's ``6_final.spef``, extracted with the platform's rules by the final
report. The slow one is ``6_1_fill_slow.spef`` from the ECO, which is the same
extraction with capacitance raised by 12%. Every pin was annotated from the
VCD in all four sessions:

.. code-block:: text

   Annotated 148508 pin activities.
   vcd         148508
   unannotated     0

Results
-------

Power in mW. SRAM figures rest on the SRAM's Liberty views and are
estimates.

.. list-table::
   :header-rows: 1

   * - Corner
     - Run
     - Internal
     - Switching
     - Leakage
     - Standard cells
     - SRAMs (estimate)
   * - typical
     - workload
     - 30.688
     - 12.801
     - 0.0094
     - 43.499
     - 21.098
   * - typical
     - idle
     - 1.363
     - 0.437
     - 0.0095
     - 1.810
     - 0.001
   * - slow
     - workload
     - 24.829
     - 10.565
     - 0.0419
     - 35.435
     - 17.687
   * - slow
     - idle
     - 1.073
     - 0.363
     - 0.0424
     - 1.479
     - 0.004

The idle share against the limit of 15%, with the figure that
``scripts/idle_power.py`` gives on the same database beside it:

.. list-table::
   :header-rows: 1

   * - Measurement
     - Corner
     - Standard cells
     - With the SRAMs (estimate)
   * - ``idle_power.py`` (own extraction, functional SDC)
     - typical
     - 4.2% (1.809 of 43.500 mW)
     - 2.8%
   * - ``layout_power.py``
     - typical
     - 4.16%
     - 2.80%
   * - ``layout_power.py``
     - slow
     - 4.17%
     - 2.79%

Both scripts take their activity from the same zero-delay simulation of the
routed netlist, and the two typical extractions are the same rule set, so the
typical figures agree to the last digit. The slow corner scales the idle and
the sustained power alike (lower supply, more leakage), and the share stays
at 4.2%.

Almost all of the idle power is the free part of the clock tree. The
``Clock`` group holds 1.717 of the 1.810 mW at typical:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
   Sequential           8.5161e-05 0.0000e+00 2.3684e-06 8.7529e-05   4.8%
   Combinational        0.0000e+00 0.0000e+00 4.9530e-06 4.9530e-06   0.3%
   Clock                1.2782e-03 4.3685e-04 2.1816e-06 1.7173e-03  94.9%
   Macro                0.0000e+00 0.0000e+00 5.9405e-07 5.9405e-07   0.0%

Only 72 tree buffers (all ``sg13g2_buf_16``) and 26 clock pins toggle in
idle. The pins are the ten root gates, the six flops of the two reset
synchronizers and ten flops of the input stage (beat count, admit, ready and
halt state), which run on the free ``clk``. The 3,640 clock pins behind the root gates show no edge. Summed by
instance at typical:

.. list-table::
   :header-rows: 1

   * - Cells toggling in idle
     - Count
     - Power (mW)
   * - Delay buffers of the latency balancer (``delaybuf_*``)
     - 45 on ``clk``, 12 on ``axi_clk``
     - 1.323
   * - Clock trunk buffers (``clkbuf_*``)
     - 15
     - 0.373
   * - Every other cell
     -
     - 0.115

So three quarters of the idle power is the chain of delay buffers that the
tree builder puts ahead of the root gates to balance them against the free
branches. The next full pass builds the tree again, and the idle figure will
move mostly with the length of that chain.

Root clock gates
----------------

Every root gate (``*_gate.gate``, ``sg13g2_slgcp_1``) stays closed for the
whole idle window, and every one opens in the sustained run. Edges on
``GCLK`` in the workload window, against 275 per us on a free ``clk`` and
137.5 on ``axi_clk``:

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Idle
     - Workload (edges per us)
   * - ``input_gate.gate``
     - ``clk``
     - closed
     - 275.0 (always open)
   * - ``lane_gate.gate``
     - ``clk``
     - closed
     - 275.0
   * - ``sram_gates[0..3].sram_gate.gate``
     - ``clk``
     - closed
     - 275.0 each
   * - ``reader_gate.gate``
     - ``clk``
     - closed
     - 275.0
   * - ``readout_gate.gate``
     - ``clk``
     - closed
     - 275.0
   * - ``fit_gate.gate``
     - ``clk``
     - closed
     - 229.2 (83% of cycles)
   * - ``axi_gate.gate``
     - ``axi_clk``
     - closed
     - 51.3 (37% of cycles)

Commands and run times
----------------------

On 2 threads for each tool:

.. code-block:: text

   OWN_THREADS=2 make own-layout-power

   layout power: PASS typ 4.2%, slow 4.2% of the workload in standard cells (limit 15%, zero-delay activity)
   run time 226 s, of which simulation 143 s

The simulation time is mostly the Verilator build. The workload run takes
6 s and the idle run under 1 s, and each of the four OpenSTA sessions about
20 s. ``make own-idle-power`` ran beside it in 196 s and still passes.

Two bad inputs were tried with the VCDs from that run. The workload VCD
given as the idle one stops the script after the typical sessions:

.. code-block:: text

   layout power: FAIL (cannot run: fe_valid_i is high in the idle VCD, which therefore holds no idle window)

and a limit below the figure (``--limit 4``) fails on the share:

.. code-block:: text

   layout power: FAIL typ 4.2%, slow 4.2% of the workload in standard cells (limit 4%, zero-delay activity)

A missing SPEF fails at once, naming the file.

Not checked
-----------

- The activity has no delays, so glitches are not counted. Idle has no
  combinational switching at all, so glitches would only raise the sustained
  power, and the share as given is then on the high side.
- The SRAM power and the share with the SRAMs rest on the SRAM's Liberty
  views and are estimates. Cells after the SRAM outputs are driven by the
  kit's functional model, which the bench checks.
- The fast corner was not measured.
- The flow's SDC has no case analysis on ``scan_en_i`` and ``test_mode_i``.
  The bench holds both low, so this does not change the figures.
- No bad-input test for this script was added to ``scripts/tests``.
