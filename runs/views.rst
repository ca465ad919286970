Hand-off views
==============

The hand-off views of release 1.0 were built with ``make views`` on the
release build's final database (a clean checkout of commit 96285f6, see
*Release 1.0*), after ``make final`` and with the views' scripts of commit
3a3c97e. The views go to ``build/views``. The diagnosis below was first made
on the database of the first full pass (commit f0a7277), and the table of
that section keeps those figures as the before and after of the fix.

The views of release 1.1 were built the same way on its build (commit
ea78f6c, record *Release 1.1*): ``make views views-check`` passed, with the
LEF at 1,567.2 x 990.36 um and 395 signal pins (71 east, 130 north, 194
west), and the Liberty models within 2.4 ps of the routed block. Those of
release 1.2 (commit e0c3efe, record *Release 1.2*) passed the same way, with
the same LEF outline and pins and the models within 1.9 ps, and those of
release 1.3 (commit aeb887a, record *Release 1.3*) within 2.7 ps. The tables
below keep release 1.0's figures.

On the development database the target took 4 min 49 s with two threads a session, the checks included.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - GDS
     - ``caltrg.gds``
     - the flow's ``6_final.gds`` (filler cells, no metal fill)
   * - LEF
     - ``caltrg.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - netlist
     - ``caltrg.v``, ``caltrg_power.v`` (with ``VDD`` and ``VSS``)
     - ``write_verilog``, fill cells left out, antenna diodes kept
   * - SPEF
     - ``caltrg_slow.spef``, ``caltrg_fast.spef``
     - ``flow/extract.tcl``
   * - SDC
     - ``caltrg_func.sdc``, ``caltrg_shift.sdc``
     - ``write_sdc`` after the mode's SDC is read as sign-off reads it
   * - Liberty
     - ``caltrg_slow.lib``, ``caltrg_fast.lib``
     - ``write_timing_model`` in a session with one corner, then patched

SDC
---

Each mode's SDC is read with ``SIGNOFF_MODE`` set and the tree marked as
built, and written out by OpenSTA. The files hold only SDC commands, with
``scan_en_i`` and ``test_mode_i`` at 0 in func and at 1 in shift, and every
port budget keeps its reference pin in the hand-off netlist. Read as written
on the netlist and the slow SPEF they gave no warning. The worst port slacks
were −0.203 ns setup and 0.037 ns hold in func, and 16.552 ns setup and
−0.056 ns hold in shift.

Liberty models
--------------

The requirements ask for Liberty models at the slow and fast corners, so one
functional model is written for each corner. Shift mode is delivered as its
SDC with the netlist and SPEF, and has no model.

Each model is written from the functional SDC without driving cells and port
delays. ``write_timing_model`` sets the derates aside, so the setup and hold
values at the inputs are measured again with the derates and written into the
model (1,064 values a corner).

The first build failed its own check. Every port group on ``clk`` differed
from the routed block by 21 to 42 ps, always in the direction of a model
``clk_i`` latency that was too long:

.. code-block:: text

   trigger_out    setup  slow     -1.0769  -1.1192      -0.0423  over
   scan_in        hold   slow     -2.0354  -2.0778      -0.0424  over
   view_timing_check: FAIL: a model differs from the block by 42.4 ps, over 20 ps

We traced the clock path of ``trig_word_o[0]`` in three sessions at slow,
without derates. The model's ``clk_i`` pin has 0.1518 pF, which is the whole
net: 0.0325 pF of buffer pins and 0.1193 pF of wire between the north pin and
the root buffer. The top times the hand-off driver (``sg13g2_buf_4``) into that
lumped load. The model, however, was written with the wire's parasitics still
behind an ideal edge at the pin, so the wire was counted a second time:

.. list-table::
   :header-rows: 1

   * - Session
     - Pin to root buffer input
     - Edge at root buffer
     - Root buffer
   * - Block, driver on the extracted net
     - 0.210 ns
     - 0.278 ns
     - 0.205 ns
   * - Model as written, ideal edge of 0.253 ns at the pin
     - 0.045 ns (wire only)
     - 0.343 ns
     - 0.225 ns
   * - Top with the model, driver into 0.1518 pF
     - 0.183 ns (driver only)
     -
     -

The top thus saw 0.183 + 0.045 ns to the root buffer against 0.210 ns, and a
slower edge there that cost the buffer another 20 ps. An earlier build with
an ideal edge of 0 ns at the pin made the root buffer about 100 ps faster
instead, and its latency came out about 60 ps short. Neither a different edge
at the pin nor a different pin capacitance can remove both errors, because
the model counts the wire's delay and the top counts its capacitance.

The fix keeps the lumped pin capacitance, since the top's driver must charge
the whole net, and takes the wire out of the model's own delay calculation.
``flow/view_input_edge.tcl`` reads the hand-off SDC with its driving cells at
the one corner, launches every input at time 0, and records for each load of
each input net the edge and the arrival that the driver gives it. From the
arrival it subtracts the driver's delay into the lumped net capacitance,
taken from a probe cell of the same type. These go to the model session as
``set_assigned_transition`` and ``set_assigned_delay -net``. On ``clk_i`` at
slow the probe gave 0.1828 ns rise, so the wire keeps 27 ps toward the root
buffer and −27 ps toward ``delaybuf_108_clk``, which the driver reaches
sooner.
``flow/timing_model.tcl`` now stops if a model pin's capacitance differs from
its net's by more than 0.5 fF.

