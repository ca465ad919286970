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

A beat offered at the 1st or 2nd edge after ``rst_ni`` is sampled low is
accepted if ``fe_ready_o`` is 1 there, because ``fe_ready_o`` is first loaded
with 0 at the 2nd edge. Such a beat is lost with the event that the reset
cuts. It gives no readout word and no trigger output, and it does not count
toward the event that starts after the reset.

``fe_ready_o`` is loaded at every edge from the state before that edge:

* Inside an event (after beat 0 is accepted and until beat 47 is accepted)
  ``fe_ready_o`` is 1, so the front end may send at any rate and the block
  never stalls it. The edge that accepts beat 47 loads ``fe_ready_o`` by the
  boundary rule below.
* At an event boundary ``fe_ready_o`` is 1 exactly when ``CTRL.RUN`` is 1, the
  readout buffer has room for a whole event and no table access is pending.
  A table access is pending from the ``axi_clk`` edge that takes it until the
  edge that loads its response.
* The two rules above do not apply around a compute reset. ``fe_ready_o`` is
  loaded with 0 at every edge from the 2nd after ``rst_ni`` is sampled low
  through the 2nd after it is sampled high, inside an event as well, and by
  the rules again from the 3rd edge after it is sampled high.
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
1 and 7 in the y view. An invalid view is not contained.

Trigger word
------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 1:0
     - energy: ``T ≥ THRESHOLD_LOW`` (bit 0), ``T ≥ THRESHOLD_HIGH`` (bit 1,
       see below)
   * - 3:2
     - view valid: x view (bit 2), y view (bit 3)
   * - 4
     - in cone: both views valid and ``|slope| ≤ SLOPE_LIMIT`` in both (see
       below)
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

The trigger logic downstream of the block takes bits 1 and 4 as subsets of
bit 0. Release 1.6 and later releases make them so. Release 1.5 and
earlier releases compare without bit 0, so a threshold scan
that programs ``THRESHOLD_HIGH`` below ``THRESHOLD_LOW`` can raise bit 1
alone, and an event in cone below ``THRESHOLD_LOW`` still sets bit 4.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Bit
     - Release 1.5 and earlier
     - Release 1.6 and later
   * - 1
     - ``T ≥ THRESHOLD_HIGH``
     - ``T ≥ THRESHOLD_HIGH`` and bit 0
   * - 4
     - both views valid and ``|slope| ≤ SLOPE_LIMIT`` in both
     - the same, and bit 0

Every release compares with the event's own copies of the registers.
Everything else is the same in every release: the other fields,
``trig_energy_o`` (bits 1:0 of the word), ``TRIGGER_COUNT`` (words with bit 0
set), the strobes and the latencies. For example, with ``THRESHOLD_LOW`` = 0x8000,
``THRESHOLD_HIGH`` = 0x4000 and ``T`` = 0x6000, bits 1:0 are 10 in release
1.5 and 00 from release 1.6. With ``THRESHOLD_HIGH`` at or above
``THRESHOLD_LOW`` bit 1 is the same in every release, while bit 4 differs for every
event in cone whose ``T`` lies below ``THRESHOLD_LOW``.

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

An event holds its room from its beat 0 until the edge that takes its
word 47. With ten events held and beat 0 waiting,
``fe_ready_o`` rises at the edge after that word is taken, so beat 0 is
accepted two edges after it at the earliest. A stall on ``rd_ready_i`` never
delays the trigger outputs or an event already admitted.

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
is completed. From edge c + 2 no event is admitted. Setting ``RUN`` works the
same way: after a write of ``RUN`` = 1 at edge c, ``fe_ready_o`` can rise at
edge c + 1, and the first beat 0 is accepted at edge c + 2 at the earliest.
Clearing or setting ``RUN`` inside an event has no effect on that event.

``HALTED`` is 1 when ``RUN`` is 0 and no event is in the compute pipeline
(input, lanes, register file, layer sums, moments, fit and trigger), outside
a compute reset. Events may still wait in the readout buffer.
Clearing ``RUN`` stops admission at the next event boundary. An event whose
first beat was accepted is always completed.

