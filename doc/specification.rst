CALTRG design specification
===========================

CALTRG is the calorimeter trigger block of the tower ASIC. It receives one
event per tower from the front-end link receivers, 96 crystals in 8 layers of
12, with both ends of every crystal read out in four ADC ranges. For every
event the block calibrates each crystal end, adds the two ends, and produces
two results. The energy trigger compares the tower sum with a low and a high
threshold. The topology trigger finds the energy centroid of every layer and
fits a straight shower axis through the centroids in each of the two views.
Both results leave the block as a 32-bit trigger word at a fixed latency, and
the calibrated energies are buffered for the event builder. Configuration and
calibration tables are loaded over AXI4-Lite.

The block is hardened flat on IHP SG13G2 at 137.5 MHz. It holds about 31,000
standard cells and six ``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs, and it
accepts a new event every 48 cycles. Ports, registers, arithmetic, latencies
and reset behaviour are specified in *Interface of CALTRG*, which is the
contract for the RTL, the reference model and the testbench. This document
describes how the block is built to meet it.

Clocking
--------

The block has two clock pins. ``clk_i`` carries the compute clock ``clk``
(137.5 MHz) and ``axi_clk_i`` carries ``axi_clk``, which the chip's clock
generator divides by two from the same source. Every second rising edge of
``clk`` coincides with a rising edge of ``axi_clk``. The SDC creates both
clocks with a common time origin, so every path between them is an ordinary
synchronous path of one ``clk`` period, and there is no synchronizer between
the domains. A signal that goes from ``clk`` to ``axi_clk`` must be a level
that holds for at least two ``clk`` cycles, or be held until acknowledged,
because a one-cycle pulse can fall between two ``axi_clk`` edges. This is why
the event and trigger counters count in the ``clk`` domain and are read as
levels.

The two pins may arrive up to 100 ps apart at every corner (section Clocks of
the interface). The SDC adds that skew to the uncertainty of the paths
between the domains, in both directions. With the specification's 220 ps for
setup and 50 ps for hold, the paths between ``clk`` and ``axi_clk`` are timed
with 320 ps of setup uncertainty and 150 ps of hold uncertainty.

Idle is the normal state of the block, so the datapath clock is gated near
its root. Each gate is a ``sg13g2_slgcp_1`` behind the ``caltrg_clock_gate``
wrapper, sits at the top of its own subtree and stops the buffers below it as
well as the flip-flops. The gate's latch samples its enable while the clock
is low, so the enable that lets edge e+1 through is formed in the cycle after
edge e. It is an OR of flip-flop outputs loaded at edge e (the valid of the
stage that feeds the gated logic, the logic's own busy state, the domain's
reset stages) and, for the input and AXI gates, of the request ports
themselves. So a beat loaded into the input register at edge 0 opens the
lane gate for edge 1, and a ``bvalid_o`` loaded at an AXI edge keeps the AXI
gate open for the edge at which the master takes it.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Gate
     - Clocks
     - Enabled by
   * - input
     - input register
     - ``fe_valid_i`` and ``fe_ready_o``
   * - lanes
     - four lanes and the register file
     - input-register valid, valid state of the lanes and busy state of the
       register file
   * - readers
     - layer sums, moment unit, trigger outputs and counters
     - read valid of the register file and busy state of the readers
   * - fit
     - fit unit
     - centroid valid of the moment unit and busy state of the fit unit
   * - readout
     - readout logic and readout SRAMs 4 and 5
     - event admission and busy state of the readout
   * - SRAM 0 to 3
     - one calibration SRAM with its input and capture registers
     - input-register valid, or a registered table request that is held
       through the SRAM cycle and the data capture
   * - AXI
     - AXI4-Lite slave and registers
     - request valid ports, ``bvalid_o``, ``rvalid_o`` and a registered
       table-access-pending term

Each enable stays asserted until the outputs behind the gate have returned
to their idle values, so a strobe that is 1 for one cycle is also cleared.
Every enable also includes its domain's reset, so every gate is open while
its domain is in reset. Register enables inside the units are mapped by Yosys
``clockgate`` onto the same cell.

