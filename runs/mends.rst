Mends of the holdoff, the line-edge order and the scan order
============================================================

Three defects of the RTL and one of the flow, found against the interface and the specification, were mended on the main line, and both revisions of the 150 MHz grade were laid out again from an empty build folder in one ``make signoff`` (build ``d1``).

The defects
-----------

HOLDOFF. Stage 11 loaded a count with ``HOLDOFF`` at each trigger and counted it down, so a write reached only the holdoff that began at the next trigger. It now counts the cycles since the last trigger, saturating at 2^16 (also its value after ``rst_n``), and compares that count with ``HOLDOFF`` at each decision (``bbac499``). The trigger stays on its 11th cycle.

Two line edges in one word. The bit timing gave the decoder one place for both line events, and the decoder applied a start and a stop of one word each against the state at the start of the word, in a fixed order. A start followed by a stop left the decoder in a transfer without an END record, and a stop followed by a start dropped the new transfer. The I2C place also came from the SDA fall whenever there was one, even for a STOP whose SDA rise came at another sample. The bit timing now gives the start and the stop each its place against the clock edge and against each other, and the decoder applies both edges and the bit in that order, each on the state left by the one before (``2f6ea5e``).

Scan order. ``flow/scripts/scan.tcl`` sorted each chain with ``lsort -integer -index 1 [lsort -integer -index 0 ...]``. ``lsort`` is stable, so the last sort, on the place within the band, decided, and the band only broke ties. Each chain ran through the odd bands' flops in falling x and then the even bands' in rising x, and almost every hop changed band. The two sorts are swapped, and ``scripts/check_floorplan.tcl`` now holds every chain to the serpentine and prints its flop-to-flop wire (``6a9ce30``).

Tests that fail before the mends
--------------------------------

The bench (``tb/sbd_tb.sv``, ``770e0eb``) holds the new cases inside ``+test=ring``, ``+test=spi`` and ``+test=i2c``, each with an explicit check of its outcome besides the comparison with the model. On the RTL before the mends (``062867e``, with the locked model) those three runs fail on the new checks alone, on both revisions, and the other nine pass::

    ERROR cycle 36343: trigger within 64 cycles of the one at cycle 36065, after HOLDOFF was raised to 64 (Match and trigger: no trigger while one was raised in the previous HOLDOFF cycles)
    ERROR cycle 60821: no trigger at cycle 59357, the first hit after HOLDOFF was lowered to 40 (HOLDOFF: a write takes effect for the next trigger decision)
    ERROR cycle 18463: slot 0, select active at samples 1 and 2 of word 18439, sampling edge at -1: records none by cycle 18463, expected END 0 (Processing order within a word)
    ERROR cycle 8893: slot 0, SDA low at samples 1 and 2 of word 8749, SCL rise at -1: records END 0 FIELD FIELD END 2 for the next transaction, expected FIELD FIELD END 2 (the STOP returns the decoder to WAIT_START, so the next START is no repeated START)

The SPI run stops at the bench's limit of 20 mismatches during the pulse cases, so the gap case's own message shows only in a scratch build with the limit raised ("records none after the gap, expected FIELD FIELD END 2"). On the mended RTL all 12 runs pass on both revisions (``tb/run.sh`` and ``tb/run.sh --revision b``, 12 passed, 0 failed each).