``HALTED`` is a ``clk`` flip-flop, loaded at every edge from the state before
it. It is loaded with 1 when, before that edge, ``RUN`` is 0, the front end
is at an event boundary with ``fe_ready_o`` at 0, no beat was accepted at the
edge before and no event is in the compute pipeline. Like ``fe_ready_o``, it
is loaded with 0 at every edge from the 2nd after ``rst_ni`` is sampled low
through the 2nd after it is sampled high (L + 2 to H + 2 below), whatever
the state, and by this rule from H + 3. An open ``fe_ready_o`` counts as busy
because a beat 0 could be accepted at that very edge. An event is in the
pipeline until the edge after the one that loads its ``trig_word_valid_o``
with 1. The table gives the edges that follow from this rule. c is the edge
at which a ``CTRL`` write takes effect, w the edge that loads the last
event's ``trig_word_valid_o`` with 1, and L and H the edges at which
``rst_ni`` is sampled low and high.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - ``HALTED`` changes at
     - First read that returns it
   * - write that sets ``RUN``
     - falls at c + 1
     - c + 2
   * - write that clears ``RUN`` with ``fe_ready_o`` open at a boundary, the
       pipeline empty and no beat 0 accepted at c + 1
     - rises at c + 2
     - c + 4
   * - the same with ``fe_ready_o`` already 0 at c (readout buffer full, or a
       table read pending)
     - rises at c + 1
     - c + 2
   * - ``RUN`` at 0 and the last event leaving the pipeline
     - rises at w + 2
     - first ``axi_clk`` edge after w + 2
   * - compute reset, ``RUN`` at 0
     - falls at L + 2, rises at H + 3
     - first ``axi_clk`` edges after them

A read of ``STATUS`` taken at the same edge as a write of ``CTRL`` therefore
returns ``HALTED`` from before the write, and a table access taken at the
edge at which ``HALTED`` changes is judged by its old value.

The compute side copies ``SAT_LEVEL``, the two thresholds, ``LAYER_THRESHOLD``
and ``SLOPE_LIMIT`` at the edge that accepts each event's beat 0, and that
event uses only its copy. A register write takes effect at the
``axi_clk`` edge that raises its ``bvalid``. An event whose beat 0 is accepted
at that edge or earlier keeps the old value, and one accepted later uses the
new value, so a write never changes an event in flight.

``EVENT_COUNT`` and ``TRIGGER_COUNT`` change at the edge that loads
``trig_word_valid_o`` with 1. A read taken at that edge returns the count
without the event, and a read at any later edge includes it. The two counters
are read by separate requests, so an event can fall between the two reads.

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
complete: the address for a read, the address and the data for a write. A
write of ``WSTRB`` = 0 is answered as any other write and changes nothing.

Request order
-------------

Each channel takes one request at a time. A new write is taken only after the
previous ``B`` response was accepted, and a new read only after the previous
``R`` response was accepted. Otherwise the write and read channels are
independent, so a read can be taken while a write response waits, and the
other way round. A write counts from the edge at which the slave holds both
its address and its data (it takes them in either order), a read from the
edge that takes its address. Requests taken at different edges take effect
in the order of those edges, so a read taken between a write's address and
its data returns the old value.

A table access holds off every channel. From the edge that takes it through
the edge before the one that loads its response, every ready is loaded with
0. At the response edge the readies follow their usual rules. Two table
accesses therefore never overlap in a memory. The master can first take a
response at the following ``axi_clk`` edge, counted from the edge that takes
the request (for a write, the edge at which it is complete):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Request
     - Response can be taken at
   * - register access, or any request answered SLVERR
     - 1st edge
   * - table write
     - 2nd edge
   * - table read
     - 3rd edge
   * - table write taken at the same edge as a table read
     - 4th edge (the read at the 3rd)

So every access is answered within four ``axi_clk`` edges.

The memory cycle of a table access is the ``clk`` edge at which the
calibration memory of its lane samples it. It is the first ``clk`` edge after
the ``axi_clk`` edge that takes the request (for a write, the edge at which it
is complete). A table write taken at the same edge as a table read has its
memory cycle four ``clk`` edges after the read's. Counting the edge that takes
the requests as ``clk`` edge 0, a read or a lone write is performed at
``clk`` edge 1, and a write taken beside a read at ``clk`` edge 5.