Two gates need more than their unit's valid state. Table access is allowed
only while the block is halted, when every lane gate is closed, so without
their own gates the calibration SRAMs would never see an ``A_CLK`` edge and
no table could be loaded or read back. The AXI gate must stay open after the
master drops its valids, so that ``bvalid_o`` and ``rvalid_o`` can complete
and a table access that is still in its memory cycle can answer.

Because a gate sits above its subtree, its clock pin sees the edge about one
insertion delay earlier than the flip-flops that launch its enable. The input
gate is the tightest case. Its enable starts at ``fe_valid_i`` with the
front-end input delay of 3.3 ns, so it has 7.27 − 3.3 − 0.22 = 3.75 ns, less
the subtree insertion delay and the latch setup, to reach the gate. The
insertion delay below each gate is measured by ``scripts/clock_skew.py``; in
the first full pass ``clk`` reached its registers 2.52 to 3.10 ns after the
pin at the slow corner.

Resets
------

Each domain has its own active-low reset pin (``rst_ni`` for ``clk``,
``axi_rst_ni`` for ``axi_clk``), handled by a ``caltrg_reset_sync`` in that
domain. Its first two flip-flops sample the pin and have no asynchronous
clear, so both the assertion and the release of a reset happen at a clock
edge of the domain. The second stage drives the early reset and a third
stage drives the reset. Both are used only as synchronous clears and to open
the clock gates. Since nothing in the block is cleared asynchronously, the
flip-flops that drive an SRAM input, or that the other domain reads, change
only at their own clock edges, and reset timing is signed off as ordinary
synchronous paths. Note that a reset takes effect only while the clock runs.

The port handshake flip-flops (``fe_ready_o``, ``rd_valid_o`` and the
``s_axil`` readies and valids) are cleared by the early reset, one edge
before the rest of the domain. The ports therefore close before the logic
behind them changes, and no port accepts a transfer while that logic is in
reset. In the AXI domain ``CTRL.RUN`` is cleared with the handshake flops and
the thresholds and limits one ``axi_clk`` edge later, so ``fe_ready_o`` has
already fallen when they change and no event can be admitted with cleared
thresholds. Pure datapath registers have no reset, because their valid bits
qualify them.

The minimum reset lengths, the edges at which each reset takes effect, and
what each reset clears and keeps are given in section Resets of the
interface. In test mode (``test_mode_i`` at 1) the synchronizers are bypassed
and the tester drives the resets directly.

Pipeline
--------

The edges below count from edge 0, the ``clk`` edge that accepts an event's
last beat. The other beats run through the same stages one cycle apart.

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 56

   * - Edge
     - Stage
     - Unit
     - Work
   * - 0
     - input
     - ``caltrg_input``
     - beat captured in the input register
   * - 1
     - select
     - ``caltrg_lane``
     - range chosen, SRAM address captured by the macro, ADC value registered
   * - 2
     - table
     - ``caltrg_lane``
     - SRAM data registered beside the macro pins
   * - 3
     - subtract
     - ``caltrg_lane``
     - ``16·adc − pedestal`` (17 bits signed)
   * - 4, 5
     - multiply
     - ``caltrg_lane``
     - 17 × 16 product in two stages
   * - 6
     - round
     - ``caltrg_lane``
     - rounding, clamp and saturation of each end
   * - 7
     - sum ends
     - ``caltrg_regfile``
     - crystal energy written to the register file and the readout staging
       register
   * - 8
     - read
     - ``caltrg_regfile``
     - last group of four crystals read
   * - 9
     - group
     - ``caltrg_layer_sum``, ``caltrg_moment``
     - group sum, group peak and four moment products
   * - 10
     - layer
     - ``caltrg_layer_sum``, ``caltrg_moment``
     - layer sum, layer moment, tower sum and peak
   * - 11
     - discriminate
     - ``caltrg_trigger``
     - energy bits registered on ``trig_energy_o``
   * - 10 to 23
     - centroid
     - ``caltrg_moment``
     - centroid of the last layer, truncating division to Q8.8
   * - 24 to 26
     - fit sums
     - ``caltrg_fit``
     - weighted sums of both views
   * - 27 to 33
     - products
     - ``caltrg_fit``
     - determinant and the two numerators of each view
   * - 34 to 51
     - divide
     - ``caltrg_fit``
     - slope and intercept of both views, four dividers in parallel
   * - 52, 53
     - word
     - ``caltrg_fit``, ``caltrg_trigger``
     - topology bits, then ``trig_word_o`` registered