The floorplan check on the database stitched by the old expression (the same global placement, ``gplace.odb`` of the mended RTL, checked equal by the sum of every instance's place) ends ``floorplan check: 652 checks, 7 missed``, one for each chain (``MISS chain 0 leaves its serpentine over bands at 243 hops``) and one for the utilization. On the new order only the utilization misses.

Scan wire
---------

Flop-to-flop Manhattan distance along each chain, summed, on the same global placement (``scripts/check_floorplan.tcl`` on ``scan.odb``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Old order (um)
     - Serpentine (um)
   * - 0 (slot 0)
     - 903
     - 75,823
     - 20,847
   * - 1 (slot 1)
     - 902
     - 56,231
     - 19,234
   * - 2 (slot 2)
     - 902
     - 65,147
     - 23,541
   * - 3 (slot 3)
     - 902
     - 75,243
     - 22,481
   * - 4 (other ``clk`` flops)
     - 487
     - 57,930
     - 20,119
   * - 5 (``ring_clk``)
     - 483
     - 75,274
     - 15,228
   * - all
     - 4,579
     - 405.6 mm
     - 121.4 mm

Placement with each scan order
------------------------------

The chains are stitched after global placement, so their wire first counts in the repair after placement. The mended RTL was placed twice to the tree stage from the same global placement, once with the old expression (a copy of ``5b534dd`` with the sort line reverted, ``make build/flow/post_cts.odb``) and once with the serpentine (build ``d1``). The placement estimates see little of the difference. Slack in ns at the slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Order
     - WNS
     - Stage 6, slots 0 to 3
   * - detailed placement
     - old
     - +0.561
     - 0.596, 0.662, 0.609, 0.658
   * - detailed placement
     - serpentine
     - +0.561
     - 0.576, 0.617, 0.650, 0.654
   * - after the tree
     - old
     - +0.562
     - 0.702, 0.701, 0.707, 0.713
   * - after the tree
     - serpentine
     - +0.635
     - 0.701, 0.699, 0.715, 0.730

The old order was not routed with the mended RTL. The routed comparison is with release 2.0's build ``r2`` (the RTL before the mends, chains in x order), whose layout stages repeat exactly.

Build ``d1``
------------

``SIGNOFF_RECORD=1 make signoff`` in the working checkout with an empty build folder, 12 threads, started at 20:40 on 2026-12-24 at ``5b534dd``. The bench's cases (``770e0eb``) and a sentence of the specification (``830b215``) landed during the layout stages; neither is an input of a flow stage. Synthesis gave digest ``1de18c5d...`` (30,864 cells at synthesis, against 30,439 logic cells in release 2.0's sign-off count). Stage times: global placement 304 s (beside the placement of the old order), global route 311 s, detailed route 760 s, ECO rounds 1,198, 801 and 826 s. Global route ended with no overflow and detailed route with 0 violations.

Revision A, flow's figures and the project's stage-6 check (ns, slow corner):

.. list-table::
   :header-rows: 1

   * - Point
     - ``r2`` (release 2.0)
     - ``d1``
   * - after the tree: WNS, hold
     - +0.527, +0.030
     - +0.635, +0.029
   * - global route: WNS, stage 6
     - not kept
     - +0.452; 0.618, 0.668, 0.665, 0.527
   * - extraction after detailed route: WNS, hold
     - -0.677, -0.061
     - +0.051, -0.043
   * - after round 1 (with fill)
     - +0.125
     - +0.612 (+0.299)
   * - after round 2 (with fill)
     - +0.257
     - +0.548 (+0.246)
   * - final round (with fill)
     - +0.287 (+0.182)
     - +0.573 (+0.260)
   * - stage 6 on the final database
     - 0.704, 0.292, 0.895, 0.801
     - 0.902, 0.997, 0.927, 1.023
   * - stage 6 with fill
     - 0.583, 0.182, 0.836, 0.759
     - 0.820, 0.946, 0.861, 0.981

Revision B on it (``make eco-b``): the patch added 264 cells and removed 162; the flow's extraction read -0.137 ns after the patch (-0.280 ns with fill), +0.008 ns after round 1 (-0.134 ns with fill) and +0.161 ns after round 2 (+0.037 ns with fill, hold +0.039 and +0.047 ns). Both views met, so no extra round ran, and ``revb_best`` kept the last round. Stage 6: 0.161, 0.238, 0.368, 0.204 ns (release 2.0: 0.220, 0.008, 0.341, 0.154 ns). ``scripts/check_frozen_b.tcl``: 330 added, 24 resized, 12 moved, 162 removed, 18 antenna diodes, 372 touched against 400.

The gain shows only once routed. At placement and after the tree, ``d1`` reads within about 0.1 ns of ``r2``, and the two scan orders of the mended RTL read alike. After detailed routing the extraction reads +0.051 ns on ``d1`` against -0.677 ns on ``r2``, and slot 1's stage 6 ends at 0.997 ns against 0.292 ns. The scan hops hang on the functional Q nets of the stage-6 loop's flops, and in x order each hop ran north and south through the congested west arm, where release 2.0's worst stage-6 path had a ``sg13g2_nand3_1`` driving 46 fF over 250 um. How much of the gain is the scan order and how much the mended RTL was not separated, since the old order was not routed with the mended RTL.

Still missed: ``clk`` skew at slow 376 ps (A) and 377 ps (B) against 300 ps, utilization after placement 55.85% against 53% +- 2, 28 cells in hand in revision B against the grade's 50, and slot 3's configuration leaves with 7 free places in revision B.

With the kit's fill at 1.0 um tied to ground (``scripts/fill_trial.sh``, in ``scripts/signoff.sh``), revision A keeps setup +0.260 ns and hold +0.054 ns, stage 6 0.820, 0.946, 0.861, 0.981 ns, and revision B setup +0.037 ns and hold +0.047 ns, stage 6 0.037, 0.125, 0.282, 0.113 ns; the command's timing group passes on both filled copies. ``scripts/signoff.sh`` ended ``signoff.sh: 13 passed, 3 failed`` (3 h 06 min for the whole ``make signoff``): revision A's floorplan check (utilization 55.85%) and clock report (``clk`` skew 376 ps), and revision B's clock report (skew 377 ps, slot 3 with 7 free places on its configuration leaves).
