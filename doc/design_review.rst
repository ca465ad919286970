CALTRG design review
====================

Before design work started, the plan of the block was given, together with
the requirements, to reviewers who had no part in writing it. Each reviewer
looked for one kind of failure across the whole design (normal operation,
limits and mode changes, budgets) and worked concrete cases through the plan
step by step. Only faults that could be shown with a failing case were
reported. Rows DR-1 to DR-9 come from the first review of the plan, rows
SR-1 to SR-5 from a second review of the corrected plan. Rows IR-1 to IR-3
are departures from the plan that came up during implementation, and rows
RV-1 to RV-7 come from an independent review of the corrected plan, made with
the requirements and the specification alone, which also rechecked IR-1 and
IR-2 and found them sound. Rows CG-1 and CG-2 come from the review of the
clock-gate arrangement of release 1.2, and rows CG-3 to CG-8 from the review
of the balance below the gates and the ungated lanes of release 1.3. The
plan was fixed after each review.
Rows VR-1 to VR-4 came up when the bench was made to check every outcome
at the edge that the interface gives, and record where the interface itself
was corrected. Rows ER-1 to ER-11 come from a review of the spare cells of
release 1.5 and of the metal-only change of release 1.6, made with the
requirements, the specification and the interface, and measured on the
databases of a release 1.5 candidate and of release 1.4. Later changes to
the architecture are reviewed the same way, and their
findings are added to this table. The last column names the bench run, model
test or run record that covers each row, or says that none does.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - high
     - With the AXI gate enabled only by request valids, the gate closed as
       soon as the master dropped its valids after a write. ``bvalid_o``
       then never cleared, a read response never rose, and counters on
       ``axi_clk`` missed events while the bus was idle.
     - The AXI gate is also enabled by ``bvalid_o``, ``rvalid_o`` and a
       registered table-access-pending term. The counters count on ``clk``.
     - ``test=axi`` (single requests between idle cycles, counters read
       after events with the bus idle)
   * - DR-2
     - high
     - Table access is allowed only while halted, when every lane gate is
       closed, so the calibration SRAMs received no clock and no table could
       be written or read back.
     - Each calibration SRAM, with its input and capture registers, has its
       own gate, also enabled by a registered table request held through the
       access.
     - ``test=tables``, and the same run on both netlists in sign-off
       ``gatesim`` (first full pass record)
   * - DR-3
     - high
     - An asynchronous reset assertion could change ``CTRL.RUN`` and the
       thresholds inside the other domain's capture window, or change an SRAM
       address inside its hold window during a table write, so a word that
       was never addressed was written.
     - Flip-flops that drive an SRAM input or are read by the other domain
       use the synchronized reset as a synchronous clear. Completed by SR-1.
     - ``test=reset_table``; timing sign-off of the reset paths in the
       closure record
   * - DR-4
     - medium
     - A single copy of the thresholds was reloaded by the next event while
       the previous one still used it, so a register write during an event
       changed that event's result.
     - Every event takes its own copy at its first beat and carries it to
       the stages that use it.
     - ``test=config``, and proof ``seed2-27`` for the copies behind the
       input stage
   * - DR-5
     - medium
     - The trigger word fields added up to 31 bits, so bit 31 was a constant
       output.
     - The containment field has one bit per view, and all 32 bits are
       defined.
     - scoreboard of every run (every bit of the word takes both values in
       the ``random`` and ``corners`` cases); sign-off ``structure`` in the
       first full pass record found no constant trigger-word bit
   * - DR-6
     - medium
     - The stream has no framing marker, so a compute reset in the middle of
       an event made the block take the front end's next beat as beat 0, and
       every later event straddled two real ones.
     - The front-end link receivers share ``rst_ni`` and restart at beat 0
       when it is asserted, as the integration notes require.
     - ``test=reset_compute``
   * - DR-7
     - medium
     - The outline applied the 53% utilization to the cell area after scan
       and repair, which gives about 45% at first synthesis instead of 53%.
     - The core is sized from the first synthesized cell area plus the SRAM
       area at 53%, ending near 62%.
     - floorplan check in CI; 52.4% at the start of the first full pass
       record; outline goal at RTL freeze
   * - DR-8
     - medium
     - The channel between the readout SRAMs was both a placement blockage
       and the home of the readout logic. With the logic pushed outside,
       the SRAM outputs ran about 420 µm and the read stage had almost no
       slack.
     - The readout channel is about 90 µm wide, kept free of blockages, and
       holds the readout logic with the capture flip-flops at the pins.
     - trial placement record, partly: at depth 2 no readout endpoint
       fails, but the record gives no slack for the read stage itself; the
       sign-off slack in the closure record
   * - DR-9
     - medium
     - One fit-sum stage had to multiply, scale by the layer index and
       accumulate 36 bits in a single cycle.
     - The fit sums take three stages, and the trigger word is registered
       at edge 53, still inside its budget.
     - placed timing of the fit unit in the fit unit control timing record;
       the trigger latency of 53 edges is checked at every event of every
       bench run
   * - SR-1
     - high
     - An asynchronous reset assertion still reached SRAM inputs, clock gates
       and the other domain without being timed.
     - The synchronizers sample each reset pin with two flip-flops without
       asynchronous clear, so assertion and release both happen at clock
       edges. The synchronized resets are used only as synchronous clears and
       to open the gates.
     - ``test=reset_table``, ``test=reset_both``; timing sign-off of the
       reset paths as synchronous paths in the closure record
   * - SR-2
     - high
     - The plan allowed no skew between the two clock pins, which the chip
       cannot deliver, so paths between the domains could fail setup or hold
       in the chip.
     - The pins must be within 100 ps at every corner. The SDC adds this to
       the uncertainty between the domains for setup and hold in both
       directions, and the integration notes state it as a chip-level
       constraint.
     - no test; the skew term in the functional SDC and the sign-off slack in
       the closure record
   * - SR-3
     - medium
     - An AXI reset alone could clear the thresholds while ``fe_ready_o``
       was still high, so an event could be admitted with the cleared
       thresholds.
     - The AXI reset clears ``RUN`` one ``axi_clk`` edge before the
       thresholds and limits, so ``fe_ready_o`` has already fallen when they
       change.
     - ``test=reset_axi``
   * - SR-4
     - medium
     - Setting ``RUN`` while a table read was in progress let the first event
       reach a calibration SRAM in the same cycle as the table access.
     - ``fe_ready_o`` stays low while an accepted table access is pending.
     - ``test=tables`` (the ``RUN`` write and a table read taken at one edge,
       with an event waiting)
   * - SR-5
     - medium
     - A compute reset during readout left the event builder holding part of
       an event, and it joined that part to the next event.
     - The event builder must observe ``rst_ni`` and discard its partial
       event, as the interface and the integration notes state. The bench's
       readout model does the same.
     - ``test=reset_compute``
   * - IR-1
     - low
     - The plan makes every read port of the register file a full mux over
       all entries. Port ``p`` only ever reads crystal ``4g + p`` of a layer,
       so a full mux would carry entries that it can never select, and
       synthesis removes them anyway.
     - Each port spans the crystals ``p``, ``p + 4`` and ``p + 8`` of every
       held layer (``3·LAYERS_HELD`` entries). The schedule and throughput
       are unchanged.
     - ``test=workload``, ``test=stalls``; the register-file region in the
       trial placement record
   * - IR-2
     - medium
     - At the first synthesis the block had about 42,800 cells at the
       planned depth of 4, against the plan's 31,000, most of it in the fit
       unit's six 60-bit product and quotient units.
     - The depth is set to 2, the value nearest the planned size, and the
       fit computes the weighted centroid terms from the moment's remainder
       without forming each centroid. The count stays under the locked
       ceiling of 62,000.
     - trial synthesis record
   * - IR-3
     - medium
     - After the RTL freeze, the first full pass found one beat-index
       register in the input stage driving the address pins of all four
       calibration SRAMs, at both edges of the core: 321 fF against the
       300 fF limit, and no room for the 0.8 ns of hold that the address
       pins need at the fast corner.
     - Each lane loads its own copy of the beat index with the input
       register, beside its SRAM. Latency and schedule are unchanged.
     - every bench run; sign-off ``equiv`` and ``electrical`` in the closure
       record
   * - RV-1
     - medium
     - Read as written, the plan's "registered" AXI gate enable would be
       loaded from values before the AXI reset's early stage, so the gate
       would skip the edge that clears ``RUN`` and the thresholds would be
       reset at the same edge, which brings back SR-3's case.
     - The enable is formed in the cycle before the edge that it passes, as
       an OR of flip-flop outputs (here the reset stages themselves), so the
       gate passes the edge that clears ``RUN``. The specification now says
       so.
     - ``test=reset_axi``, ``test=reset_both``
   * - RV-2
     - high
     - Read the same way, the AXI gate would miss the edge at which the
       master takes ``bvalid``, giving a duplicate response, and a ready left
       at 1 after reset could be taken at an edge that the slave never sees.
     - As RV-1: ``bvalid_o``, ``rvalid_o`` and the request valid ports feed
       the enable in the cycle before the edge, so every handshake edge is
       clocked.
     - ``test=axi`` (single requests, ``BREADY`` held high and delayed);
       ``test=reset_axi`` for the first read after each AXI reset
   * - RV-3
     - high
     - With each unit's own state as its only enable, the lane, SRAM,
       reader, fit and readout gates would miss the first edge of an event
       after an idle period, and the fit gate could never open.
     - Each enable includes the valid of the stage that feeds the gated
       logic (input-register valid for the lanes and SRAMs, read valid for
       the readers, centroid valid for the fit, admission for the readout).
       The plan's gate table is corrected.
     - every run with events starts them after an idle period, and
       ``test=tables`` repeats single events after the pipeline has drained;
       ``test=stalls`` adds gaps between events. The gating bench checks that
       every compute gate is closed in long idle periods
   * - RV-4
     - medium
     - If the compute reset cleared a calibration memory's inputs, a table
       read accepted just as a long ``rst_ni`` starts would answer before its
       memory cycle.
     - The table request, its one-shot, the lane's busy flag and the
       capture register are not cleared by ``rst_ni``, and the memory's gate
       is open during reset and at the edge after every edge that sees a
       request. The access completes within its four ``axi_clk`` edges, and
       the one-shot is disarmed before the lane's next access. The interface
       states it.
     - ``test=reset_both`` (a table read at every ``clk`` offset of each
       reset); ``test=reset_table`` covers table writes the same way;
       ``test=reset_compute`` takes a table write and read together at every
       ``clk`` offset from three before to three after the reset's first
       edge, then writes and reads the lane again
   * - RV-5
     - low
     - ``fe_ready_o`` is a flip-flop, so it can still be 1 in the cycle after
       the edge at which ``RUN`` is cleared, contrary to the admission rule as
       written.
     - The interface now states that a beat 0 can be accepted up to one edge
       after the write takes effect, and that event completes.
     - ``test=axi`` clears ``RUN`` by a register write at a boundary and
       offers beat 0 for each edge from c to c + 3, and ``test=reset_axi``
       clears it through the AXI reset. The bench checks ``fe_ready_o`` at
       every edge, so admission at c + 1 and refusal from c + 2 are judged at
       their edges
   * - RV-6
     - low
     - The interface did not say at which edge ``HALTED`` is judged when a
       write's address and data arrive apart, nor where ``SAT_LEVEL`` goes in
       an AXI reset.
     - ``HALTED`` is judged when the request is complete, and ``SAT_LEVEL``
       is reset with the thresholds, one edge after ``RUN``.
     - ``SAT_LEVEL``: ``test=reset_table`` and ``test=reset_both`` read a
       register from 0x008 to 0x018 back after AXI resets. ``HALTED`` at a
       split write: ``test=tables`` lets it rise after the last event between
       a table write's address and data, and ``test=reset_table`` lets a
       compute reset clear it and raise it again there. The outcome is judged
       at the data edge
   * - RV-7
     - low
     - The plan sized the fence at exactly 15% of the core, which does not
       meet "under 15%".
     - The fence is sized from the register file's cells and capped at 14%.
       It measures 6.1% at depth 2.
     - region report in the trial placement record and the first full
       pass record
   * - CG-1
     - low
     - With the unit gates hung from the root clocks, the CLK pins of all
       104 gates and the trunk that reaches them keep toggling in idle,
       where before only the ten root gates did. On the trial tree the
       ungated clock network grew from 100 to 219 buffers and from 2.34 to
       5.60 pF, and idle clock power at typical rose from 1.35 to 3.21 mW,
       about 8% of the sustained power against the limit of 15% (4.3%
       before).
     - Accepted, because the limit holds with margin and the sustained
       power falls by more. The idle share is measured on every routed
       build.
     - ``scripts/layout_power.py`` and ``scripts/idle_power.py`` on the
       release build, and ``make own-clock-power`` for the parts
   * - CG-2
     - low
     - The specification and a flow comment still described two levels of
       gates in the fit unit, and nothing said that the synthesized netlist
       keeps the nested gates while the routed one has them all at the
       root.
     - The clocking section and the flow comments describe the new
       arrangement. Sign-off's equivalence check compares the two
       netlists, with clock gates proved as enables.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` in ``make signoff``
   * - CG-3
     - low
     - The scan-enable net is held out of the placer's repair during
       timing-driven global placement, unbuffered, with 3,660 loads and
       23.7 pF, while the functional SDC gives ``scan_en_i`` an input delay
       of 0 ns. Its paths to the ``SCE`` and ``SE`` pins become the worst
       slack of the placement (−42.0 ns at
       ``sram_gates[1].sram_gate.gate/SCE``), and the placer, which scales
       each critical net's weight between that slack and the edge of its
       worst nets, gives a real path at −1 ns a weight of about 1.02
       instead of up to 1.9. Timing still closes at the tree stage
       (+0.862 ns against +0.940 ns in release 1.2).
     - A trial also cut the net's timing for the placement session (a false
       path from ``scan_en_i``, which the next stage's SDC read drops). The
       placer's worst slack read −7.3 ns again, as in release 1.2, but on
       the same netlist setup at the global route came out at +0.548 ns
       against +0.901 ns with the hold alone, so the trial was not taken.
       The weights stay flattened while the net is held, and timing closes
       with margin.
     - the trial in *Idle power of release 1.3*, sign-off ``slack``
   * - CG-4
     - low
     - The lanes' registers lost their own gates on the ground that their
       enables are high whenever the lane gate is open. That holds under
       back-to-back events only. In a lone event the lane gate passes edges
       at which a stage's enable is low (the first k edges for stage k, the
       edges in which the register file alone holds the gate open, and
       those of a compute reset), about 12 edges on 516 registers, a few
       microwatts at 50 kHz. Function is unaffected, because each register
       keeps its value through its enable multiplexer.
     - The flow settings and the specification state the condition as
       true under sustained load, with the cost of a lone event. No design
       change, since the 24 clock pins taken off the idle trunk save more.
     - sign-off ``equiv`` and ``gatesim`` for function, ``make
       own-clock-power`` for the power of the release build
   * - CG-5
     - low
     - The balance pads each subtree's mean to 0.28 ns below the latest
       register, and a leaf net below a padded gate only when it is more
       than 0.1 ns short, so registers below their group's mean stay early.
       On the placed tree ``clk`` spread over 0.451 ns at slow (1.934 ns at
       a lane's beat index to 2.386 ns at a layer-sum peak) against the
       balance's 0.28 ns and the target of 0.35 ns.
     - Listed as missed with its figure. The spread is below release 1.2's
       0.705 ns, and a tighter balance costs cells below the gates that run
       under load. The latest register sat on a leaf that the leaf sizing
       had made too small on stale estimates. With fresh estimates the
       placed tree spreads over 0.371 ns and the routed one over 0.417 ns
       (*Clock leaf sizing on fresh estimates*).
     - ``scripts/clock_skew.py`` in ``make signoff``, sign-off ``slack``
       (``clock_skew_ns``)
   * - CG-6
     - low
     - The single ``sg13g2_dlygate4sd3_1`` at the ``axi_clk`` root drove
       several inputs and added 0.85 ns instead of 0.58 ns, so the chain
       ended at +0.002 ns at slow on estimates against its target of
       +0.2 ns, which would put the routed gap near −0.2 ns.
     - A cell that passes the target by more than 0.05 ns is swapped for
       the next shorter one, and a cell goes in while the gap exceeds the
       target by more than half its delay. On the build of the candidate
       the chain ended at +0.217 and +0.208 ns on estimates and the routed
       gap at +0.013 and +0.019 ns.
     - ``scripts/clock_skew.py`` (gap within 0.2 ns), sign-off ``slack``
       (``clock_arrival_*``)
   * - CG-7
     - low
     - The specification still counted 94 inferred gates, described the
       tree builder's padding with delay buffers and a root chain built
       until the means agree. The integration notes and the README said
       that the clock pins feed 104 gates in idle, and the functional SDC
       explained its zero input delay on ``scan_en_i`` by the placer's
       rebuffering only.
     - Rewritten for the balance below the gates, the 10 root and 70
       inferred gates and the scan-enable hold.
     - none
   * - CG-8
     - low
     - ``scripts/clock_power.py`` knew balancing cells by the name
       ``delaybuf_`` or a delay-cell master. The balance's ``sg13g2_buf_2``
       cells are named ``clkdelay_``, so the four on the ``clk`` free trunk
       counted as other trunk buffers while their delay-cell partners
       counted as balancing.
     - The name pattern takes ``clkdelay_`` as well.
     - ``make own-clock-power``
   * - VR-1
     - low
     - With the bench holding ``HALTED`` to its edge, ``test=stalls`` cleared
       ``RUN`` with the readout buffer full and saw ``HALTED`` rise at c + 1,
       where the interface gave c + 2 in every case. With ``fe_ready_o``
       already 0 at c no beat 0 can follow, and the interface's own load rule
       gives c + 1.
     - The interface now states the rule that loads ``HALTED`` and a table of
       the edges that follow from it, including the rise after the last event
       (w + 2) and after a compute reset (H + 3), which it did not give. The
       RTL is unchanged. A table access can be performed one ``axi_clk`` edge
       earlier in that case, which is safe because no event can be admitted.
     - ``test=stalls`` (both seeds), ``test=axi``, ``test=tables``,
       ``test=reset_compute``
   * - VR-2
     - low
     - The interface gave no ``clk`` edge for the memory cycle of a table
       access, so the gating bench accepted a cycle up to 12 edges late, and
       said that ``fe_ready_o`` is 1 at a boundary "only when" its conditions
       hold, which left its rise open.
     - The interface gives the memory cycle's edge (``clk`` edge 1 after the
       edge that takes the request, 5 for a write taken beside a read), says
       "exactly when" for ``fe_ready_o`` and when a table access counts as
       pending. The RTL is unchanged.
     - gating bench (table cycles, every run; ``make gating-mutants``), every
       bench run for ``fe_ready_o``
   * - VR-3
     - low
     - Read with the Resets table, where the compute logic is in reset from
       the 3rd edge after ``rst_ni`` is sampled low, the rules for
       ``fe_ready_o`` and ``HALTED`` ("out of reset") gave their normal values
       at the 2nd edge, where the RTL and the ``HALTED`` table load 0. The note
       on the AXI reset said that a register written at the edge that clears
       the readies returns to its reset value one edge later. For ``CTRL``
       that would hold ``RUN`` at 1 for one ``axi_clk`` cycle and open
       ``fe_ready_o``, while the RTL loads ``RUN`` with 0 at that edge.
     - Corrected in the interface: both rules load 0 from the 2nd edge after
       ``rst_ni`` is sampled low through the 2nd after it is sampled high,
       and a ``CTRL`` write at the edge that clears the readies leaves
       ``RUN`` at 0. The edges of a test-mode reset and the outcome of a beat
       at the 1st or 2nd edge of a compute reset were missing and are now
       given, which completes the text. The RTL is unchanged.
     - ``test=reset_compute`` (``HALTED`` read at every edge of a reset,
       beats offered at the 1st and 2nd edges), ``test=reset_table``
       (``RUN`` written around an AXI reset), ``test=reset_both`` (test mode)
   * - VR-4
     - low
     - The test-mode note on the Resets section said that the AXI readies
       follow their rules from the first edge that samples ``axi_rst_ni``
       high, so that a request is taken one edge after it. The RTL loads the
       readies only where the AXI clock gate is open, and after a test-mode
       AXI reset the gate is shut until the master holds a request. A read
       first held at the edge after the pin is sampled high was taken two
       ``clk`` edges later than the note gave. The note also did not say
       whether a readout word is taken at the edge that samples ``rst_ni``
       low.
     - Corrected in the interface: the readies rise at the first
       ``axi_clk`` edge from the one that samples the pin high at which a
       request valid is 1, and the request is taken at the next edge. A
       readout word offered before the edge that samples ``rst_ni`` low is
       taken there as the next word of its event, which completes the text.
       The RTL is unchanged.
     - ``test=reset_both`` (test mode, reads after an AXI reset and the
       readout sink free around a compute reset)

   * - ER-1
     - medium
     - ``[frozen] layers`` names the layers that must stay as they are. Listing
       there the layers that the ECO changes (Metal1 to Metal4 and their vias)
       fails the check by construction, and leaves Metal5, ``Via4``,
       ``TopVia1`` and ``TopMetal1``, which carry the grid, unchecked.
     - The revision's ``[frozen]`` table takes the rebuilt release 1.5
       database as ``start``, keeps ``base_layers``, ``pins``, ``outline``,
       ``ports`` and ``clock_tree``, and lists under ``layers`` Metal5,
       ``Via4``, ``TopVia1``, ``TopMetal1`` and every other layer that the
       layout stage holds. It goes into the revision's configuration with
       the layout stage.
     - revision sign-off, check ``frozen``
   * - ER-2
     - high
     - With nothing committed from the shipped layout, a rebuild of release
       1.5 in which one cell sits one site away passes ``base_layers`` and
       the mask report, since both compare the revision with that rebuild.
       The new metal masks would then be drawn for base layers that were
       never made.
     - ``make fingerprint`` writes every instance with its master, place and
       orientation and a hash of each GDS layer from the release build, and
       the fingerprint is committed with the release. The layout stage
       compares the rebuilt database with it first (``make
       fingerprint-check``) and stops on any difference.
     - fingerprint comparison at the start of the layout stage; its failing
       run on an instance moved one site
       (``test_release_instance_moved_one_site`` in ``make
       own-checks-faults``)
   * - ER-3
     - medium
     - With the new rule committed in ``rtl/``, CI would place a layout that
       is never made, and release 1.5's database could no longer be rebuilt
       from main, which the metal-only change starts from.
     - ``rtl/``, the flow and ``signoff/caltrg.toml`` stay those of release
       1.5. The change is ``eco/trigger_subset.patch``, which ``make
       eco-source`` applies to a copy, and ``make eco-synth`` synthesizes
       that copy on its own. ``make signoff`` runs both configurations once
       the layout stage is in; today it runs the release's alone.
     - CI (``make ci`` places from ``rtl/`` and runs ``eco-model`` and
       ``eco-mutants`` on the copy); ``make signoff`` with both
       configurations
   * - ER-4
     - low
     - Without groups of its own, the register-file fence is exclusive and
       its cells can reach only groups outside it. On the candidate's placed
       database the fence is 269.8 × 340.2 µm, its middle lies 134.9 µm from
       its nearest edge and 183.9 µm from the nearest group outside, and its
       farthest cell 187.1 µm, against the target of 100 µm.
     - The fence gets a grid of groups in its own region group (2 columns
       by 4 rows on the candidate), and cells in the fence count only those
       groups. The candidate's farthest logic cell is then 93.7 µm from a
       group.
     - release 1.5 build, own check ``spare_cells.py`` on the placed and
       final databases
   * - ER-5
     - medium
     - A ``dont_touch`` spare flip-flop stops the tree builder (ODB-0370),
       and an ``[[allow]]`` entry for spares matches nothing in the netlist,
       which fails ``structure``.
     - Spare gates and ties are ``dont_touch``, the flip-flops stay free,
       and the configuration has no ``[[allow]]`` entry for spares, which
       sign-off does not need. The candidate built its tree with all 81
       spare flip-flops free and no ODB-0370.
     - release 1.5 build, own check ``spare_cells.py`` (``dont_touch`` on
       every spare but the flip-flop); sign-off ``structure``
   * - ER-6
     - high
     - The plan gates the ``trigger/energy_bits[1]`` net on the grounds that
       it feeds both ``held_energy[1]`` and ``trig_energy_o[1]``. In the
       netlist it feeds ``held_energy[1]`` alone. ``trig_energy_o[1]``'s D
       comes from ``trigger/_1418_``, a NOR2 that takes the comparison from
       the net ahead of the inverter that drives ``energy_bits[1]``
       (``trigger/_0706_`` on the candidate's routed database and in release
       1.4). With ``THRESHOLD_LOW`` = 0xBE1D, ``THRESHOLD_HIGH`` = 0xBE1B and
       ``T`` = 0xBE1C (the patched ``corners`` case), word bits 1:0 become 00
       while ``trig_energy_o`` stays 10.
     - The layout stage finds each register's data net from its D pin and
       checks whether ``trig_energy_o[1]``'s fan-in holds the gated net.
       Since it does not, that D input gets its own spare AND2 with
       ``energy_bits[0]``, so the revision uses three AND2 spares
       (*Metal-only ECO of release 1.6*).
     - revision sign-off, checks ``equiv`` (next state of
       ``trig_energy_o[1]``) and ``gatesim`` (the patched ``corners`` case
       with ``THRESHOLD_HIGH`` below ``THRESHOLD_LOW``)
   * - ER-7
     - medium
     - CI's placement checks fail on the spares. On the candidate's
       global-placement database, ``flow/check_place.tcl`` stops at
       ``check_setup`` (81 unclocked register pins, every one a
       ``spare_*_flop/CLK``), and ``flow/check_floorplan.py`` fails "every
       scan flop on a chain" (3,580 of 3,661) and "scan_en_i drives every
       SCE" (81 not driven). Every landing after release 1.5's spares would
       fail ``ci-place``.
     - Both checks now pass over ``spare_`` flip-flops, used or not.
       ``check_place.tcl`` sets aside only the ``spare_*_flop/CLK`` lines of
       the unclocked-pin warning, and any other line still fails.
       ``check_floorplan.py`` leaves spare flip-flops out of the chain and
       scan-enable counts. Both pass on the candidate's global placement.
     - CI ``ci-place``
   * - ER-8
     - medium
     - An ECO register is to be clocked from the nearest leaf net with fewer
       than 8 sinks. On the candidate's tree, the nearest such leaves to
       ``trig_energy_o[1]`` (19 to 37 µm) lie below gates of the moments
       and layer-sum units, and those to ``trig_word_o[4]`` (58 to 96 µm)
       below gates of the fit unit. The trigger unit's own ``reader_clock``
       is first found 108 µm away. A register there takes another unit's
       enable and misses the edges that the trigger needs.
     - The specification (Floorplan, Spare cells) now takes a leaf net of
       the same clock, below the same gate as the registers that feed or
       read the new register. The change of release 1.6 needs no register.
     - revision sign-off, check ``equiv`` (clock gates are proved as
       enables), for any later change that uses a spare flip-flop
   * - ER-9
     - high
     - The fingerprint holds every layer's hash, but ``make
       fingerprint-check`` compares only the instances and the layers under
       Metal1, and the mask report fails only under Metal1. A rebuild that
       routes one Metal5 wire on another track (after a router update, say)
       passes both, and ``[frozen]`` compares with that rebuild, so the
       revision would keep the shipped Metal5 mask beside lower metal drawn
       for another Metal5.
     - ``make fingerprint-check``, which the layout stage runs first,
       compares every layer with the fingerprint (``compare --all-layers``),
       so a rebuild that differs on any metal layer stops the stage. The
       mask report still fails only under Metal1 and lists the metal layers
       that differ.
     - fault test ``test_small_metal_shape_added_all_layers`` (a Metal2
       shape added passes the front-end comparison and fails with every
       layer)
   * - ER-10
     - medium
     - Metal5 is frozen but carries signals. In release 1.4's routed
       database 2,454 signal nets use it (343 mm), 167 of them in the band
       between the trigger's energy logic (x ≈ 830 to 890 µm) and
       ``trig_word_o[4]``'s flip-flop (x = 1,536 µm on the candidate), which
       the new bit-0 net of about 720 µm must cross. The router moves
       neighbouring wires whatever their wire type, so a plain incremental
       route can change Metal5 and fail ``frozen``.
     - The layout stage routes the changed nets on Metal2 to Metal4 (Metal1
       only at pin access) in a scratch session where every other net is
       held as special wiring, and copies their routes into the patched
       database. ``eco/compare_wiring.py`` finds every untouched net as
       routed, and ``eco/compare_layers.py`` no difference from Via4 up.
     - revision sign-off, check ``frozen`` (``layers``)
   * - ER-11
     - low
     - An ECO register is to take its ``RESET_B`` from the registers next to
       it, but all 3,580 flip-flops of release 1.4 have ``RESET_B`` on a tie
       cell, since the block clears synchronously. Such a register starts
       unknown after reset.
     - The specification (Floorplan, Spare cells) now says that a new
       register's ``RESET_B`` goes to a neighbour's tie-high net and its
       reset into its ``D`` logic from the unit's synchronized reset.
     - four-state reset run (``scripts/reset_unknowns.py``) and ``gatesim``
       on the revision

The reviewers also recomputed and found sound the lane arithmetic widths, the
register-file schedule at every depth from 2 to 6, the readout buffer of 24
addresses per event and 10 events, the table map, the SRAM read stage, the
port budgets, the pin counts per edge and both latency budgets.

Rows CG-1 and CG-2 come from an independent review of the clock-gate
arrangement of release 1.2, in which the flow moves every gate that
synthesis infers for a register enable from below its unit's root gate to
the root clock and joins the two enables in an AND cell. The reviewer worked
through, with values at each edge, the clock pulses of the nested and the
flat gates for every combination of the two enables (including both
changing in one cycle), the enable setup of the input and fit gates, idle
with every root gate closed, scan shift and capture with ``SCE`` on
``scan_en_i``, the synchronous clears behind gated registers, and the
domain of every parent and child gate. All of these gave the same edges as
before, and the enables kept their setup (worst gate check +0.360 ns on the
trial tree, against +0.122 ns nested).

Rows CG-3 to CG-8 come from an independent review of the clock arrangement
of release 1.3, in which the tree builder no longer balances, delay cells
below each gate pad its subtree, the free trunk is sized within that
balance, the lanes' registers keep their enables as multiplexers, and the
scan-enable net is held during global placement. The reviewer worked it
through on the placed tree of the candidate, against release 1.2's. All 80
gate enables met setup and hold: the input gate from ``fe_valid_i`` at
+1.708 ns (release 1.2: +1.539 ns), ``fit_gate`` +1.198 ns, ``axi_gate``
+4.368 ns, the register-file gates +1.116 ns, the worst gate check
+0.904 ns (``readout/_893_`` from ``rd_ready_i``), and gate hold at fast
+0.509 ns on ``clk`` and +0.533 ns on ``axi_clk``. Register by register, each
lane enable multiplexer gives the same edges as the gate it replaces for
every combination of the lane gate's enable and the register's, enables
changing in one cycle, compute reset, scan shift and capture. The lanes
have no asynchronous reset and no clear behind an enable, and their muxed
endpoints keep +1.491 ns setup and +0.129 ns hold. Of the 98 delay cells
that the balance inserted, 85 sit below gates, 9 pad the 13 ungated ``clk``
registers on their leaf nets and 4 the three ``axi_clk`` synchronizer
flip-flops, and none sits in front of a gate. The ``SCE`` pins of all 80
gates trace to ``scan_en_i``, whose tree after repair has 644 buffers,
depth 8, fanout 8 at most and no electrical violation, and every root
gate's enable still includes its domain's reset.

The review behind rows ER-1 to ER-11 was worked through on the
placed and globally routed databases of a release 1.5 candidate and on
release 1.4's routed database, since release 1.5 has no final database yet.
The candidate carries 81 groups (8 in the fence) of 16 cells, 1,296 cells
or 2.72% of 47,589 at placement, with the farthest logic cell 93.7 µm from
a group. Its 243 tie nets each hold exactly 8 inputs, the kit's fanout
limit, and no two groups overlap. On release 1.4 at slow with its
extracted parasitics, the D pins that the new gates feed keep +3.195 ns
(``trig_word_o[4]``), +3.237 ns (``trig_energy_o[1]``) and +4.250 ns
(``held_energy[1]``) of setup and at least +0.456 ns of hold, and the
output budgets are untouched because the gates sit ahead of the
flip-flops, which leaves ample room for a gate and a net of about 720 µm.
The review also found sound the reset case (``held_energy`` is loaded by
the same event's ``tower_valid`` before its ``fit_valid``, and each new
term is 0 while its strobe's valid is 0, so no X reaches an output), and the
threshold scan with ``THRESHOLD_HIGH`` below ``THRESHOLD_LOW``: release
1.6 then gives bits 1:0 of 00 or 11 in both the word and
``trig_energy_o``, and ``TRIGGER_COUNT`` still counts bit 0 as before. The
layout stage, the release 1.5 build and the revision's sign-off were not
run.
