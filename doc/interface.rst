Interface of CALTRG
===================

This page is the contract of the block at its ports and registers. The
testbench, the reference model (``model/caltrg_model.py``) and the RTL are
all written against it. Every number that verification needs is given here
once. Edges are rising edges of ``clk`` unless an ``axi_clk`` edge is named.

Ports
-----

Every output is driven straight from a flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_i``
     - in
     -
     - compute clock, 137.5 MHz (7.2727 ns)
   * - ``axi_clk_i``
     - in
     -
     - AXI4-Lite clock, ``clk_i`` divided by two
   * - ``rst_ni``
     - in
     - async
     - compute reset, active low
   * - ``axi_rst_ni``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``fe_data_i[191:0]``
     - in
     - clk
     - one beat: two crystals of one layer
   * - ``fe_valid_i``, ``fe_ready_o``
     - in, out
     - clk
     - front-end stream handshake
   * - ``rd_data_o[31:0]``, ``rd_last_o``
     - out
     - clk
     - readout word, last word of an event
   * - ``rd_valid_o``, ``rd_ready_i``
     - out, in
     - clk
     - readout stream handshake
   * - ``trig_energy_o[1:0]``, ``trig_energy_valid_o``
     - out
     - clk
     - energy trigger bits and their strobe
   * - ``trig_word_o[31:0]``, ``trig_word_valid_o``
     - out
     - clk
     - trigger word and its strobe
   * - ``s_axil_*``
     - both
     - axi_clk
     - AXI4-Lite slave, 13-bit address, 32-bit data
   * - ``scan_en_i``, ``test_mode_i``
     - in
     - clk
     - scan shift enable, test mode (0 in functional use)
   * - ``scan_in_i[7:0]``, ``scan_out_o[7:0]``
     - in, out
     - both
     - scan chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``

A transfer on a stream or AXI channel takes place at an edge where valid and
ready are both 1. When ``rd_valid_o`` is 0, ``rd_data_o`` and ``rd_last_o``
are 0. When a trigger strobe is 0, its data output is 0. When ``bvalid`` or
``rvalid`` is 0, ``bresp``, ``rresp`` and ``rdata`` are 0. The bench checks
these outputs in every cycle.

Clocks
------

``axi_clk_i`` is ``clk_i`` divided by two in the chip's clock generator. Its
rising edges coincide with every other rising edge of ``clk_i`` (the shared
edges). Every path between the two domains is a synchronous path of one
``clk`` period, and no synchronizer sits between them. The chip must deliver
the two clock pins within 100 ps of each other at every corner. This skew is
added to the clock uncertainty of the paths between the domains, for setup
and for hold, in both directions.

Front-end stream
----------------

An event is 48 beats. Beat ``b`` (0 to 47) carries layer ``b/6`` and the
crystals ``c0 = 2(b mod 6)`` (bits [95:0]) and ``c0 + 1`` (bits [191:96]).
Within a crystal, bits [47:0] are the minus end and bits [95:48] the plus
end. Range ``r`` of an end lies at bits ``[12r+11:12r]`` of that end.

There is no framing marker. The first beat accepted after the compute reset
ends is beat 0, and after every 48 accepted beats the next one is beat 0
again. The front-end link receivers share ``rst_ni`` and restart at beat 0
whenever it is asserted.

``fe_ready_o`` rules:

* Inside an event (after beat 0 is accepted and until beat 47 is accepted)
  ``fe_ready_o`` is 1, so the front end may send at any rate and the block
  never stalls it.
* At an event boundary ``fe_ready_o`` is 1 only when ``CTRL.RUN`` is 1, the
  readout buffer has room for a whole event, no table access is pending, and
  the compute logic is out of reset.
* With ``RUN`` at 1, an empty readout path and beats offered back to back, an
  event is accepted every 48 cycles.

Calibration
-----------

Each of the four end lanes (0 even crystal minus end, 1 even plus, 2 odd
minus, 3 odd plus) processes one end of each beat. For an end with ADC values
``adc[0..3]`` (12 bits each):

1. The range ``r`` is the lowest one with ``adc[r] < SAT_LEVEL``, or 3 if
   there is none.
