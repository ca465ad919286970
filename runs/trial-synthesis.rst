Trial synthesis and the register-file depth
===========================================

The first synthesis of the full RTL (flow target ``synth``, Yosys with
``clockgate`` on ``sg13g2_slgcp_1`` and the area script of ABC, slow corner)
was made at four register-file depths from one RTL snapshot, commit 3b65653
with only ``LAYERS_HELD`` changed. The counts come from ``flow/outline.py`` on
``1_2_yosys.v``.

.. list-table::
   :header-rows: 1

   * - ``LAYERS_HELD``
     - Cells
     - ABC buffers
     - Cells without buffers
     - Flip-flops
     - Area (um2)
   * - 2
     - 41,683
     - 2,182
     - 39,501
     - 3,443
     - 516,880
   * - 3
     - 42,038
     - 2,212
     - 39,826
     - 3,636
     - 525,626
   * - 4 (the plan)
     - 42,784
     - 2,251
     - 40,533
     - 3,828
     - 541,516
   * - 6
     - 44,135
     - 2,324
     - 41,811
     - 4,213
     - 570,780

Every depth from 2 to 6 works at full throughput, because each group of four
crystals is read at the edge after its last write. The block is well above the
planned 31,000 cells at every depth, so we take the depth nearest to it,
``LAYERS_HELD = 2``, which saves 1,101 cells and 24,600 um2 against the
planned 4.

The overshoot is the fit unit, with about 17,000 cells against the plan's
estimate. Its six product-and-quotient units (four slope and intercept terms
and two determinants) are 60 to 64 bits wide. The locked ceiling is 62,000
cells, and sign-off's size check allows 1.5 times the planned size in the
synthesized netlist, so the count stays inside both.

The outline follows from this netlist: (485,756 + 296,931) / 0.53 at 1.6:1
gives a core of 1,536.96 x 960.12 um. It is written into ``flow/config.mk``
at RTL freeze, after the last RTL change that moves the area.
