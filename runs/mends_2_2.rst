Mends of two END records in one word and of SPI bits with select inactive
=========================================================================

Two defects of release 2.1's RTL, found against the interface, were mended on the main line, and both revisions of the 150 MHz grade were laid out again from an empty build folder in one ``make signoff`` (build ``e1``).

The defects
-----------

Two END records of one word. The decoder carried one END flag and one END word per word. In I2C, a STOP that followed a repeated START in the same word set the flag again and replaced the word, in the edge block without a bit, in the after-bit block and in the fresh-bit path, so the END of the transfer that the START ended was lost and no LOST record counted it. The decoder now keeps the first END's field count and raises a second flag (``evt_second``), an END with no fields, which stages 7 to 9 carry to the record writer. The writer commits it one edge after the first END, and drops and counts it when the word also has a field, because that third record is due with the second (``9aea0de``). The writer forms the next lost count for an idle and for a granted edge ahead of the drain's grant, with a third kept sum for three dropped records, so that the grant still selects only between finished values (``117af57``).

SPI bits with select inactive. The bit timing gave the decoder every SPI sampling edge as a bit, and the decoder took its transfer state for the select level. The two differ once a second select edge of one kind in a word is not seen, since only the first rise and the first fall of a lane in a word reach the decoder. A bit is now valid only when the filtered select is at its active level at the sample of the sampling edge (``9aea0de``).

Tests that fail before the mends
--------------------------------

The bench holds the new cases inside ``+test=i2c`` and ``+test=spi`` (``9a44081``), each with an explicit check of its outcome besides the comparison with the model. On the RTL before the mends (``04d553e``, with the locked model and the new bench) both runs fail on both revisions, on the new checks alone::

    ERROR cycle 9257: slot 0, repeated START and STOP in word 9225, SCL high: records FIELD END 0 by cycle 9257, expected FIELD END 1 END 0 (I2C, Records)
    ERROR cycle 9431: slot 0, repeated START and STOP in word 9399, the ninth bit at sample 0: records FIELD END 0 by cycle 9431, expected FIELD END 1 LOST 1 (I2C, Records)
    ERROR cycle 19977: slot 2, select inactive at samples 0, 1 and from 4 of word 19909, active at 2 and 3, then 5 sampling edges: records FIELD END 1 FIELD, expected FIELD END 1 (no bit is taken while select is inactive, SPI)

The same lines come for every slot. The I2C variant with a bit between the START and the STOP is hidden there by the bench's stop at 20 mismatches, and the variant from WAIT_START does not run. On the mended RTL all 12 runs pass on both revisions (``tb/run.sh`` and ``tb/run.sh --revision b``, 12 passed, 0 failed each).

The mutant check on the mended RTL and the bench of ``9a44081`` (``signoff run signoff/sbd_150.toml --only mutants -j 3``) passed its thresholds but left survivor 110, bit 4 of ``lost_count`` inverted in the new sum for three dropped records (slot 2). No case dropped three records at one edge. ``+test=records`` now ends both of its stream-stopped I2C phases with a word holding a field, a repeated START and a STOP, followed by a START and a STOP in the next word (``a0c8b27``). Its LOST records must count 25 (282 sent, 257 kept) and 65535. A copy of the RTL with that mutation in slot 2 fails ``+test=records``::

    MISMATCH cycle 42801 record: expected valid 1 data 58000019, got valid 1 data 58000009
    ERROR cycle 42816: slot 2 LOST record counts 9, expected 25

With the extended bench, ``signoff run signoff/sbd_150.toml --only lock,design,bench,coverage,mutants -j 3`` passed: 27 of 30 in ``all`` and 18 of 20 in ``control``, survivors 16, 25, 27, 100 and 108, the same sites as release 2.1's 16, 23, 25, 98 and 106 (runs/mutants.rst). Lines 99.89% (895 of 896), branches 99.37% (474 of 477).

Stage 6 of one slot's loop
--------------------------

``tests/unit/loop_timing.sh`` maps one slot's stages 4 to 6 as the flow does and times them at slow. The SPI gate adds a select-level mux to ``bit_valid``, which settles last in the decoder.

.. list-table::
   :header-rows: 1

   * - RTL
     - Revision A (ns)
     - Revision B (ns)
   * - ``04d553e`` (release 2.1)
     - +1.860
     - +1.888
   * - ``9aea0de``
     - +1.837
     - +1.914