The table below gives the outcome wherever two requests meet on one address
or resource, with the bench run that exercises the case.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Requests
     - Outcome
     - Bench run
   * - write and read of one register, taken at the same edge
     - The write is performed first and the read returns the new value.
     - ``test=axi``
   * - write of a register, then a read of it at a later edge
     - The read returns the written value.
     - ``test=axi``
   * - write and read of one table word, taken at the same edge
     - The read reaches the memory first and the write one memory cycle
       later. The read returns the stored word with the written bytes in
       place, the same as if the write had come first.
     - ``test=axi`` (every ``WSTRB`` pattern)
   * - table write and table read of different words, taken at the same edge
     - Both are performed, the read first. The order cannot be seen.
     - ``test=axi`` (one lane and two lanes)
   * - table write, then a table read of the same word
     - The read returns the new word.
     - ``test=axi``, ``test=tables``
   * - two table accesses, one after the other
     - Each has its own memory cycle (see above), and every ready stays 0
       meanwhile.
     - ``test=tables`` (register requests on the other channel)
   * - write that sets ``RUN`` and a table read, taken at the same edge
     - The read is performed, because ``HALTED`` is judged from before that
       edge. ``fe_ready_o`` stays 0 until the edge that loads the read's
       response and can rise one ``clk`` edge later, so an event never meets
       a table access in a calibration memory.
     - ``test=tables`` (beat 0 waiting)
   * - table access at any edge after a write that sets ``RUN``
     - SLVERR, no memory cycle.
     - ``test=tables`` (first edge after the write), ``test=axi``
   * - table access after a write that clears ``RUN``
     - SLVERR until ``HALTED`` reads 1 (see Registers), then performed.
     - ``test=axi`` (at c + 2 and c + 4, and around w + 2),
       ``test=tables`` (``HALTED`` rising between a write's address and data)
   * - table access while an event is in the pipeline
     - SLVERR, no memory cycle. The event is not affected.
     - ``test=tables`` (every edge of the pipeline), with the gating bench for
       the memory cycle
   * - register write while an event is admitted or in the pipeline
     - The event uses the copies taken with its beat 0 (see Registers).
     - ``test=config``
   * - write that clears ``RUN`` at an event boundary
     - A beat 0 accepted up to one edge later starts an event that completes
       (see Registers).
     - ``test=axi`` (beat 0 offered for c to c + 3), ``test=reset_axi``
       (``RUN`` cleared by the AXI reset)
   * - readout stalled while events arrive
     - Events are admitted while the buffer has room, then ``fe_ready_o``
       stays 0 at the boundary (see Readout stream).
     - ``test=stalls`` (beat 0 taken two edges after word 47)
   * - read of a counter while events complete
     - The count at the edge that takes the read (see Registers).
     - ``test=axi`` (at the edge that counts and the two after it)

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
     - ``fe_ready_o``, ``rd_valid_o`` and ``HALTED`` 0 from the 2nd ``clk``
       edge after the pin is sampled low
     - ``RUN`` and every ``s_axil`` ready and response cleared at the 2nd
       ``axi_clk`` edge after the pin is sampled low
   * - in reset
     - from the 3rd edge after the pin is sampled low through the 2nd edge
       after it is sampled high
     - from the 3rd edge after the pin is sampled low through the 2nd edge
       after it is sampled high
   * - cleared
     - pipeline, beat count, readout buffer (events waiting there are lost),
       trigger outputs, counters, ``HALTED``
     - ``CTRL``, then one ``axi_clk`` edge later ``SAT_LEVEL``, the
       thresholds and the limits (to their reset values), any response not
       yet taken
   * - kept
     - registers, tables
     - tables, counters, the compute pipeline and the readout buffer
   * - ports meanwhile
     - ``fe_ready_o``, ``rd_valid_o`` and the strobes 0
     - ``awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid`` 0

No port accepts a transfer while the logic behind it is in reset. A reset
may be asserted again at any time after its release. The later pulse's
effects then take precedence over the rules for leaving the earlier one.
The AXI readies may be loaded with 1 at the last edge in reset, so that a
transfer can be accepted at the first edge out of reset. ``fe_ready_o`` and
``HALTED`` are loaded from the state before the first edge out of reset, so
with ``RUN`` at 1 ``fe_ready_o`` is 1 from that edge and the first beat is
accepted one edge later. A transfer at the 2nd edge after the pin is sampled
low (the edge that clears the readies) still takes place. Its outcome is
given below, and for a front-end beat in Front-end stream. ``HALTED`` is a
``clk`` flip-flop that the AXI side samples, so a table access accepted at
the first edge of a compute reset may still see it at 1, in which case it is
performed. Notes on each reset alone:

* ``rst_ni`` alone: the compute side starts again at beat 0 with ``RUN`` as
  it was, so with ``RUN`` at 1 it admits events again at once. An event cut by
  the reset is lost, with any words of it not yet read. A trigger result
  loaded up to the 2nd edge after the pin is sampled low still appears, and a
  readout word offered before that edge can still be taken at it. The
  event builder must observe ``rst_ni``. When ``rst_ni`` is released, the
  builder discards every word received since the last ``rd_last_o``, or it
  would join the rest of the next event to it. A table access accepted
  before the compute reset completes with its own memory cycle, and
  so does the lane's next one. The table request, the lane's one-shot and
  busy flag and the capture register are not cleared by ``rst_ni``, and the
  memory's gate is open during the reset and at the edge after every edge
  that sees a request. ``HALTED`` reads 0 during the reset, so a new table
  access gets SLVERR. The AXI side goes on serving requests, and the counters are
  cleared at the first edge in reset.
* ``axi_rst_ni`` alone: ``RUN`` is cleared one ``axi_clk`` edge before the
  thresholds and limits return to their reset values, so ``fe_ready_o`` has
  fallen before they change. An event whose beat 0 was accepted keeps its
  copies and completes, and the readout stream goes on. No event is admitted
  until ``RUN`` is set again. A table write that was accepted is performed in
  its memory, also one that becomes complete at the edge that clears the
  readies. Any other request taken at that edge has no lasting effect. A
  write of ``SAT_LEVEL``, a threshold or a limit taken there is performed and
  returns to the reset value one edge later. A write of ``CTRL`` taken there
  leaves ``RUN`` at 0, because ``RUN`` is loaded with 0 at that same edge,
  so ``fe_ready_o`` stays 0. A response not yet taken, or not yet given, is
  lost. A write of which only the address or only the data was taken is
  dropped.
* Both resets together: each acts as above in its own domain. The tables keep
  their contents, and a table access accepted before the AXI reset's 2nd edge
  reaches its memory even while the compute side is in reset.

``test=reset_table`` meets a table write and a register write with each reset
alone and with both together at every ``clk`` offset, and a table write whose
address and data a compute reset separates. ``test=reset_both`` meets a table
read and a register write with each reset alone and with both together, and
``test=reset_compute`` reads ``STATUS`` and both counters at every ``axi_clk``
edge around a compute reset. In the AXI resets of ``test=reset_table`` and
``test=reset_both`` the master keeps its requests up until the readies are
cleared, so requests are taken at the 1st and 2nd ``axi_clk`` edges after the
pin is sampled low, and ``test=reset_table`` also lets an AXI reset separate a
table write's address from its data and takes a table write's address and
data at the 1st and 2nd edges of an AXI reset. ``test=reset_table`` also
writes ``RUN`` = 1 at every offset around an AXI reset alone, and
``test=reset_compute`` lets the front end offer beats at the 1st and 2nd
edges after ``rst_ni`` is sampled low. ``test=reset_compute`` also takes a
table write and a table read together at every ``clk`` edge from three
before to three after ``rst_ni`` is sampled low, with the pin low for 4, 5
and 6 cycles in both modes, and then writes and reads another word of the
write's lane. ``test=reset_table`` takes such a pair two, one and zero
``axi_clk`` edges before ``axi_rst_ni`` is first sampled low, in both modes.

In test mode (``test_mode_i`` = 1) both synchronizers are bypassed and the
pins act as synchronous resets directly. Every effect in the table above,
the first effect included, then applies at each edge that samples the pin
low, from the first such edge through the last, which is the last edge in
reset. ``CTRL`` and the other registers are cleared at the same edges. A
register write taken at the first edge that samples ``axi_rst_ni`` low is not
performed, while a table write completed there is.

In test mode the first edge that samples ``rst_ni`` low loads
``rd_valid_o`` with 0, but a readout word offered before that edge is still
taken there when ``rd_ready_i`` is 1. That word is the next word of its
event in stream order and is not lost. The words of the event not yet taken
are lost with the event. ``fe_ready_o`` and ``HALTED`` are loaded by their
rules from the first edge that samples ``rst_ni`` high, so with ``RUN`` at 1
the first beat is accepted one edge after it.

After a test-mode AXI reset no response is due and no table access is
pending, so the AXI slave's clock gate, which the pin holds open while it is
low, is shut from the first edge that samples ``axi_rst_ni`` high until the
master holds a request. The readies are loaded by their rules at the first
``axi_clk`` edge, from that edge on, at which ``awvalid``, ``wvalid`` or
``arvalid`` is 1, and they stay 0 until then. The first request is taken at
the next ``axi_clk`` edge. A request first held at the edge that samples the
pin high is therefore taken one edge after it, and a request first held at
the edge after it is taken two edges after it.
