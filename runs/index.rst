Runs
====

Each row is one run of the flow on the full design. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 220 ps setup uncertainty, and
before the clock tree the clocks are ideal. Area is the standard-cell area
reported by the flow, without the six SRAMs (296,931 um2).

.. list-table::
   :header-rows: 1
   :widths: 16 12 10 10 10 10 10 10 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`trial-synthesis`
     - synthesis
     -
     -
     -
     -
     -
     - 41,683
     - 516,880
   * - :doc:`trial-placement` (depth 4)
     - detailed placement
     - −5.21
     - −1,496
     - not run
     - not routed
     - not routed
     - 46,375
     - 605,705
   * - :doc:`trial-placement` (depth 2)
     - detailed placement
     - −3.46
     - −498
     - not run
     - not routed
     - not routed
     - 46,344
     - 584,516
   * - :doc:`fit-timing` (depth 2)
     - detailed placement
     - −0.21
     - −1.7
     - not run
     - not routed
     - not routed
     - 45,753
     - 589,867
   * - :doc:`first-pass`
     - GDS, whole sign-off
     - −0.93
     - −10.7
     - −0.069
     - 0
     - 0 (router and KLayout deck)
     - 41,047 at synthesis
     - 668,162

   * - :doc:`closure` (working build, 13-buffer ``axi_clk`` chain)
     - GDS, whole sign-off
     - +0.584
     - 0
     - +0.091
     - 0
     - 0
     - 41,272 at synthesis
     - 663,357
   * - :doc:`release` (release 1.0, build of commit 96285f6)
     - GDS, whole sign-off and ``--release``
     - −0.074
     - −0.074
     - +0.095
     - 0
     - 0
     - 41,272 at synthesis
     - 662,350
   * - :doc:`closure` (trial ECO on a copy of the release build, commits
       8e8fd2c and 639d668)
     - ECO, ``slack`` and ``electrical`` only
     - −0.124
     - −0.124
     - +0.009
     - 0
     - not run
     - 41,272 at synthesis
     - not reported
   * - :doc:`closure` (clean build of commit 4621ff4)
     - GDS, whole sign-off
     - +0.529
     - 0
     - −0.014 (shift)
     - 0
     - 0
     - 41,272 at synthesis
     - 660,970
   * - :doc:`release-1.1` (release 1.1, build of commit ea78f6c)
     - GDS, whole sign-off and ``--release``, both ``SIGNOFF PASS``
     - +0.529
     - 0
     - +0.085
     - 0
     - 0
     - 41,272 at synthesis
     - 660,993
   * - :doc:`placement-repeatability` (28 clones and samples of commit
       111a37e)
     - global placement
     - not timed
     - not timed
     - not run
     - 0.0985 to 0.1000 (27 runs), one RSZ-2008 stop
     - not routed
     - 41,272 at synthesis
     - not reported
   * - :doc:`clock-power` (tree trials, one placement each)
     - clock tree and its repair
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - 41,272 at synthesis
     - not reported
   * - :doc:`clock-power` (build of commit 0c399ec)
     - GDS, whole sign-off; the routed netlist could not be read
     - +0.264
     - 0
     - +0.068
     - 0
     - not run to the end
     - 41,272 at synthesis
     - 625,415
   * - :doc:`release-1.2` (release 1.2, build of commit e0c3efe)
     - GDS, whole sign-off and ``--release``, both ``SIGNOFF PASS``
     - +0.264
     - 0
     - +0.068
     - 0
     - 0
     - 41,272 at synthesis
     - 625,415
   * - :doc:`idle-power` (tree trials, one placement each)
     - clock tree and its repair
     - see record
     - see record
     - see record
     - not routed
     - not routed
     - 41,272 or 41,712 at synthesis
     - not reported
   * - :doc:`idle-power` (candidate build, flow of commit c5c87f5)
     - ECO, stopped in its first round (the flow's figures)
     - +0.504 before the ECO
     - 0
     - +0.032 before the ECO
     - 0
     - 0 after routing
     - 41,712 at synthesis
     - not reported
   * - :doc:`eco-rounds` (passes on saved databases)
     - ECO passes
     - see record
     - see record
     - see record
     - 0
     - 0
     - 41,272 or 41,712 at synthesis
     - not reported
   * - :doc:`release-1.3` (clean build of commit a4c449f)
     - ECO, stopped in round 2 (DPL-0033)
     - not reached
     - not reached
     - not reached
     - 0
     - 0 after routing
     - 41,712 at synthesis
     - not reported
   * - :doc:`release-1.3` (release 1.3, build of commit aeb887a)
     - GDS, whole sign-off and ``--release``, both ``SIGNOFF PASS``
     - +0.505
     - 0
     - +0.099
     - 0
     - 0
     - 41,712 at synthesis
     - 625,014
   * - :doc:`tree-sizing` (leaf sizing on fresh estimates, release 1.3's
       placement)
     - clock tree and its repair
     - +0.861 (placement estimates)
     - 0
     - +0.051
     - not routed
     - not routed
     - 41,712 at synthesis
     - not reported
   * - :doc:`tree-sizing` (candidate build of commit 5a77093)
     - GDS, whole sign-off, ``SIGNOFF FAIL`` on ``record`` alone
     - +0.127
     - 0
     - +0.099
     - 0
     - 0
     - 41,712 at synthesis
     - 624,067
   * - :doc:`release-1.4` (release 1.4, build of commit e5012a4)
     - GDS, whole sign-off and ``--release``, both ``SIGNOFF PASS``
     - +0.127
     - 0
     - +0.099
     - 0
     - 0
     - 41,712 at synthesis
     - 624,067
   * - :doc:`release-1.5` (candidate build of commit 9586a06)
     - GDS, whole sign-off ``SIGNOFF PASS`` (its ``record`` check read the
       figures that a ``--record`` run beside it had just written); the own
       scan-shift check failed on the spares and was fixed
     - +0.714
     - 0
     - +0.083
     - 0
     - 0
     - 41,712 at synthesis
     - 644,056
   * - :doc:`release-1.5` (release 1.5, build of commit 9c21fa5)
     - GDS, whole sign-off and ``--release``, both ``SIGNOFF PASS``
     - +0.714
     - 0
     - +0.083
     - 0
     - 0
     - 41,712 at synthesis
     - 644,056
   * - :doc:`eco-function` (release 1.6's patched copy, commit b5b1cf6)
     - synthesis, and ``design``, ``bench``, ``coverage``, ``mutants``
     - not timed
     - not timed
     - not run
     - not placed
     - not placed
     - 41,708 at synthesis
     - 519,824 at synthesis
   * - :doc:`metal-eco` (release 1.6 on the release 1.5 candidate's
       routed database)
     - GDS of the variant ``metal``, no sign-off
     - +0.713 (the stage's extraction)
     - 0
     - +0.083
     - not run
     - 0 on the changed nets
     - 7 cells reconnected
     - not reported
   * - :doc:`release-1.6` (release 1.6, build of commit 8c498a5)
     - revision's GDS, whole sign-off of both configurations and
       ``--release`` of the revision, ``SIGNOFF PASS``; three own power
       scripts of the revision failed to run (release 1.5's bench), passed
       in a run after the fix
     - +0.714
     - 0
     - +0.083
     - 0
     - 0
     - 41,708 at synthesis (patched copy)
     - 644,056
   * - :doc:`release-1.7` (first layout, RTL of commit 75f75ec)
     - detailed placement, stopped (DPL-0033, spare cells off their rows)
     - not timed
     - not timed
     - not run
     - not routed
     - not routed
     - 41,763 at synthesis
     - not reported
   * - :doc:`release-1.7` (second layout)
     - GDS, whole sign-off ``SIGNOFF PASS``; own checks missed the spare
       distance (103.2 um) and the domain gap (+0.103 ns)
     - +0.539
     - 0
     - +0.062
     - 0
     - 0
     - 41,763 at synthesis
     - 647,579
   * - :doc:`release-1.7` (third layout, the candidate)
     - GDS, whole sign-off ``SIGNOFF PASS`` (29 passed), every own script passes
     - +0.543
     - 0
     - +0.094
     - 0
     - 0
     - 41,763 at synthesis
     - 648,880
   * - :doc:`release-1.7` (release 1.7, build of commit 83d5389)
     - GDS, whole sign-off and ``--release``, both ``SIGNOFF PASS``, every
       own script passes
     - +0.543
     - 0
     - +0.094
     - 0
     - 0
     - 41,763 at synthesis
     - 648,880
   * - :doc:`release-1.7` (release 1.8, build of commit c206654, documents only)
     - GDS, whole sign-off and ``--release``, both ``SIGNOFF PASS``, every
       own script passes
     - +0.543
     - 0
     - +0.094
     - 0
     - 0
     - 41,763 at synthesis
     - 648,880
   * - :doc:`release-1.9` (candidate, SRAM diodes)
     - GDS; recorded checks pass (size, placement, bench, parasitics, slack,
       routing, power, constrained, exceptions); ``gds_antennas.py`` passes
     - +0.638
     - 0
     - +0.099
     - 0
     - 0 by the router, the kit's deck not run
     - 41,763 at synthesis
     - 654,581
   * - :doc:`release-1.9` (release 1.9, build of commit 4ba2a78)
     - GDS, whole sign-off and ``--release``, both ``SIGNOFF PASS`` (30
       passed), every own script passes, ``gds_antennas.py`` 0 items
     - +0.638
     - 0
     - +0.099
     - 0
     - 0
     - 41,763 at synthesis
     - 654,581
Slack, hold and area of the rows from the working build on are sign-off's,
on the extracted final database; the working build's sign-off also passed 27 other checks and
failed ``gatesim`` on a bench fault that was then fixed (see *Closure on
the frozen RTL*).

RTL freeze is at commit 1257aa0. Three RTL changes followed it, each with a
report as its reason: each lane's own beat-index register (review row IR-3,
commit 61a8eca), the trigger-word subsets of release 1.6 (commit 1d4e82e)
and the table-access repairs of release 1.7 (commit 75f75ec). The outline is
frozen with the RTL (die 1,567.20 x 990.36 um, core 1,547.04 x 967.68 um).
``runs/signoff.csv`` holds the figures of release 1.7 (rows ``caltrg``),
written by ``signoff run --record`` on the database of the third candidate
layout of release 1.7, whose flow files are the release's and whose RTL
differs from it only in the wording of one comment. Its rows
``caltrg_metal`` hold the figures of release 1.6, written the same way on
the revision of the release 1.5 candidate.