2. The lane reads word ``4b + r`` of its calibration table. Bits [15:0] are
   the pedestal ``p`` (unsigned Q12.4), bits [31:16] the gain ``g``
   (unsigned Q4.12).
3. ``d = 16·adc[r] − p`` (17-bit signed), ``q = d·g`` (Q16.16).
4. If ``d ≤ 0`` the end energy is 0. Otherwise it is
   ``min(65535, (q + 32768) >> 16)``, which rounds half away from zero.
   (Negative products clamp to 0, so their rounding does not matter. The
   largest end energy is 65519, from ``adc = 4095``, ``p = 0`` and
   ``g = 0xFFFF``, so only the crystal sum below can saturate.)

The crystal energy is ``E = min(65535, E_minus + E_plus)``.

Example: ``adc = 1000``, ``p = 0x0640`` (100.0), ``g = 0x1800`` (1.5):
``d = 16000 − 1600 = 14400``, ``q = 14400·6144 = 88,473,600``,
``(q + 32768) >> 16 = 1350``.

Layer and tower results
-----------------------

For layer ``z`` (0 to 7) with crystal energies ``E[z][i]`` (``i`` 0 to 11):

* ``W[z] = Σ E[z][i]`` (20 bits), ``M[z] = Σ i·E[z][i]`` (24 bits).
* The centroid ``x[z] = floor(256·M[z] / W[z])``, unsigned Q8.8 (0 to 2816),
  and 0 when ``W[z] = 0``.
* The tower sum ``T = Σ W[z]`` (23 bits).
* The peak is the largest ``E`` over the tower. Among equal values the first
  in layer order, then crystal order, wins. All zero gives layer 0,
  crystal 0.

Shower-axis fit
---------------

The x view holds the even layers (``z`` = 0, 2, 4, 6), the y view the odd
layers (1, 3, 5, 7). ``z`` itself is the depth. A layer's weight is
``w = W[z]`` when ``W[z] ≥ LAYER_THRESHOLD`` and 0 otherwise. A layer has
weight when ``w > 0``. Over the four layers of a view:

.. code-block:: text

   S   = Σ w          Sz  = Σ w·z        Szz = Σ w·z·z
   Sx  = Σ w·x        Szx = Σ w·z·x
   D   = S·Szz − Sz·Sz
   Ns  = S·Szx − Sz·Sx
   Ni  = Szz·Sx − Sz·Szx

A view is valid when at least two of its layers have weight, which makes
``D > 0``. Then ``slope = sat16(Ns / D)`` and ``intercept = sat16(Ni / D)``,
where the division truncates toward zero and ``sat16`` clamps to
−32768 … 32767. Both are signed Q8.8 in crystal pitches (per layer for the
slope). An invalid view has slope and intercept 0. ``Ni`` reaches 62 bits
with sign, so the model and the RTL carry it at 64.

The weighted slope is a weighted mean of the slopes between pairs of layers,
and the centroids lie in 0 to 2816, so ``|slope| ≤ 1408`` and
``|intercept| ≤ 2816 + 7·1408 = 12672``. ``sat16`` therefore never acts on
values that come from the ports, and the RTL may size its quotients to these
bounds. Note that ``slope >>> 4`` rounds toward minus infinity, so slopes
from −1 to −16 give a Q3.4 field of −1.

A valid view is contained when the fitted line ``x(z) = intercept + slope·z``
(exact, in Q8.8) lies within ``−128 ≤ x(z) ≤ 2944`` (−0.5 to 11.5 crystal
pitches) at the view's first and last layer: ``z`` = 0 and 6 in the x view,
1 and 7 in the y view.

Trigger word
------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 1:0
     - energy: ``T ≥ THRESHOLD_LOW`` (bit 0), ``T ≥ THRESHOLD_HIGH`` (bit 1)
   * - 3:2
     - view valid: x view (bit 2), y view (bit 3)
   * - 4
     - in cone: both views valid and ``|slope| ≤ SLOPE_LIMIT`` in both
   * - 6:5
     - contained: x view (bit 5), y view (bit 6)
   * - 9:7
     - peak layer
   * - 13:10
     - peak crystal
   * - 17:14
     - number of layers with ``W[z] ≥ LAYER_THRESHOLD`` (0 to 8)
   * - 24:18
     - x slope, Q3.4: ``slope >>> 4`` (arithmetic), clamped to −64 … 63
   * - 31:25
     - y slope, Q3.4, formed alike

