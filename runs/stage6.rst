Stage-6 slack at placement
==========================

Stage 6 of each slot, the bit timing and the frame decoder, is a loop that must close in one cycle. The specification's Budgets section asks revision A to keep at least 0.6 ns of stage-6 slack at the slow corner, or the clamp's delay measured on the trial of revision B if that is more. This record covers the restructured loop, the trial of revision B at placement and the cells that revision B adds.

Cause
-----

In the RTL at ``e77c36e`` the counts after a synchronizing edge passed two 21-bit additions in series: the count wrapped past a sample point (count plus N - 8), then the shift through one adder for both directions. The flow maps with ABC's area script, which rebuilds every adder as a ripple carry, so the worst path ran from the copy of the sample point through the position compare, the base select and about 25 ``nand2`` and ``nand3`` cells of carry chain into ``lag_less[20]``. On the synthesized netlist without wires stage 6 had 0.64 to 1.02 ns, and after detailed placement -0.10 to 0.42 ns::

    place_stage6_slot0_slack_ns 0.108
    place_stage6_slot1_slack_ns -0.100
    place_stage6_slot2_slack_ns 0.419
    place_stage6_slot3_slack_ns 0.148

Fix
---

The whole error puts the phase at 0 on the edge, so for every shift that is not clamped the counts are now set directly from SP and the edge position, with no adder. The step adder only applies shifts of whole 16-sample steps below 4096, which is the only kind that revision B's clamp leaves. Revision B's patch therefore drives the step count from SJW and the step select from its compare, and no longer puts the compare and a select in front of the adder. The step adder adds bits 11 to 4 in 4-bit blocks summed for both carries and takes bits 20 to 12 from the base or the base plus or minus 1.

The counts past a sample point in the word are constants plus the point position, from registered constants. Lag less 8 is no longer a register and is counted down from lag in 4-bit blocks, with the sign of the shift taken from a zero test. The block sums, the count-downs and the step count and select are ``keep`` nets, because ABC otherwise folds carry selects back into ripple chains. Three inverted copies of the sample point drive the base select, the shift and the sync decision, so that no select fans out to every count bit. In the frame decoder the sync states after a sampled bit are decoded directly instead of from the full next state, the field counter counts in kept blocks, and the configuration is copied into local registers.

Results
-------

All runs used the flow scripts and constraints of ``e77c36e`` in a copy of the checkout at 4 threads. Synthesis figures are the flow's netlist timed without wires (ideal clock, 5% derate, 0.22 ns uncertainty). The restructured RTL sets a 1180 um die, where ``flow/scripts/pdn.tcl`` stops with ``[ERROR PDN-0179] Unable to repair all channels``, so the runs of the restructured RTL used the next height that passes, 2368 x 1184 um, for both revisions.

.. list-table:: Stage-6 slack at the slow corner (ns), slots 0 to 3
   :header-rows: 1

   * - Run
     - RTL
     - Synthesis
     - Detailed placement
   * - revision A before
     - ``e77c36e``
     - 0.91, 0.64, 0.90, 1.02
     - 0.11, -0.10, 0.42, 0.15
   * - revision B before
     - ``e77c36e`` and its patch
     - -0.14, -0.28, -0.46, -0.19
     - not run
   * - revision A after
     - ``6230a7b``
     - 1.66, 1.72, 1.60, 1.59
     - 0.48, 0.03, 0.46, 0.77
   * - revision B after
     - ``6230a7b`` and the patch of ``178ac5c``
     - 1.61, 1.43, 1.85, 1.94
     - 0.51, 0.08, 0.45, 0.58

.. list-table:: Synthesized cells, counted after ``remove_buffers`` as the floorplan stage counts them
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Cell area (um2)
   * - revision A before
     - 28,273
     - 4,321
     - 419,359
   * - revision A after
     - 27,459
     - 4,541
     - 420,571
   * - revision B after
     - 28,170
     - 4,573
     - 427,320

Revision A loses about 200 cells per slot and gains 55 flops per slot (the three point copies, the configuration copies and the bit constants), for 0.3% more cell area.

At synthesis the restructure gains about 0.6 to 1.1 ns, but detailed placement keeps only part of it. The resize stage repairs setup only up to zero slack, so a stage-6 path that is not negative after ``repair_design`` keeps the small cells that ABC chose, and with placed wires those cells cost about as much as the logic that was removed. Five intermediate versions of the same structure gave worst slots of 0.25 to 0.52 ns, and small changes to the netlist move a slot by 0.3 ns or more from run to run. The 1.0 ns goal is not met at placement in any slot.

As a trial in the copy only, ``repair_timing`` was run with ``-setup_margin 1.0``. It resized 46 cells and added 10 buffers, and stopped with 319 of 4,937 endpoints still inside the margin. Stage 6 then keeps 0.62, 0.66, 0.68 and 0.77 ns, and the whole design 0.62 ns, limited by the step adder's path. The RTL of ``e77c36e`` with the same margin reaches 0.44 to 0.88 ns. Stage 6 keeps its slack through placement only with both the restructured RTL and a repair margin in the flow.

Revision B
----------

The trial of revision B ran the same flow to detailed placement with the patch applied and revision A's die. Its stage-6 slack is 0.51, 0.08, 0.45 and 0.58 ns, so the clamp's delay, revision A's slack less revision B's, is -0.03, -0.05, 0.02 and 0.19 ns per slot. That is within the run noise, and the 0.6 ns floor is the one that applies to revision A. The unit estimate of ``tests/unit/loop_timing.sh`` puts the clamp at 0.24 ns, against 0.93 ns before the restructure.

The flow's count gives revision B 711 cells more than revision A, which is over the 400-cell limit. Most of it is ABC mapping the whole flat netlist differently, not the patch. With the bit timing kept as its own module in synthesis, the module grows by 107 cells per slot and the rest of the design by 15, 32 of which are the SJW flops, for 443 in all. Synthesized alone, the patch's own logic (the compare, the class gate and the select) is 66 cells against the 17 that it replaces, so the patch adds about 50 cells per slot in the bit timing and 18 in the slot's register, about 270 in all. The ECO on revision A's routed database adds only that logic, so the 100 cells kept in hand hold on that count but not on the flow's.

Checks
------

The unit bench (``tests/unit/run.sh``, 13 steps) and the top-level bench (``bash tb/run.sh``, 12 runs, and ``bash tb/run.sh --revision b``, 12 runs) pass at ``178ac5c``, as do ``bash tb/reset_x.sh`` and ``signoff run --only design,bench``. A random co-simulation outside the repository compared the loop at ``e77c36e`` with the new loop cycle by cycle, over 200 episodes of revision A and 100 of revision B with N of 16 and more and SP from 8 to N, and found no mismatch in fields or events.

Not checked or failed
---------------------

* Revision A stays below 1.0 ns at placement in every slot, and below 0.6 ns in every slot but slot 3.
* The die that the restructured RTL sets, 2360 x 1180 um, fails the power grid with ``pdn.tcl`` at ``e77c36e``, as does a height of 1188 um, while 1176, 1178, 1182 and 1184 um pass.
* The new counts rely on SP of at least 8 and N of at least SP. Outside those limits, where the interface leaves the behaviour untested, they can differ from the RTL at ``e77c36e``.
* The mutant run at ``6230a7b`` leaves survivors in the new decode of the sync states and in the upper bits of the count-down, which the top-level bench does not reach (bits longer than 32,768 samples, or that protocol in that slot).
* No run went past detailed placement, and the newer constraints and clock-tree stages of the flow were not used.
