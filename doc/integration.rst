CALTRG integration notes
========================

CALTRG is delivered as a hard block for the tower ASIC, hardened flat on IHP
SG13G2 with six SRAMs inside. It connects to the front-end link receivers on
its west edge, to the event builder and the trigger logic on its east edge,
and to the AXI4-Lite interconnect, the clock generator, the reset controller
and the tester on its north edge. Its behaviour at the ports is specified in
*Interface of CALTRG*, and its internal design in *CALTRG design
specification*. These notes list what the chip must provide and what it
receives.

Ports and pin sides
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 10 46 22

   * - Interface
     - Side
     - Ports
     - Budget in the SDC
   * - front-end stream
     - west
     - ``fe_data_i``, ``fe_valid_i``, ``fe_ready_o``
     - 3.3 ns in and out
   * - readout stream
     - east
     - ``rd_data_o``, ``rd_last_o``, ``rd_valid_o``, ``rd_ready_i``
     - 2.9 ns in and out
   * - trigger
     - east
     - ``trig_energy_o``, ``trig_energy_valid_o``, ``trig_word_o``,
       ``trig_word_valid_o``
     - 4.0 ns out
   * - AXI4-Lite slave
     - north
     - ``s_axil_*``
     - 7.3 ns in and out
   * - clocks, resets, test
     - north
     - ``clk_i``, ``axi_clk_i``, ``rst_ni``, ``axi_rst_ni``, ``scan_en_i``,
       ``test_mode_i``, ``scan_in_i``, ``scan_out_o``
     - 40% of the clock period

A budget is the time that the block leaves to the chip outside its pins,
counted from the mean clock arrival at the block's registers. Every output
comes straight from a flip-flop. The readout pins sit above the readout SRAMs
on the east edge and the trigger pins above them. The trigger outputs have
no backpressure, and the trigger word gets the larger budget because it
crosses the die. The south edge has no pins.

Clocks
------

``clk_i`` takes the compute clock and ``axi_clk_i`` the AXI4-Lite clock,
which the clock generator must divide by two from the same source. Their
rising edges must coincide at every second ``clk_i`` edge, because the block
times every path between the two domains as a synchronous path and has no
synchronizers between them.

The chip must deliver the two clock pins within 100 ps of each other at
every corner, including on-chip variation in the chip's own clock tree. This
is a chip-level timing constraint. The block's SDC already adds this skew to
the uncertainty between the domains, so any larger skew at the pins reduces
the block's setup and hold margins directly.

Both clocks must run while a reset pin is low, since the resets act only at
clock edges. In scan shift the tester drives both clock pins at 25 MHz.

The block's two clock trees are built to one insertion delay, so the chip
should deliver both pins with the same latency. The Liberty views of release
1.3 give these clock tree paths (rise, ns):

.. list-table::
   :header-rows: 1

   * - Pin
     - slow, min to max
     - fast, min to max
   * - ``clk_i``
     - 1.430 to 1.942
     - 0.579 to 0.768
   * - ``axi_clk_i``
     - 1.465 to 1.762
     - 0.579 to 0.706

The mean register arrivals, as the sign-off run of release 1.3 reports them,
are 1.776 ns (``clk``) and 1.734 ns (``axi_clk``) at slow, and 0.707 and
0.694 ns at fast. The port budgets in the SDC count from them, through a
register near the mean as reference pin. Inside the block every clock gate
hangs from its clock pin's tree, so the pins also feed the clock pins of 80
gates while the block is idle. The delay that balances the gates' subtrees
sits below the gates and stops with them.

Resets
------

``rst_ni`` resets the compute domain and ``axi_rst_ni`` the AXI4-Lite
domain. Both are active low and asynchronous at the pins, so they can be
asserted and released at any time and in either order. With its clock
running, ``rst_ni`` must stay low for at least 4 ``clk`` cycles (29.1 ns) and
``axi_rst_ni`` for at least 4 ``axi_clk`` cycles (58.2 ns), as section Resets
of the interface states. A pulse shorter than that may or may not reset the
domain, so the reset lines must be free of glitches. The same section says
what each reset clears and keeps when it is asserted alone.

The front-end stream has no framing marker, and the block counts beats from
the end of the compute reset. The front-end link receivers must therefore
share ``rst_ni`` with the block and restart at beat 0 of an event whenever it
is asserted. A receiver that kept its place in an event would have its next
beat taken as beat 0, and every later event would straddle two real events.

The event builder must observe ``rst_ni`` as well. A compute reset loses the
events that wait in the readout buffer and cuts the event that is being read.
When ``rst_ni`` is released, the builder discards every word received since
the last ``rd_last_o``. Otherwise it joins the start of that event to the
rest of the next one. The trigger outputs of the events still in the
pipeline are lost as well.

Test mode
---------

