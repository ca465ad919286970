Release 1.5
===========

Release 1.5 is the build of commit 9c21fa5. It adds spare cells to the
layout, so that a later change of function can be made in the metal layers
alone, and restores the setup margin that release 1.4 had lost to antenna
diodes. A clean clone of the project, with ``build`` inside it in a folder of
its own, ran ``make signoff`` once: the flow with 8 threads from synthesis to
the GDS, then ``signoff run signoff/caltrg.toml -j 8``, ``make own-checks``
and ``make own-clock-power``. Beside the sign-off run, once the flow had
ended, ran ``signoff run signoff/caltrg.toml --release -j 6 --out
build/signoff/release`` on the same database, then ``make fingerprint``,
``make views views-check`` and ``make pictures``.

``runs/signoff.csv`` in the release commit was recorded (``signoff run
--record``) on the candidate build of commit 9586a06, whose flow files are
the release's.

Spare cells
-----------

``flow/spares.tcl`` runs after global placement. It places 81 groups of 16
cells, 8 of them in the register-file fence, FIRM on legal sites. The
first trial left the groups free, and the legalizer moved one of them 94 um
from its site, which left a cell of the moments unit 126 um from any group.
Placed FIRM, the groups stay, and the logic moves out of their way with the
same largest displacement as in release 1.4 (171.6 um against 165.9 um on
release 1.4's global placement).

.. code-block:: text

   Spare groups on the lattice: 55
   Spare groups in the fence: 2 columns by 4 rows
   Spare groups: 81, 8 of them in the register-file fence, 16 cells each; farthest logic cell 93.8 um

Three project checks failed on the spares in the candidate and were changed
to pass over ``spare_`` flip-flops, whose clock is tied low and which stay
out of the chains by design. ``flow/check_place.tcl`` found 81 unclocked
register pins and ``flow/check_floorplan.py`` 81 scan flip-flops off the
chains (review row ER-7), and ``scripts/scan_shift.py`` counted 3,661 scan
flip-flops in the netlist against 3,580 on the chains. No check of the
sign-off command failed on the spares, and its configuration has no entry
for them.

Setup margin
------------

In release 1.4 the register-file net ``crystal_odd[4]`` ran 839 um (437 um
on Metal4, 214 um on Metal5, 168 um on Metal3) from a ``sg13g2_nand2_1`` in
the fence to a reader buffer in the readout. Global-route repair came before
the antenna repair, which put one diode on it in its first pass and four
more in its third, at the far gates. Nothing repaired the driver after that,
because the ECO repaired setup only below +0.05 ns. The net reached 177 fF
and 1.64 ns of slew, and set the block's setup at +0.127 ns.

Putting the antenna repair ahead of the timing repair stopped
``repair_design`` with EST-0104 (inconsistent parasitics state), with a
fresh global route and estimate in between too, and with ``-diode_only``
(three trials on the candidate's tree database). The diodes therefore stay
last at global route, and setup is now repaired up to +0.45 ns (the target
of +0.40 ns and 0.05 ns of margin) at global route and in the ECO's
functional pass, which sees every diode on extracted parasitics.

.. list-table:: Setup at slow, func
   :header-rows: 1

   * - Build
     - Setup
     - Worst path
   * - release 1.4
     - +0.127 ns
     - ``crystal_odd[4]`` (839 um, five diodes) into the register file
   * - release 1.5 candidate
     - +0.714 ns
     - ``lanes[3].lane_unit/end_energy[14]`` to ``register_file/entries[158]``

In the candidate ``crystal_odd[4]`` runs 668 um with one diode, and the
block holds 82 repair diodes, against 87 in release 1.4.