The SRAM read takes about 5.2 ns of the 7.27 ns cycle at the slow corner, so
the capture registers are placed beside the macro pins. The 17 × 16 multiply
gets two stages and the fit sums three, because a multiply, a scaling by the
layer index and a 36-bit accumulation do not fit one cycle. The latency
budgets cannot be met by adding stages, since they come from the trigger
timing of the instrument.

Each event takes its own copy of ``SAT_LEVEL``, the thresholds and the limits
at its first beat, and the copy travels with the event to the stages that use
it. A single shared copy would not do, because up to three events are in
flight at once. At edge 51 of event N, for example, events N+1 and N+2 have
already started, and event N still needs its ``SLOPE_LIMIT``. The centroid
dividers handle eight layers every 48 cycles, and the fit unit double-buffers
its sums, so event N+1 accumulates while event N divides.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``caltrg``
     - top level, clock gates and reset synchronizers
   * - ``caltrg_pkg``
     - shared widths, latencies, register map and reset values
   * - ``caltrg_input``
     - input register, beat counter, event admission, ``fe_ready_o``,
       ``HALTED`` and the event's configuration copies
   * - ``caltrg_lane`` (four)
     - range choice, table read, subtraction, multiply and rounding of one
       crystal end
   * - ``caltrg_regfile``
     - sum of the two ends and the crystal register file
   * - ``caltrg_layer_sum``
     - layer profile, tower sum and peak crystal (first of equal values)
   * - ``caltrg_moment``
     - moment products and the per-layer centroid dividers
   * - ``caltrg_fit``
     - fit sums, products, four dividers and the topology bits
   * - ``caltrg_trigger``
     - discriminators, trigger word, fixed-latency outputs, event and trigger
       counters
   * - ``caltrg_readout``
     - two-bank event buffer, room for admission, readout stream
   * - ``caltrg_axil``
     - AXI4-Lite slave, registers and table access
   * - ``caltrg_sram``
     - wrapper of the SRAM macro
   * - ``caltrg_clock_gate``
     - wrapper of ``sg13g2_slgcp_1``
   * - ``caltrg_reset_sync``
     - reset synchronizer

Crystal register file
---------------------

The crystal energies wait in a register file between the lanes and the
readers. It holds ``LAYERS_HELD`` layers of 12 entries of 16 bits, built from
flip-flops and standard-cell muxes only. It has two write ports, for the two
crystals of a beat, and four read ports, each a full mux over every entry.
Layer ``z`` uses slot ``z mod LAYERS_HELD``.

A layer is read in three groups of four crystals. Group ``g`` of layer ``z``
is read at the edge after its last crystal is written, which is the write of
beat ``6z + 2g + 1``. With beats arriving back to back the reads therefore
take 3 of every 6 cycles. Every word read goes both to the adder trees and to
the moment multipliers, so each entry is read exactly once.

The writer never waits for the readers. The reads follow the writes at a
fixed distance of one edge and nothing downstream can stall them, and the
next write into a slot is the first beat of layer ``z + LAYERS_HELD``, which
comes at least ``6·LAYERS_HELD − 5`` cycles after the last beat of layer
``z``. Even at the smallest depth of 2 the slot has been read six cycles
before it is written again. Gaps in the input only delay writes and reads
alike.

``LAYERS_HELD`` is the parameter that moves the size of the block most,
because every layer held adds 12 entries and widens all four read muxes. It
is planned at 4 (48 entries), and any value from 2 to 6 works with the same
throughput and latency. At depth 4 the kit's cell footprints give about
48,800 µm² of scan flip-flops and 39,000 µm² of read muxes (a 48-to-1 mux
costs about 16 ``sg13g2_mux4_1`` per bit and port), about 88,000 µm² in all.
At depth 6 the same estimate gives about 132,000 µm².

Memories
--------

Each lane owns one calibration SRAM. The lane reads word ``4b + r`` for beat
``b`` and range ``r``, so a table uses 192 of the 256 words. The SRAM is
accessed either by a beat or by the AXI slave, never both, because table
access is only allowed while the block is halted and ``fe_ready_o`` stays low
while an accepted table access is pending. A table access is a single SRAM
cycle, and its data are captured at the next edge.

