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

The block is hardened flat on IHP SG13G2 at 137.5 MHz with six
``RM_IHPSG13_1P_256x32_c2_bm_bist`` SRAMs, and it accepts a new event every
48 cycles. It was estimated at about 31,000 standard cells before the RTL
was written. The first synthesis of the frozen RTL counts 41,272 cells
(39,022 of them logic cells, as the sign-off size check counts them), mostly
because the fit unit alone takes about 18,900. Since the lanes' registers
keep their enables as multiplexers (release 1.3), synthesis gives 41,712. Ports, registers, arithmetic, latencies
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
``clockgate`` onto the same cell, 70 gates in all, and in the synthesized
netlist each of them sits below its unit's root gate. The lanes are left out
(``CALTRG_UNGATED_MODULES``), so their registers keep their enables as
multiplexers behind the lane gate. Under sustained load a lane's enables are
high whenever the lane gate is open, so gates of their own saved nothing
there and only added clock pins that run in idle (*Idle power of release
1.3*). A lone event clocks the lanes' registers for about 12 edges more than
their enables need, which is a few microwatts at 50 kHz.

The flow hangs the 70 gates from the root clock before placement
(``flow/clock_gates.tcl``). Each one takes ``clk_i`` or ``axi_clk_i`` on its
clock pin, and its enable becomes the AND of its own enable and its root
gate's enable. Both latches sample at the same rising edge, so every register
sees the same edges as before, and a closed root gate still closes every
gate of its unit, which keeps the block gated at the root in idle. On
release 1.1's layout the inferred gates outside the lanes saved 20.5 mW of
clock power under sustained load (*Clock power of release 1.2*), so they are
kept and only their depth is removed. Nested again below their root gates,
they made the deepest subtrees about 0.3 to 0.5 ns later than the rest, which
the latency target does not allow. The routed netlist therefore has one
level of gates while the synthesized one has two, and sign-off's equivalence
check proves the gates as enables across the two.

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
insertion delay below each gate is measured by ``scripts/clock_skew.py``.

The tree builder places every gate at the centre of its sinks and builds a
tree from each clock pin to its gates and one below each gate. Its buffers
come from a list, with ``sg13g2_buf_8`` on the inner levels and
``sg13g2_buf_4`` at the leaves, and after the tree is built each leaf buffer
takes the smallest cell that keeps its slew within 0.18 ns at the slow corner
and its sinks' clock within 20 ps, while any buffer over that slew gets a
larger cell (``flow/clock_fanout.tcl``). The subtrees of the gates differ in
depth by up to 0.8 ns. The tree builder would even them out with delay
buffers in the trunk above the gates, which run in idle, so it is told not
to, and the flow pads each subtree below its gate instead, with delay cells
between the gate and its loads that stop with the gate
(``flow/clock_balance.tcl``). Every subtree is padded to the latest
register's arrival less 0.28 ns on placement estimates. The registers spread
wider than that, because the padding evens out the subtrees' means and
leaves within a subtree are padded on their own only when 0.1 ns short
(review row CG-5). Only the registers on
no gate (the synchronizers and a few control flip-flops of the input stage)
are padded on the free trunk. A trunk buffer whose branches lead only to
padded subtrees takes a smaller cell where its slew allows, since the
padding takes up its extra delay. The settings and their derivation are in
``flow/clock_tree.mk``.

``axi_clk`` has fewer registers and reaches them sooner than ``clk``. Every
path between the domains would pay that difference, so the flow adds a chain
at the root of ``axi_clk``, made of the longest delay cells first
(``sg13g2_dlygate4sd3_1``, 0.58 ns at slow), until the two mean arrivals
agree. A cell that overshoots is swapped for a shorter one. ``scripts/clock_skew.py`` measures the insertion delay of every
register and the gap between the domains, and fails above 0.2 ns at a
corner. The figures of the current build are in the README.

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
     - 64.0% (release 1.1)
   * - register-file fence, share of core
     - under 15%
     - 6.13% (release 1.1)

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
   * - centre west
     - register file in its fence, beside the lanes, with the adder trees
       and moment multipliers against its east side
   * - centre and north-east
     - fit unit in one piece, and the discriminators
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
moment multipliers are placed directly against its east side. The fence's
west side lines up with the second column of calibration SRAMs, beside the
lanes, so that the fit unit, the largest unit, has room in one piece between
the readers and the trigger pins. With the fence in the centre of the core
the first full pass placed 30% of the fit's cells west of it, between the
lanes and the register file. The fence is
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