In functional use ``test_mode_i`` and ``scan_en_i`` are tied to 0. With
``test_mode_i`` at 1 the reset synchronizers are bypassed and the tester
drives both resets directly as synchronous resets. ``scan_en_i`` selects
shift on all eight chains and holds every clock gate open. Chains 0 to 6 are
clocked by ``clk_i`` and chain 7 by ``axi_clk_i``, on ``scan_in_i`` and
``scan_out_o`` of the same index.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Contents
   * - GDS
     - full layout of the block, SRAMs included
   * - LEF
     - abstract with the outline, the pins and the blockages of Metal1 to
       TopMetal1
   * - Liberty
     - timing model of the block at the slow and the fast corner
   * - netlist
     - Verilog of the routed block, with the SRAMs as instances
   * - SDC
     - the functional-mode constraints and the scan-shift constraints
   * - SPEF
     - parasitics extracted from the routed block

The Makefile builds every view from a clean checkout. It synthesizes the RTL
and runs the flow through placement, clock tree and routing to the final
database, writes the GDS, LEF and netlist from it, extracts the SPEF, and
characterizes the Liberty models with OpenSTA on the routed block and its
parasitics at both corners. The SDC of each mode is written out by OpenSTA
after the block's constraints are read, so it is plain SDC that needs none of
the project's scripts. The kit characterizes the SRAM's fast view at
−55 °C, and that view is used at the fast corner.

Supplies and TopMetal2
----------------------

The block's supply pins (``VDD`` and ``VSS``) are its vertical TopMetal1
straps, 4 um wide, one pair every 50.4 um across the whole width, with
``VDD`` at 12.6 um from the west edge of the core and ``VSS`` 25.2 um east of
it. The chip's grid joins them from horizontal TopMetal2 straps through
TopVia2 wherever its straps cross them. The block draws nothing on
TopMetal2, which is left to the chip for its grid and for routing over the
block. Wide TopMetal2 lines over the block must keep the kit's rule TM2.bR:
5 um of space between lines wider than 5 um that run side by side for more
than 50 um.

The specification allows a static IR drop of 2.5% per rail, and the drops of
the chip's grid and the block's grid add. The limit is therefore shared
between the two levels. Sign-off measures the block's own drop from its
TopMetal1 pins to its cells, with every pin fed as an ideal supply
(0.04%, 0.44 mV, in release 1.3 at the sustained load of 50.6 mW), and the chip
grid may drop no more than the rest of the 2.5% to those pins.

Spare cells
-----------

From release 1.5 the block carries spare cells for changes made in the
metal layers alone. They stand in groups of 16 cells (inverter, NAND2, NOR2,
AND2, OR2, XOR2, MUX2, two buffers, a delay cell, a scan flip-flop, two
antenna diodes and three tie-low cells) over the whole standard-cell area
and in the register-file fence, so that every logic cell lies within 100 µm
of a group. Their names start with ``spare_``. They are in the GDS, the LEF's
blockages and the netlists like any other cell, with their inputs tied low
and their outputs open, so the chip's LVS and timing see them as ordinary
cells that do nothing. *CALTRG design specification* (Floorplan, Spare
cells) gives the mix, the placement and how an ECO uses them.

Releases 1.6 and 1.7
--------------------

Release 1.6 is release 1.5 with one change of function made in the metal
layers alone. Bit 1 of the trigger word and of ``trig_energy_o``, and bit 4
of the trigger word, are subsets of bit 0 (*Interface of CALTRG*, Trigger
word). With ``THRESHOLD_HIGH`` programmed below ``THRESHOLD_LOW``, as a
threshold scan does, release 1.5 raised bit 1 without bit 0 and bit 4 below
the low threshold, and release 1.6 does not. The other fields, the trigger
counter, the strobes and the latencies are unchanged. Its masks under Metal1
are release 1.5's, and it remade Metal1 to Metal4 and Via1 to Via3.

Release 1.7 keeps release 1.6's function and repairs two losses of
calibration-table accesses around resets, which releases 1.5 and 1.6 share.
After a compute reset that ended just as a table write deferred behind a
read was finishing, the lane's next table access got no memory cycle though
it was answered OKAY. In test mode an AXI reset whose first low edge came one
edge after a write and a read were taken together dropped the write. Both
accesses are now performed as *Interface of CALTRG* (Resets) states. Nothing
else that is seen at the ports changes.

Release 1.7 is laid out again from synthesis, so every mask differs from
release 1.6's and every hand-off view replaces its predecessor. The outline,
the ports, the pin placement and the power grid follow the same scripts as
before, and the spare cells are placed by the same rules.

What was not checked
--------------------

- Timing with the chip's own clock tree and drivers: the views were compared
  with the block only under the hand-off SDC's ``sg13g2_buf_4`` drivers.
- The power netlist (``caltrg_power.v``) was not compared with the GDS by
  LVS, and the GDS holds filler cells but no metal density fill.
- Shift mode has no Liberty view; its SDC, netlist and SPEF are delivered.
- The SRAMs' fast timing view is characterized at −55 °C, the cells' at
  −40 °C, because the kit has only that view.
- IR drop was computed static, from ideal supplies at the block's pins.
- Release 1.0 is not signed off (a setup miss of 0.074 ns at slow and
  64.27 fF on one lane SRAM output); releases 1.1 and 1.2 replace it.