The unit test of the loop (``tests/unit/run.sh``) gives 15 passed on both revisions, and ``make proofs`` passes all five proofs on the mended RTL with the mutant patches redrawn on it (``0965fe7``), while ``make proofs-case`` fails its three cases as it must.

Build ``e1``
------------

``SIGNOFF_RECORD=1 make signoff`` in the working checkout with an empty build folder, 12 threads, started at 02:06 on 2026-12-25 at ``4ff6e8a``. The bench's cases (``9a44081``, ``a0c8b27``), the documents' sentences (``0b521bf``) and the mutant patches (``0965fe7``) landed during the layout stages; none is an input of a flow stage, and the sign-off runs read the bench of ``a0c8b27``. Synthesis gave digest ``e9a20db3...`` at the first attempt (40,138 cells in the synthesis report against 38,802 in ``d1``; 31,706 by the command's count against 30,862). Stage times: global placement 283 s, global route 299 s, detailed route 710 s, ECO rounds 948, 1,023 and 757 s. Global route ended with no overflow and detailed route with 0 violations. The whole make took 2 h 53 min.

Revision A, flow's figures and the project's stage-6 check (ns, slow corner):

.. list-table::
   :header-rows: 1

   * - Point
     - ``d1`` (release 2.1)
     - ``e1``
   * - detailed placement: WNS, stage 6
     - +0.561; 0.576, 0.617, 0.650, 0.654
     - +0.554; 0.632, 0.616, 0.700, 0.686
   * - after the tree: WNS, hold
     - +0.635, +0.029
     - +0.618, +0.030
   * - global route: WNS, stage 6
     - +0.452; 0.618, 0.668, 0.665, 0.527
     - +0.160; 0.618, 0.581, 0.687, 0.636
   * - extraction after detailed route: WNS, hold
     - +0.051, -0.043
     - +0.228, -0.075
   * - after round 1 (with fill)
     - +0.612 (+0.299)
     - +0.363 (+0.140)
   * - after round 2 (with fill)
     - +0.548 (+0.246)
     - +0.673 (+0.484)
   * - final round (with fill)
     - +0.573 (+0.260)
     - +0.687 (+0.467)
   * - stage 6 on the final database
     - 0.902, 0.997, 0.927, 1.023
     - 0.908, 0.796, 0.878, 0.935
   * - stage 6 with fill
     - 0.820, 0.946, 0.861, 0.981
     - 0.856, 0.743, 0.830, 0.880

Global route's worst path ran from slot 2's ``pending`` flop through the slots' local grant to the read enable of slot 2's record memory (``B_MEN``), with a ``sg13g2_nand2_2`` driving 0.227 pF. The ECO rounds repaired it, and the routed extraction read better than ``d1``'s before them. Slot 1's stage 6 ends 0.2 ns below ``d1``'s and 0.196 ns above the reserve.

Revision B on it (``make eco-b``): the patch added 264 cells and removed 161; the flow's extraction read +0.041 ns after the patch (-0.077 ns with fill), +0.173 ns after round 1 (+0.030 ns with fill) and +0.223 ns after round 2 (+0.100 ns with fill, hold +0.040 and +0.048 ns). Both views met, so no extra round ran, and ``revb_best`` kept the last round. Stage 6: 0.339, 0.223, 0.459, 0.331 ns (``d1``: 0.161, 0.238, 0.368, 0.204 ns); with fill 0.233, 0.100, 0.345, 0.226 ns. ``scripts/check_frozen_b.tcl``: 341 added, 15 resized, 8 moved, 161 removed, 11 antenna diodes, 367 touched against 400 (33 in hand, the grade asks 50).

``scripts/signoff.sh`` ended ``signoff.sh: 13 passed, 3 failed``, the same three as in ``d1``: revision A's floorplan check (utilization 56.25% after scan replacement, 55.85% in ``d1``) and clock report (``clk`` skew 367 ps at slow against 300 ps), and revision B's clock report (skew 367 ps, slot 3 with 7 free places on its configuration leaves against revision A's bound of 8). Both full runs passed (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed``), and so did the ``--release`` runs of both revisions (README, Status). The scan chains' flop-to-flop wire is 117.8 mm.

The density rules on the filled GDS (``FILL_DRC=1``, run after the sign-off runs) find one Metal2 window wholly inside the outline at 24.50% (A) and 24.52% (B) against 25%, which ``d1`` did not have (runs/density.rst). Not run on ``e1``: ``make grade-proofs`` and ``make boundary-proof``, which hold only at ``680c2b0`` since the mends changed the units they compare.
