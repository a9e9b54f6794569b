Utilization, clock skew and free places (release 2.4)
=====================================================

Release 2.3's ``make signoff`` ended with ``signoff.sh: 13 passed, 3 failed``. Revision A's floorplan check read 56.26% utilization after scan replacement against 53% +- 2 points, revision A's clock report read 356 ps of ``clk`` skew at slow against 300 ps, and revision B's clock report read 341 ps and found 7 free places on slot 3's configuration leaves where it asks 8. No limit or check was changed. Both revisions were laid out again from an empty build folder (build ``g1``, 12 threads), and ``scripts/signoff.sh`` ran on that build.

Utilization
-----------

The floorplan counts 558,153 um2 of cells after scan replacement, 54.93% of the core with the macros. Of that, 33,512 um2 are 4,618 tie cells (3,550 ``sg13g2_tiehi``, 1,068 ``sg13g2_tielo``), because the floorplan stage gives every tied pin its own tie cell before anything is placed. 3,148 of them hold the reset pins of flops that have no reset, since every flop of the library has one, and the rest hold SRAM inputs and other constants. Timing-driven global placement then keeps about 27,500 um2 of buffers and upsized cells (2,877 ``sg13g2_buf_1`` among them), which brought the check to 56.26%.

The scan stage now shares the tie cells once the design is placed (``db6a802``). Pins within 60 um of one another share one cell, up to 6 pins, which leaves 2 of the library's 8 loads for antenna diodes. 3,792 tie cells are taken out. Three settings were tried on the same ``scan.odb`` before the choice:

.. list-table::
   :header-rows: 1

   * - Span, pins a cell
     - Tie cells taken out
     - Utilization
   * - none (release 2.3's flow)
     - 0
     - 56.26%
   * - 40 um, 6
     - 3,694
     - 54.97%
   * - 60 um, 6 (taken)
     - 3,792
     - 54.93%
   * - 40 um, 8
     - 3,818
     - 54.92%
   * - 80 um, 8
     - 4,006
     - 54.86%

The check passes at 54.93% (``floorplan check: 652 checks, 0 missed``), 0.07 points inside its bound. Sharing cannot go much further, because the ties that remain are the floor. A netlist that grows by about 1,400 um2 of cells, or placement that keeps that much more, would fail the check again.

Free places for the late change
-------------------------------

Revision B adds 8 configuration flops to each slot, which join the leaves of the slot's configuration gate. With leaves of 5 flops, slot 3 kept 15 free places in revision A and 7 after the change, where the clock report asks 8 on both revisions. The configuration gate's leaves now take 4 flops (``4aa359f``). The tree stage of ``g1`` gives 51, 39, 51 and 39 free places on the configuration leaves of slots 0 to 3.

Clock skew
----------

The tree stage balances its branches on placement estimates, to 228 ps of ``clk`` skew at slow on this build. Once routed, the spread has read 340 to 400 ps on every build of the grade. On ``g1``'s routed design the clock report read 283 ps (1.712 to 1.995 ns), and each round of the timing ECO, which routes every net again, moved it by up to 20 ps.

Each round of revision A's timing ECO now pads the early leaves (``813c9e3``, ``db18018``). On the round's extraction without fill, every leaf buffer whose registers all arrive more than 0.23 ns ahead of the latest register gets ``sg13g2_buf_1`` delay buffers ahead of it, as many as keep the leaf's latest register 30 ps ahead of the latest. The buffer's delay is measured on the earlier rounds' pads, or on the tree stage's in the first round. Only leaves are padded. On the tree stage's database a ``sg13g2_buf_1`` ahead of a ``sg13g2_buf_16`` read 0.16 to 0.18 ns against 0.12 to 0.14 ns ahead of a ``sg13g2_buf_8``, and would carry a whole branch past the latest. Revision B's rounds only report the skew, because its tree is frozen.

The first attempt planned the pads on the filled extraction, which the round reads last. Round 1 padded 28 leaves there (268 ps filled), and the clock report on ``eco1.odb`` without fill then read 304 ps, where the filled extraction gave round 2 281 ps. That build was stopped in round 2, and the rounds ran again from the same routed database with the plan on the extraction without fill and a window of 0.23 ns instead of 0.25 ns.

.. list-table:: ``clk`` at slow, clock report with each database's extraction (without fill)
   :header-rows: 1

   * - Database
     - Insertion (ns)
     - Skew (ps)
     - Leaves padded in the round that made it
   * - ``route.odb``
     - 1.712 to 1.995
     - 283
     -
   * - ``eco1.odb``
     - 1.753 to 2.007
     - 255
     - 115
   * - ``eco.odb``
     - 1.768 to 2.005
     - 238
     - 21
   * - ``final.odb``
     - 1.771 to 2.015
     - 244
     - 2

At fast the skew is 81 ps (104 ps on ``route.odb``). The SRAM leads stay within 0.8 +- 0.2 ns, and ``ring_clk`` reads 320 ps against 400 ps.

Revision B
----------

Revision B's ECO ran on this revision A without a change of its own. The flow's extraction read -0.102 ns after the patch (-0.193 ns with fill), +0.062 ns after round 1 (-0.069 ns with fill) and +0.201 ns after round 2 (+0.109 ns with fill), so no extra round ran. Its rounds reported the skew and added no clock buffer. ``flow/scripts/held_nets.tcl`` held no net on this layout. The command counts 337 cells added, 12 resized, 6 moved and 161 removed, with 11 antenna diodes 360 cells touched against 400, so 40 are in hand where the grade asks 50 (46 in release 2.3). The clock report on revision B's final database gives ``clk`` 1.771 to 2.006 ns at slow, 235 ps of skew, and 43, 31, 43 and 31 free places left on the configuration leaves of slots 0 to 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (``f1``), A / B
     - Release 2.4 (``g1``), A / B
   * - Utilization after scan replacement
     - 56.26% (FAIL)
     - 54.93%
   * - ``clk`` skew at slow, final extraction
     - 356 / 341 ps (FAIL)
     - 244 / 235 ps
   * - Free places on configuration leaves, slot 3
     - 15 / 7 (B FAIL)
     - 39 / 31
   * - Setup at slow, hold at fast
     - +0.475, +0.021 / +0.176, +0.028 ns
     - +0.458, +0.047 / +0.201, +0.047 ns
   * - With the integration notes' fill
     - +0.317, +0.047 / +0.090, +0.053 ns
     - +0.254, +0.053 / +0.109, +0.057 ns
   * - Stage 6, worst slot
     - 0.718 / 0.176 ns
     - 0.878 / 0.201 ns
   * - Cell area (sign-off's count)
     - 651,999 / 656,229 um2
     - 626,648 / 630,927 um2
   * - Revision B cells touched
     - 354
     - 360
   * - Static IR on ``VDD``
     - 0.194% / 0.194%
     - 0.165% / 0.165%

``scripts/signoff.sh`` ended ``signoff.sh: 16 passed, 0 failed``, and both full runs passed (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed``), as did the ``--release`` run of each revision (README, Status). The make was stopped once, in revision A's second timing round, as described above.

Not checked: the register clock trim was not tried on another build, so how far the 20 ps of drift per round holds is known from this one only. The utilization bound is met by 0.07 points.