The flow's antenna check knows an SRAM only by the figures of its LEF, while
in the GDS the metal and gates inside the SRAM count as well, and a routed
SRAM input can then exceed the limit of 200 although the flow's check
passes. Before global routing each SRAM
input therefore gets an ``sg13g2_antennanp`` in the first rows outside the
halo in front of its pin, and each gate that an SRAM output drives gets one
beside it. The repairs at global route and in the ECO can put a buffer
between a pin and its diode, so after each of them a pin or load whose net
has no diode within 100 µm gets a new one.

Spare cells
~~~~~~~~~~~

From release 1.5 the layout carries spare cells, so that a change of
function found after the masks are made can be fixed in the metal masks
alone. Such a change of this block's logic is most often a gate or two in a
comparison or a strobe, now and then a new register, and the new wires can
be long because the spare is not where the logic is. Every group therefore
holds the same mix:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Kind
     - Cell
     - Serves
   * - ``inv``
     - ``sg13g2_inv_2``
     - inversion, and with the NAND an AND of any polarity
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - any two-input function in two levels
   * - ``and2``, ``or2``
     - ``sg13g2_and2_2``, ``sg13g2_or2_2``
     - a qualifying term in one cell
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - a polarity or parity fix
   * - ``mux2``
     - ``sg13g2_mux2_2``
     - a select, or a register's hold path
   * - ``buf4``, ``buf8``
     - ``sg13g2_buf_4``, ``sg13g2_buf_8``
     - a long new net, or a load split off a crowded one
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - hold on a new short path
   * - ``flop``
     - ``sg13g2_sdfrbpq_1``
     - a new register, of the kind that the block uses after scan
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - an antenna fix on a rerouted net, which a metal-only change cannot
       add otherwise
   * - ``tie0`` to ``tie2``
     - ``sg13g2_tielo``
     - hold every input of the group low

Every input of a spare is connected to one of its group's three tie cells,
eight inputs to a tie cell at most, because the kit limits every output to a
fanout of 8. The flip-flop's clock and reset are tied low as well, so it sits
in reset and never toggles. Outputs are left open. Each instance is named
``spare_<group>_<kind>`` (for example ``spare_17_and2`` or
``spare_17_tie1``), and scripts find them by the ``spare_`` prefix. The
gates and ties are ``dont_touch``, so no repair resizes, removes or reuses
them. The flip-flop stays free, because the tree builder stops on a
``dont_touch`` flip-flop (ODB-0370), and the flow's repair and clock scripts
pass over every ``spare_`` cell by name.

