First full pass to GDS
======================

The frozen RTL (commit 1257aa0) went from synthesis to GDS in one ``make
final`` at 8 threads: scan swap, placement with stitching, the clock tree with
repair after the SDC is read again, global route, detailed route, the ECO on
the routed database, fill and GDS. A whole ``signoff run
signoff/caltrg.toml -j 8 --record`` was then made on it, with ``make
own-checks``.

.. image:: first-pass-routed.png
   :width: 100%

Colours as in the placement record. The fit unit (red) still lies on both
sides of the register-file fence (yellow).

Clock tree
----------

The tree step first reported ``worst slack max -2.648`` and ``worst slack min
-2.283`` after the tree alone, with 143 delay buffers (``CTS-0037``) added by
the latency balancer ahead of the root gates. Repair with the SDC read again
(``RSZ-0032 Inserted 826 hold buffers``) took it to ``worst slack max -0.042``
and ``worst slack min 0.041``. At the slow corner the register clock arrivals
spread from 2.52 to 3.10 ns on ``clk`` and from 1.49 to 1.66 ns on
``axi_clk`` (``scripts/clock_skew.py``), so ``axi_clk`` reaches its registers
about 1.1 ns before ``clk`` reaches the median of its own. Every path between
the two domains pays that difference.

Routing
-------

Global route ended with no overflow:

.. code-block:: text

   Metal2           97137         57813           59.52%             0 /  0 /  0
   Metal3          193850        112797           58.19%             0 /  0 /  0
   Metal4          242928         64127           26.40%             0 /  0 /  0
   Metal5          323358         57933           17.92%             0 /  0 /  0
   Total           857273        292670           34.14%             0 /  0 /  0

No congestion picture was made: the GUI's routing-congestion heat map stayed
unpopulated in an offscreen session ("GUI-0066 Heat map Routing Congestion
has not been populated with data"), and a rebuild of it had not finished
after ten minutes, so the table above is the congestion record of this run.

Antenna repair took 89 violations to 0. Detailed route ended with
``DRT-0199 Number of violations = 0``, 2,113,382 um of wire and 304,880 vias,
nothing above Metal5.

ECO
---

On the extracted routed layout the ECO read ``worst slack max -0.932`` and
``worst slack min -0.081``. Its repair works on placement estimates (buffering
on a routed database read afresh stops with ``RSZ-0074``), which saw only two
setup endpoints, so it resized two cells and added seven hold buffers, and
rerouted 149 nets. The first try stopped in the incremental global route
(``GRT-0116``) because the router's layer settings are per session; the ECO
now sets them again and lets the detailed router resolve local congestion.
After the ECO: setup −0.931 ns, hold −0.085 ns, 64% utilization.

Sign-off
--------

See ``runs/signoff.csv`` for the recorded figures and ``signoff/pending`` for
each open item with its cause. The own checks all passed on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 8 chains, 3,562 flops (479 x 7 on ``clk``, 209 on ``axi_clk``)
   * - four-state reset run
     - no control output unknown in 666 samples
   * - idle power
     - 4.2% of full load in standard cells (1.809 of 43.5 mW), 2.8% with the
       SRAMs; typical corner, zero-delay activity, an estimate
   * - utilization
     - 52.4% at start, 59.2% placed, 64.5% final
   * - register-file region
     - 6.12% of the core, no cell outside
   * - TopMetal2
     - no shape in the GDS or the database

The run ended ``SIGNOFF FAIL``: 26 checks passed, among them drc (1,994 s,
IHP main and extra rules), lvs, routing, antenna, ir, equiv, rtl, gatesim,
crossings, clocks and power. Three failed:

- structure, on two constant response bits (``bresp[0]`` and ``rresp[0]``,
  since the slave answers only OKAY or SLVERR) and the four ignored byte
  address bits. Both follow from the interface, so they are now listed under
  ``[[allow]]`` with that reason, and ``--only structure`` passes on the same
  layout.
- slack, setup −0.931 ns at slow over 59 endpoints and hold −0.055 ns at fast
  in func, −0.069 ns in shift.
- electrical, 15 slew, 3 capacitance and 1 fanout pins.

The slow path is the table read data from the lanes into the AXI read
register:

.. code-block:: text

   delaybuf_95_clk ... delaybuf_105_clk (sg13g2_buf_16)   8.25 -> 9.29   clk root, 11 balancing buffers
   lanes[1].lane_unit/table_rdata[20]$_DFF_P_/CLK        10.243
   registers/_1850_/Y (sg13g2_a221oi_1)  172.7 fF  3.365  13.511
   registers/s_axil_rdata_o[20]$_SDFFE_PP0P_/D           16.165
   axi_clk capture at the register                       15.931
   slack (VIOLATED)                                      -0.9315

So the next run needs the latency balancer's chain on the ``clk`` root
matched on ``axi_clk`` (or the two trees built to one insertion delay), and
slew and timing repair on the routed database rather than on placement
estimates. These stand in ``signoff/pending`` until then.