``trig_energy_o`` equals bits 1:0 of the same event's word.

Latency
-------

Count the edge that accepts an event's last beat as edge 0.
``trig_energy_valid_o`` is loaded with 1 at edge 11 and
``trig_word_valid_o`` at edge 53. Each strobe is 1 for exactly one cycle per
event, with its data beside it. The latencies do not depend on stalls before
the last beat, on readout backpressure or on AXI traffic. The specification's
bounds are 13 and 72.

Readout stream
--------------

Each accepted event gives 48 words in acceptance order, one per beat:
word ``b`` carries ``E`` of crystal ``c0`` in bits [15:0] and of ``c0 + 1``
in bits [31:16]. ``rd_last_o`` is 1 on word 47. ``rd_valid_o`` stays 1 until
the word is taken, and the word does not change while it waits. The buffer
holds ten events, and ``fe_ready_o`` admits a new event only when a whole
event's room is free, so no word is ever dropped while ``rst_ni`` is high.

Registers
---------

Registers lie at 0x0000 to 0x0020. Bits not listed read as 0 and are not
written. A write applies the bytes that ``WSTRB`` selects. Address bits [1:0]
are ignored everywhere, so 0x00D reaches ``THRESHOLD_LOW`` and 0x1003 reaches
lane 0 word 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``RUN``: admit events
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0
     - bit 0 ``HALTED``
   * - 0x008
     - ``SAT_LEVEL``
     - RW
     - 0xFFF
     - [11:0] ADC value at which a range counts as saturated
   * - 0x00C
     - ``THRESHOLD_LOW``
     - RW
     - 0x002000
     - [23:0] tower-sum threshold of bit 0
   * - 0x010
     - ``THRESHOLD_HIGH``
     - RW
     - 0x020000
     - [23:0] tower-sum threshold of bit 1
   * - 0x014
     - ``LAYER_THRESHOLD``
     - RW
     - 0x00100
     - [19:0] layer sum for a layer to have weight
   * - 0x018
     - ``SLOPE_LIMIT``
     - RW
     - 0x0100
     - [15:0] unsigned Q8.8 limit of the in-cone bit
   * - 0x01C
     - ``EVENT_COUNT``
     - RO
     - 0
     - trigger words sent since ``rst_ni``, wraps at 2^32
   * - 0x020
     - ``TRIGGER_COUNT``
     - RO
     - 0
     - trigger words with bit 0 set since ``rst_ni``, wraps

``fe_ready_o`` is loaded at every edge from the state before that edge, so it
follows ``RUN`` one ``clk`` edge late. When a write of ``RUN`` = 0 takes
effect at edge c, a beat 0 can still be accepted at edge c + 1, and that event
is completed. From edge c + 2 no event is admitted.

``HALTED`` is 1 when ``RUN`` is 0, no event is in the compute pipeline
(input, lanes, register file, layer sums, moments, fit and trigger), and the
compute logic is out of reset. Events may still wait in the readout buffer.
Clearing ``RUN`` stops admission at the next event boundary. An event whose
first beat was accepted is always completed.

The compute side copies ``SAT_LEVEL``, the two thresholds, ``LAYER_THRESHOLD``
and ``SLOPE_LIMIT`` at the edge that accepts each event's beat 0, and that
event uses only its copy. A register write takes effect at the
``axi_clk`` edge that raises its ``bvalid``. An event whose beat 0 is accepted
at that edge or earlier keeps the old value, and one accepted later uses the
new value, so a write never changes an event in flight.

Calibration tables
------------------

Lane ``L`` word ``w`` lies at ``0x1000 + 0x400·L + 4·w`` for ``w`` 0 to 191.
A table read returns the word. A table write applies the bytes that
``WSTRB`` selects.