The groups are placed after global placement, where the logic already
shows where the gaps to cover are. A group takes two rows of about 34 µm on
legal sites, clear of the tap cells, and is placed FIRM, so the detailed
placer moves the logic out of its way. A group left free to legalize with
the logic was once moved 94 µm from its site.
Groups stand on a diamond lattice with rows 95 µm apart and a group every
220 µm along a row, shifted by 110 µm from row to row. Lattice points over an
SRAM, its halo, a blocked channel or the register-file fence are dropped.
Then the logic cell farthest from any group gets a group next to it, until
every logic cell is within 94 µm (Manhattan, from the cell's centre to the
group's outline) of a group. That leaves 6 µm of the 100 µm target to the
legalizer. A cell in the middle of the register-file fence is about 135 µm
from the fence's edge, and the fence is exclusive, so it gets groups of its
own, in the fence's group: the fewest columns and rows of a grid over the
fence whose half-spacings keep every point within the same 94 µm. The
readout channel between the readout SRAMs holds logic and is covered like
the rest. The SRAMs and the blocked channels hold no logic and get no group.

An ECO that needs a register connects the spare flip-flop's ``CLK`` to a
leaf net of the same clock, below the same clock gate as the registers that
feed it or read it, so that it sees their insertion delay and their enable.
The nearest leaf with fewer than 8 sinks is not enough: near the trigger it
belongs to the moments or the fit unit. The block's flip-flops have no
asynchronous reset (their ``RESET_B`` is tied high), so the new register's
``RESET_B`` goes to the tie-high net of a neighbouring register and a reset
goes into its ``D`` logic from the unit's synchronized reset. ``SCE`` and
``SCD`` stay tied low, so the new register is left out of the scan chains.
It then captures its functional input in shift as well, and faults in its
input cone are not observed through scan. The revision's sign-off lists
such a flip-flop as an exception of its frozen clock tree, and the flow's
placement and scan checks pass over every ``spare_`` flip-flop.

Spares are counted as what they are: standard cells in the utilization and
in the cell area, and members of the register-file fence where they stand in
it. The share of spares, the mix of every group, the ties and the farthest
logic cell are measured on the placed and the final databases by the
project's own spare-cell check.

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

An event takes 48 ``clk`` cycles, so at a trigger rate ``r`` the block
computes for a share ``d = 48 r / 137.5 MHz`` of the time, 0.35% at 10 kHz
and 1.75% at 50 kHz. The average standard-cell power is therefore
``P_idle + d (P_sustained − P_idle)``, which the idle power dominates. It is
what the satellite's budget sees, and it is reported for 10 and 50 kHz at
typical and slow by ``scripts/clock_power.py`` from the two runs below.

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
skew and insertion delay, the absence of TopMetal2, and the antenna ratios of
the whole GDS. The last runs the kit's antenna deck with two changes: a
diffusion protects a net only at the layers that join it, and the metal and
gates inside the SRAMs count as drawn.

Sign-off is ``signoff run signoff/caltrg.toml``, with the targets of the
specification in the locked limits. CI runs the lock, design and bench checks,
the mutants and the planted faults of tests/faults, and the flow through
global placement with an early sign-off on the placed database. ``make signoff`` rebuilds the block from a clean checkout to GDS
and runs the command and the scripts. Every target still missed is listed in
signoff/pending with its figure until it is met.

Metal-only changes
------------------

A change of function after a release can be made in the metal layers alone,
with the spare cells. Release 1.6 was made so from release 1.5: bits 1 and 4
of the trigger word became subsets of bit 0 (*Interface of CALTRG*, Trigger
word), with three spare AND2 cells and 11 nets routed again on Metal1 to
Metal4, while every cell and every layer from Via4 up stayed as released
(*Metal-only ECO of release 1.6* in ``runs/``).

Release 1.7 is laid out again from synthesis. Its RTL carries release 1.6's
function and two repairs of table accesses around resets (*Interface of
CALTRG*, Resets), so its layout does not derive from release 1.5's and the
release 1.6 ECO does not apply to it. That ECO stays in ``eco/`` and runs
from a checkout of commit c83ddc0, whose ``rtl/`` holds release 1.5's
sources and whose Makefile includes ``eco/eco.mk`` and ``eco/function.mk``.
There the change to the RTL, the model, the cases and the bench is one patch,
``eco/trigger_subset.patch``, which ``make eco-source`` applies to a copy of
the sources, and ``signoff/caltrg_metal.toml`` signs off the revision with
the same locked limits and a ``[frozen]`` table.

The layout stage of that ECO (``make metal``) starts from the rebuilt release
database and holds it to the release's committed fingerprint
(``eco/release-1.5.fingerprint.gz``) on every instance and every GDS layer.
It then finds the changed registers and their data nets by query, connects
the nearest free spares of the kinds needed, and routes only the nets whose
pins changed, on Metal2 to Metal4, with every other net held as special
wiring. A spare diode is connected where a new net breaks the antenna rule.
``make masks`` compares the revision's GDS with the fingerprint and the
rebuilt release layer by layer and fails on any layer under Metal1. A
metal-only change of a later release needs that release's own fingerprint,
which ``make fingerprint`` writes from its build into the file that
``OWN_FINGERPRINT`` names.