With the clock pins alone corrected, every group came within 1 ps except
``rd_ready_i`` (−27.9 ps setup, 25.2 ps hold at slow). That net has
0.150 pF, nearly all of it wire to the input buffer, and the same fix on every input removed it.

Port timing against the block
-----------------------------

``scripts/view_timing_check.py`` times each port group in ``sta``, once on the
netlist with the corner's SPEF and once on the Liberty model inside a
wrapper, with the same copy of the functional SDC and one corner a session.
The model has none of the reference pins, so in that copy the port delays
count from the clock edge at the pin. The limit is 20 ps, under half of the
50 ps hold uncertainty that the top keeps.

Worst slack, model minus block, in ps, on the development database:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Before, slow
     - Before, fast
     - After, slow
     - After, fast
   * - ``fe_data_i``, ``fe_valid_i``
     - setup / hold
     - 32.2 / −42.3
     - 18.3 / −24.5
     - 0.1 / 0.0
     - 0.0 / 0.0
   * - ``fe_ready_o``
     - setup / hold
     - −37.0 / 33.6
     - −29.1 / 26.4
     - 0.7 / −0.5
     - 0.8 / −0.6
   * - ``rd_ready_i``
     - setup / hold
     - 10.4 / −17.2
     - 4.8 / −8.8
     - 0.0 / −0.1
     - 0.0 / 0.0
   * - ``rd_*`` outputs
     - setup / hold
     - −38.4 / 36.6
     - −21.3 / 20.6
     - 4.0 / −1.7
     - 3.4 / −1.7
   * - ``trig_*``
     - setup / hold
     - −42.3 / 38.0
     - −24.4 / 22.1
     - 0.1 / −0.3
     - 0.2 / −0.2
   * - AXI4-Lite inputs
     - setup / hold
     - 8.9 / −9.6
     - 7.3 / −7.9
     - 0.1 / 0.1
     - 0.0 / 0.0
   * - AXI4-Lite outputs
     - setup / hold
     - −10.1 / 8.7
     - −8.0 / 7.0
     - 0.3 / −0.7
     - 0.2 / −0.4
   * - ``scan_in_i``
     - setup / hold
     - 38.2 / −42.4
     - 22.2 / −24.6
     - 0.1 / 0.0
     - 0.0 / 0.1
   * - ``scan_out_o``
     - setup / hold
     - −42.1 / 9.6
     - −24.4 / 7.5
     - 0.2 / 0.2
     - 0.3 / 0.0
   * - ``rst_ni``, ``axi_rst_ni``
     - setup
     - −0.2
     - −0.1
     - 0.0
     - 0.0

On the release build every group agrees within 3.2 ps (model minus block,
in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Slow
     - Fast
   * - ``fe_data_i``, ``fe_valid_i``
     - setup / hold
     - 0.1 / -0.1
     - 0.0 / 0.0
   * - ``fe_ready_o``
     - setup / hold
     - 1.2 / -0.9
     - 1.3 / -0.9
   * - ``rd_ready_i``
     - setup / hold
     - 0.0 / 0.0
     - 0.0 / 0.0
   * - ``rd_*`` outputs
     - setup / hold
     - 3.2 / -1.8
     - 2.7 / -1.8
   * - ``trig_*``
     - setup / hold
     - 2.4 / -0.7
     - 2.2 / -0.4
   * - AXI4-Lite inputs
     - setup / hold
     - -0.1 / 0.0
     - 0.1 / -0.1
   * - AXI4-Lite outputs
     - setup / hold
     - 1.9 / -0.8
     - 1.8 / -1.0
   * - ``scan_in_i``
     - setup / hold
     - 0.1 / 0.1
     - 0.0 / 0.1
   * - ``scan_out_o``
     - setup / hold
     - 2.2 / -0.3
     - 2.3 / -0.3
   * - ``rst_ni``, ``axi_rst_ni``
     - setup
     - 0.0
     - 0.1

.. code-block:: text

   readout_out    setup  slow     -0.6994  -0.6962       0.0032
   view_timing_check: PASS, largest difference 3.2 ps

The table above the release figures is from the development database.

LEF
---

``scripts/view_lef_check.py`` reads the LEF, the GDS and the netlist. It
checks the outline, the ports, each label against its LEF pin, the pin sides
and bands against the SRAMs in the GDS, the supply pins, and that neither
file has a TopMetal2 shape. It passed on the release build:

.. code-block:: text

   LEF 1567.2 x 990.36 um, 395 signal pins (71 east, 130 north, 194 west), supplies VDD, VSS, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   GDS 397 pin labels; netlist 395 port bits
   view_lef_check: PASS

On copies of the LEF with ``trig_word_valid_o`` removed, and with the height
set to 1000.44 um, it failed as it should:

.. code-block:: text

     netlist port trig_word_valid_o has no LEF pin
     GDS label trig_word_valid_o is no LEF pin
   view_lef_check: FAIL, 2 errors

     LEF size 1567.2 x 1000.44 um, frozen outline 1567.2 x 990.36 um
   view_lef_check: FAIL, 1 errors

Not checked
-----------

- The model was compared with the block only under the hand-off SDC's
  driver (``sg13g2_buf_4``), for which its wire delays were taken. Other
  drivers were not tried.
- The remaining 4 ps on the ``rd_*`` outputs were not traced.
- Shift mode has no Liberty model, and its SDC was only read on the netlist.
- The GDS holds filler cells but no metal density fill.
- The power netlist was not compared with the GDS by LVS.
- The failing demonstrations of the LEF check were made on the development
  database's views.