Outcomes
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Outcome
   * - register read or write at a listed address
     - OKAY
   * - write to ``STATUS`` or a counter
     - SLVERR, nothing changes
   * - any address from 0x024 to 0x0FFF, or a table word ``w ≥ 192``
     - SLVERR, nothing changes, ``rdata`` 0
   * - table access while ``HALTED`` is 0
     - SLVERR, the table is not touched, ``rdata`` 0
   * - table access while ``HALTED`` is 1
     - OKAY, performed

``HALTED`` is judged at the edge at which the slave holds a table request
complete: the address for a read, the address and the data for a write. Once a table
access is accepted, ``fe_ready_o`` stays 0 until it is finished, even if
``RUN`` is set meanwhile, so an event never meets a table access in a
calibration memory.

The slave performs one request at a time. It takes a write's address and data
on their channels in either order, and performs the write once it has both.
A read is performed once its address is taken. When a write becomes complete
at the same edge as a read address is taken, the write is performed first, so
the read returns the new value. A new write is taken only after the previous
``B`` response was accepted, and a new read only after the previous ``R``
response was accepted. Register accesses answer on the next ``axi_clk`` edge,
table accesses within four ``axi_clk`` edges.

Resets
------

Both resets are asynchronous at the pins and are sampled by two flip-flops
without an asynchronous clear, so every effect of a reset, its assertion as
well as its release, happens at a clock edge of its own domain.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - 
     - ``rst_ni`` (compute, ``clk``)
     - ``axi_rst_ni`` (AXI4-Lite, ``axi_clk``)
   * - minimum low time
     - 4 ``clk`` cycles (29.1 ns)
     - 4 ``axi_clk`` cycles (58.2 ns)
   * - first effect
     - ``fe_ready_o`` 0 from the 2nd ``clk`` edge after the pin is sampled
       low
     - ``RUN`` and every ``s_axil`` ready and response cleared at the 2nd
       ``axi_clk`` edge after the pin is sampled low
   * - in reset
     - from the 3rd edge after the pin is sampled low to the 3rd edge after
       it is sampled high
     - from the 3rd edge after the pin is sampled low to the 3rd edge after
       it is sampled high
   * - cleared
     - pipeline, beat count, readout buffer (events waiting there are lost),
       trigger outputs, counters, ``HALTED``
     - ``CTRL``, then one ``axi_clk`` edge later ``SAT_LEVEL``, the
       thresholds and the limits (to their reset values), any response not
       yet taken
   * - kept
     - registers, tables
     - tables, counters, the compute pipeline
   * - ports meanwhile
     - ``fe_ready_o``, ``rd_valid_o`` and the strobes 0
     - ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` 0

No port accepts a transfer while the logic behind it is in reset. A ready
may be loaded with 1 at the last edge in reset, so that a transfer can be
accepted at the first edge out of reset. ``HALTED`` is a ``clk`` flip-flop
that the AXI side samples, so a table access accepted at the first edge of a
compute reset may still see it at 1, in which case it is performed. Notes on
each reset alone:

* ``rst_ni`` alone: the compute side starts again at beat 0 with ``RUN`` as
  it was, so with ``RUN`` at 1 it admits events again at once. An event cut by
  the reset is lost, with any words of it not yet read. The event builder
  must observe ``rst_ni`` and discard a partial event that it holds, or it
  would join the rest of the next event to it. A table access accepted before
  the compute reset completes (its memory cycle is not cut, because the
  table request, its one-shot and the capture register are not cleared by
  ``rst_ni`` and the memory's gate is open during the reset), while
  ``HALTED`` reads 0 during the reset, so a new table access gets SLVERR.
* ``axi_rst_ni`` alone: ``RUN`` is cleared one ``axi_clk`` edge before the
  thresholds and limits return to their reset values, so ``fe_ready_o`` has
  fallen before they change. An event whose beat 0 was accepted keeps its
  copies and completes. A table write that was accepted is performed in its
  memory. A response not yet taken is lost.

In test mode (``test_mode_i`` = 1) both synchronizers are bypassed and the
pins act as synchronous resets directly.