The readout buffer uses SRAMs 4 and 5 as one 64-bit bank pair. Two beats are
staged and written to both banks at one address (the even beat to bank 0,
the odd beat to bank 1), so an event of 48 words takes 24 addresses and the
pair holds 10 events (256 / 24, rounded down). Writes come at most every
other cycle and reads use the cycles between them, so one word per cycle can
go in and out at the full rate. ``fe_ready_o`` admits an event only when a
whole free slot of 24 addresses exists. The buffer therefore never
overflows, and readout backpressure can only delay admission at an event
boundary.

Every SRAM is instantiated through ``caltrg_sram``. ``A_DLY`` is tied to 1,
as the macro's datasheet requires, and the BIST inputs are tied off.
``A_MEN`` is low in every cycle in which the macro is not accessed.

Floorplan
---------

The six SRAMs take 6 × 416.64 × 118.78 = 296,931 µm². The core is sized so
that the standard-cell area of the first synthesized netlist (before scan),
plus the SRAM area, fills 53% of it, at a width-to-height ratio of 1.6. With
``A`` the cell area at first synthesis, the core area is
``(A + 296,931) / 0.53``, its height is the square root of the core area
divided by 1.6, and its width is 1.6 times the height.

Before synthesis ``A`` was estimated at about 380,000 µm², which gives a core
of about 1,277,000 µm², or about 1,430 × 890 µm. Scan adds about 12% to the cell area
and the clock tree and repair about another 17%, so about 498,000 µm² of cells
are expected at the end, for a final utilization of about 62%. The outline is
fixed at RTL freeze from the measured ``A``, which the flow records in the
run table in runs/, and it then replaces the estimate in this section.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Estimate
     - Measured
   * - cell area at first synthesis
     - 380,000 µm²
     - 488,110 µm² without ABC buffers (depth 2)
   * - core outline
     - 1,430 × 890 µm
     - 1,547.04 × 967.68 µm (52.4% at the start)
   * - utilization after routing
     - 62%
     - 64.5% (first full pass)
   * - register-file fence, share of core
     - under 15%
     - 6.12% (first full pass)

The regions follow the data flow from the west pins to the east pins.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - south edge, west
     - calibration SRAMs 0 and 1 side by side, pins facing north (MX)
   * - north edge, west
     - calibration SRAMs 2 and 3 side by side, pins facing south (R0)
   * - west, between the SRAM rows
     - input register at the west pins, lanes 0 and 1 along the south SRAMs,
       lanes 2 and 3 along the north SRAMs
   * - centre
     - register file in its fence, with the adder trees and moment
       multipliers against its east side
   * - centre east
     - fit unit and discriminators
   * - south-east corner
     - readout SRAMs 4 (MX) and 5 (R0) stacked, pins facing a shared channel
       that holds the readout logic
   * - east edge
     - readout pins above the readout SRAMs, trigger pins above those, with
       the trigger output flip-flops at the pins
   * - north edge, east
     - AXI4-Lite, clock, reset and test pins, with the AXI logic below them

Every SRAM has a halo of 10.08 µm, and two SRAMs side by side keep a channel
of two halos between them. With the planned outline each calibration row
therefore takes about 853 µm of the width, and the rows leave about 652 µm of
height between them for the input register and the lanes. The readout stack
is 2 × 118.78 µm plus a channel of about 90 µm, rounded up to whole rows, so
it takes about 330 µm of the east edge. The SRAMs stay in R0 or MX, so their
Metal4 supply pins run vertically under the horizontal Metal5 straps.

Channels narrower than 60 µm between macros, or between a macro and the core
edge, get a hard placement blockage, so that no cells are stranded where they
cannot be routed. The readout channel is the exception because its logic
belongs there. The DOUT wires of the readout SRAMs would otherwise run about
420 µm to logic outside the channel, which is beyond the pin's load limit and
leaves the read stage no margin, so the capture flip-flops sit at the pins
inside the channel.

The four read ports of the register file steer a word from every entry into
the readers, and that mux structure congests unless it sits against them.
The register file is therefore placed in a fence, and the adder trees and
moment multipliers are placed directly against its east side. The fence is
sized from the register file's own cells at 55% density and is capped at 14%
of the core, so it stays under the limit of 15% with margin. At depth 2 the
register file has about 50,000 µm² of cells, so the fence comes to about 6%
of the core. The region is reported from the placed design.

