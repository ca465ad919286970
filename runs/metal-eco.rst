Metal-only ECO of release 1.6
=============================

Release 1.6 changes two rules of the trigger unit on release 1.5's routed
database, in the metal layers alone. ``energy_bits[1]`` becomes
``energy_bits[0] && (T >= threshold_high)``, and trigger-word bit 4 becomes
``in_cone && held_energy[0]``. ``make metal-eco`` makes the change with the
spare cells that release 1.5 places after global placement, routes only the
nets whose pins changed, and runs the flow's final steps as the flow variant
``metal`` (results in ``build/flow/results/ihp-sg13g2/caltrg/metal``).
``make metal`` first compares the database with the release's fingerprint.

The stage
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What it does
   * - ``eco/metal_eco.tcl``
     - Finds the registers by name and their data nets by query, connects
       the nearest free spare AND2 for each rule, checks slew, capacitance,
       hold and setup through the changed nets on estimates (a spare buffer
       or delay cell goes in where one misses), and removes the changed
       nets' wires.
   * - ``eco/route_held.tcl``
     - In a scratch session read from the DEF, turns every other routed net
       into a special net with its shapes as special wires, and routes the
       changed nets on Metal2 to Metal4.
   * - ``eco/splice.tcl``
     - Copies the new routes from the scratch DEF into the patched database
       and lists changed nets over the antenna rule.
   * - ``eco/diodes.tcl``
     - Connects a spare diode beside the far load of each listed net, after
       which the route and the splice run again (at most two rounds).
   * - ``eco/compare_wiring.py``, ``eco/compare_layers.py``
     - Compare every net, cell and special wire of the DEF with release
       1.5's, and XOR the GDS layers from Via4 up.

The router moves neighbouring wires and clock trunks when it routes on the
database itself, whatever their wire type or dont_touch flag. As special
wires they are fixed for it. Such a held wire can still cover the pin of a
spare whose output had no connection when the block was routed, and the
router then cannot reach that pin. The first trial on release 1.4 left six
shorts of that kind, and releasing the blocking nets for another pass only
moved the conflicts onto their neighbours (6, then 12, then 16 violations).
``metal_eco.tcl`` therefore passes over a spare with another net's Metal2 or
via over one of its signal pins.

In release 1.5 the comparator's net ``energy_bits[1]`` feeds only
``held_energy[1]``, through an inverter, and ``trig_energy_o[1]`` reads the
comparator's other polarity. The stage checks the fan-in of
``trig_energy_o[1]`` for the new net, and since it is not there, that
register's data input gets an AND2 with ``energy_bits[0]`` of its own. The
reset and the valid strobe already sit in that data input, so the AND gives
the new rule.

Release 1.5 candidate
---------------------

The run read the routed database and GDS of the release 1.5 candidate build
(81 spare groups), copied into ``build/``, with ``make metal-eco`` on four
threads in 6 min 26 s: the change 63 s, the first route 42 s, the diode
round 71 s, the final steps 95 s and the checks 95 s.

.. code-block:: text

   Spare spare_48_and2 (sg13g2_and2_2): A=trigger/energy_bits\[1\], B=trigger/energy_bits\[0\], drives metal_eco_energy_high with 1 loads
   trig_energy_o[1] does not read the new energy_bits[1], so its data input is gated too
   Spare spare_47_and2 (sg13g2_and2_2): A=trigger/_0101_, B=trigger/energy_bits\[0\], drives metal_eco_energy_strobe with 1 loads
   Spare spare_72_and2 (sg13g2_and2_2): A=trigger/_0027_, B=trigger/_0031_, drives metal_eco_word_cone with 1 loads
   Changed nets over the antenna rule: 1
   Spare spare_72_diode1 (sg13g2_antennanp): A=trigger/_0031_
   Detailed-route violations: 0
   Signal nets: 48748 in release 1.5, 48751 now, 12 changed, 12 to route again
   Wiring: every untouched net, cell and special wire as in release 1.5
   Layers from Via4 up: unchanged

The long net is ``trigger/_0031_``, the data input of ``trig_word_o[0]``,
which now also reaches the AND2 beside ``trig_word_o[4]`` about 700 um away.
It broke the antenna rule once routed, and the spare diode next to that AND2
cleared it. The spares ``spare_41_and2`` and ``spare_53_and2`` were passed
over because Metal2 of a clock delay net and of ``net9487`` lies over their
outputs.

Seven cells were reconnected: the three AND2 spares, the diode and the three
registers ``held_energy[1]``, ``trig_energy_o[1]`` and ``trig_word_o[4]``.
The twelve rerouted nets are the three new nets, the five nets that gained
or lost a pin (``energy_bits[0]``, ``energy_bits[1]``, ``_0101_``,
``_0027_``, ``_0031_``) and the four tie nets that lost a spare input.

