Trial placement
===============

Two runs took the full design through scan swap, global placement with scan
stitching and detailed placement (flow target ``place``). Timing was read by
``flow/report_timing.tcl`` from ``3_place.odb`` with placement parasitics,
ideal clocks, 5% derates and 220 ps uncertainty. No timing repair runs before
the clock tree.

.. image:: trial-placement.png
   :width: 100%

The picture is the second run. Green: lanes and calibration SRAMs (west).
Yellow: the register-file fence. Cyan and magenta: layer sums and moments on
its east side. Red: the fit unit. Blue: the AXI4-Lite registers (north).
Purple: the readout SRAMs and their logic (south-east).

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Failing units
   * - depth 4, commit 3b65653 before the depth change
     - 46,375
     - 60%
     - −5.21
     - −1,496
     - fit (539 endpoints), then register file, layer sums, moments, readout
       near −1 ns
   * - depth 2
     - 46,344
     - 59%
     - −3.46
     - −498
     - fit (422 endpoints), trigger (8, −0.29)

The worst path of the first run starts at the fit's step counter and passes
about 25 levels of decoding and ``sg13g2_buf_1`` fanout trees before it
reaches the operand selects of the six product registers:

.. code-block:: text

   fit/phase[2]$_SDFF_PP0_/Q (sg13g2_sdfrbpq_1)     0.450
   fit/fanout6940/X (sg13g2_buf_1)                   0.998
   ...
   fit/views[0].slope_term.product[15]$_DFFE_PP_/D  11.869
   slack (VIOLATED)                                 -5.207

So the fit needs its controls decoded one cycle early and copied for each
product unit. The picture also shows the fit split on both sides of the
fence, which adds wire to its accumulate paths (``fit/sum_x`` at −3.08 ns
in the second run). The trigger's misses come from the synchronized compute
reset, one flip-flop driving every synchronous clear through buffers placed
before repair.

The register-file fence came out at 6.12% of the core (91,609 um2), with all
2,291 of its cells and 254 repair buffers inside, and the readers 226 to
328 um east of its centre (``flow/report_region.tcl``). Global placement
reported a routing overflow of 92.6 over 12% of its tiles, which is judged
again at global route.

A third run added an inclusive region for the fit unit, above the fence and
the readers and east of the readers. Global placement first stopped with
``GPL-0301`` (124.7% utilization) while the region was only the strip east of
the readers. With a second box over the north centre it passed global
placement, but detailed placement stopped with ``[ERROR DPL-0017] cannot place
instance fit/_26882_`` in the two-box region. We dropped the region, and the
fit is fixed in its RTL instead (see the run table).