The front-end stream pins are placed on the west edge, the readout and
trigger pins on the east edge, and the AXI4-Lite, clock, reset and test pins
on the north edge. The south edge has no pins.

The power grid has Metal1 follow-pin rails, horizontal Metal5 straps that
also cross the SRAMs and connect to their Metal4 supply pins, and vertical
TopMetal1 straps that are the block's supply pins. Nothing in the block uses
TopMetal2, which belongs to the chip. Signal routing stays on Metal5 and
below. Because the SRAMs block Metal1 to Metal4, signals cross them only on
Metal5 between the straps.

Scan
----

Full scan uses eight chains. Chains 0 to 6 are in the ``clk`` domain and
chain 7 in the ``axi_clk`` domain, so no chain crosses clocks. The flow
replaces the flip-flops with scan flip-flops after synthesis and stitches the
chains by location. ``scan_en_i`` drives the scan enables and the ``SCE``
input of every clock gate, so every gate is open during shift. In scan shift
both clocks run at 25 MHz. No chain ends on the first stage of a
synchronizer, so that stage drives only the second stage over a short wire
and keeps its full cycle to settle.

Power
-----

The trigger rate is tens of kHz and the ASIC runs on a satellite's power
budget, so the block spends most of its time idle. The specification limits
idle standard-cell power to 15% of the power under sustained load. When the
block is idle only the clock trunks above the gates, the gates themselves,
the synchronizers and a few control flip-flops toggle, and the rest is
leakage.

The figure is measured from two testbench runs. The idle run keeps both
clocks running with no events and a quiet bus, and the workload run sends
back-to-back events. The power script reads the switching activity of each
run into OpenSTA with the routed design and its extracted parasitics, and the
ratio of the two standard-cell powers must stay within that limit. SRAM power
is not part of the ratio. The first full pass gave 4.2%, an estimate from
zero-delay activity at the typical corner.

Verification and sign-off
-------------------------

The Python reference model ``model/caltrg_model.py`` implements the
interface bit-exactly, and the test cases in tests/cases/ are generated with
it (tables, per-event configuration, input beats and the expected trigger
words and readout words). The self-checking testbench ``tb/caltrg_tb.sv`` is written
from the interface, and it checks every output in every cycle against the
cases. A run is chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it does
   * - ``workload``
     - back-to-back events, prints the event interval and both latencies,
       gives the activity for power
   * - ``idle``
     - clocks running with no traffic, gives the idle activity
   * - ``stalls``
     - random gaps on the front-end stream and random readout backpressure
   * - ``corners``
     - saturation and arithmetic corner cases
   * - ``config``
     - thresholds and limits written at random times during back-to-back
       events
   * - ``axi``
     - single register accesses with idle bus cycles between them, ready
       held high and delayed, error outcomes, counters after events with the
       bus idle
   * - ``tables``
     - all four tables loaded and read back, then used by events, and
       ``RUN`` set while a table access is pending
   * - ``reset_compute``
     - ``rst_ni`` alone at random beats in mid-traffic, with the front-end
       model restarting and the readout model discarding its partial event
   * - ``reset_axi``
     - ``axi_rst_ni`` alone in mid-traffic
   * - ``reset_both``
     - both resets together at their minimum lengths, from a random state
   * - ``reset_table``
     - each reset at every cycle offset of a table write and of a register
       write, then every table word read back

Every reset run also makes an access in the first cycle after the reset
ends. The project's own scripts cover what the sign-off command does not
measure: a scan shift simulation through every chain, a four-state Icarus
run in which no control output is unknown after reset, the idle power ratio,
the register-file region, the floorplan and scan targets (utilization,
keep-outs, pin sides, macro orientation, chains and routing layers), clock
skew and insertion delay, and the absence of TopMetal2.

Sign-off is ``signoff run signoff/caltrg.toml``, with the targets of the
specification in the locked limits. CI runs the lock, design and bench checks,
and the flow through global placement with an early sign-off on the placed
database. ``make signoff`` rebuilds the block from a clean checkout to GDS
and runs the command and the scripts. Every target still missed is listed in
signoff/pending with its figure until it is met.