.. list-table:: Figures on extracted parasitics (``flow/extract.tcl``), ns
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Metal ECO
   * - Setup, slow, func (``clk``)
     - +0.713
     - +0.713
   * - Hold, fast, func (``clk``)
     - +0.083
     - +0.083
   * - Hold, fast, shift (``clk``)
     - not reported
     - +0.083
   * - Hold at ``trig_word_o[4]``, ``trig_energy_o[1]``, ``held_energy[1]``
     - not reported
     - +0.253, +0.440, +0.556
   * - Slew, capacitance, fanout violations
     - 0
     - 0
   * - Antenna violations (``check_antennas``)
     - not reported
     - 0
   * - Detailed-route violations of the changed nets
     -
     - 0

Both comparison scripts failed, as they should, on copies changed by hand:
one signal-net coordinate moved by 480 nm (``FAIL 1 untouched nets
changed``) and one Metal5 box added to the GDS (``Metal5 ... 1 differing``).

The whole chain ran once more after the merge with the fingerprint check in
front, as ``make metal OWN_FINGERPRINT=...`` with a fingerprint written from
the same candidate into ``build/`` (``make fingerprint``), in 7 min 26 s:
``fingerprint: PASS 196300 instances (0 differ), 34 layers (0 differ)``, and
the same figures as above. On that result, ``signoff run
signoff/caltrg_metal.toml --only frozen`` passed all 9 items (cells added,
removed, resized and moved 0, nets rerouted 12, layers from Via4 up and
``base_layers`` unchanged), and ``make masks`` listed Metal1 to Metal4 and
Via1 to Via3 as the masks to remake (Metal1 and Via1 with 3 shapes more
each, from the new pin vias).

Spacing to held wires
---------------------

The full sign-off run of the revision on that result failed ``routing`` on
two Metal2 spacing violations between new and held wires, which the
scratch session's router had not reported:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 400 s
           fail rules/Metal_Spacing/Metal2: 2 in .../routing/violations.txt: metal_eco_energy_high and net4537 at 860.640 685.625 um, metal_eco_energy_strobe and moments/net10818 at 850.560 639.845 um

A first guess was the width of held wires: a held wire becomes separate
boxes, so the router reads each at its own width and keeps the narrow-wire
spacing (0.21 um on Metal2). The changed nets got a non-default rule of
twice the spacing in the scratch session (``create_ndr -spacing {*2}``), and
the splice learned the ``TAPER`` keyword that such routes carry, but the next
run had six violations, five of them on Metal2:

.. code-block:: text

   fail rules/Metal_Spacing/Metal2: 5 in .../routing/violations.txt: fit/_13232_ and trigger/_0031_ at 1255.680 672.212 um, metal_eco_energy_high and net11487 at 857.760 699.485 um, metal_eco_energy_strobe and moments/net10818 at 850.560 639.845 um and 2 more
   fail rules/Metal_Spacing/Metal4: 1 in .../routing/violations.txt: metal_eco_energy_strobe and net9199 at 855.840 685.675 um

The first of them sits on a patch of the held net, ``NEW Metal2 ( 1255680
671580 ) RECT ( -100 0 100 570 )`` in release 1.5's DEF. The path iterator
that turns a route into special wires returns the route's segments and vias
but no ``RECT`` patch, so the router never saw the patches. The scratch
session now reads every held net's patches from the DEF text and holds them
too. The double spacing stays, as margin for the merged width.

With the rule in place, ``eco/compare_wiring.py`` found every changed net
"different from its scratch route", because the scratch routes carry
``TAPER`` marks that the database leaves out. The stage had gone on, since
the check's exit status was lost in a pipe to ``tee``. The comparison now
leaves the marks out, and the recipe keeps the status (``set -o
pipefail``).

Release 1.4 with stand-in spares
--------------------------------

Before the candidate existed, the stage ran on release 1.4's routed
database, which has no spares. A throwaway script, not kept, removed fill at
three places near the trigger registers and placed two AND2s, a buffer, a
delay cell, a diode and a tie cell at each. Setup and hold stayed at +0.127
and +0.099 ns, and both comparisons passed, but six shorts remained at the
pins of those spares, which had been placed under existing routes. A second
run with a hold margin of 0.3 ns took a spare delay cell for
``trig_word_o[4]`` (0.217 ns on estimates) and routed it.

Not run
-------

The release's own fingerprint is not committed yet, so ``make metal`` stops
at ``fingerprint-check`` until it is. No other sign-off check ran on the
result, equivalence with the patched RTL included, and the slew repair with
a spare buffer was never triggered.
