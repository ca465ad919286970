Fit unit control timing
=======================

After the trial placement the fit unit held every failing path but a few.
On the committed RTL (depth 2) placement gave −4.11 ns and −604 ns of TNS
over 439 endpoints. The worst paths were the accumulate stage (the layer
depth decoded into view and base selects, then a 34-bit add), the divide
loop, and the multiply controls. Each control flop fed hundreds of loads, and
with the kit's fanout limit of 8 the placement resizer built ``sg13g2_buf_1``
chains at about 0.45 ns for every seven loads.

The fix was in the RTL. Every product-and-quotient unit now registers its
own copy of its controls and Booth digits one cycle ahead, the two views'
sums swap places at every layer so that no view select is needed, the Booth
window is picked by a one-hot shift register, and the reset no longer feeds
the control decode. The copies are kept apart with ``(* keep *)`` on their
``always_ff`` blocks, because Yosys otherwise merges equal flip-flops. The
moment unit got two copies of its first-step strobe. The concurrent
assertions became immediate ones, which Icarus and the flow's Yosys read.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Fit cells
   * - committed RTL
     - −4.111
     - −604.0
     - 439
     - 19,464
   * - first rewrite
     - −2.702
     - −46.6
     - 78
     - 18,554
   * - final
     - −0.209
     - −1.74
     - 15 (6 in the fit)
     - 18,917

The final placement has 45,753 cells and 59% utilization. Its worst paths:

.. code-block:: text

   input_stage/event_sat_level -> lanes[*]/adc_selected                  -0.209
   test_mode_i -> readout/rd_data_o                                      -0.155
   fit/z_bits -> views[*].{slope,intercept}_term.finish                  -0.082
   fit/z_bits -> views[*].determinant_term.mac_step                      -0.009

These are inside the target of about 5% of the period (−0.36 ns) at
placement, and are left to the timing repair after the clock tree. The
``test_mode_i`` path is a functional-mode path only because the flow leaves
the test ports free, and sign-off holds them by case analysis.

The bench passed all 12 runs after every change, and the mutant check passed
with 26 of 30 and 18 of 20 in control logic. Three survivors in the fit
remain: two need case data with a negative numerator whose low half is zero
or a small determinant, and one (the parked weight's write enable) changes
only power. They are listed as open.

These runs used the committed flow scripts in a separate work folder, so
they are not a ``make place`` of this commit's tree. Their placement
parasitics are estimates.
