Clock tree at 150 MHz
=====================

Release 1.3's tree put 2.2 to 2.5 ns of insertion delay on ``clk``. At 6.666 ns that delay is charged 5% on each side of every path that does not share it, so the tree stage was rebuilt for the 150 MHz grade. Every trial started from the placed database of the 6.666 ns build at ``5eeeb84`` (``place.odb``) and was judged after the tree stage and the post-tree repair, with placement estimates, by the tree stage's report, the post-tree timing report and the clock report without ``CHECK_SPEF``. The tree of ``5eeeb84`` was rebuilt from the same database and gave the same figures.

Cause
-----

In the first balance round of ``5eeeb84`` slot 3's branches were the latest (0 to 286 ps early) and every other branch was 250 to 1005 ps early, so slot 3 set the insertion and the rest was padded up to it. The launch clock of a slot 3 stage-6 flop shows where the time went::

    0.200  clk (in)
    0.446  clk_trunk_1/X (sg13g2_buf_16)
    1.447  clk_tap_slot3_6/X (sg13g2_buf_16)
    1.738  clock_pad_0/X (sg13g2_buf_4)
    1.913  gen_slot[3].u_slot.u_slot_gate.u_cell_branch_1/GCLK (sg13g2_slgcp_1)
    2.470  gen_slot[3].u_slot.u_bit_timing.ahead[20]$_DFF_PN0_/CLK

The pin's driver and the first trunk buffer, which drives five chains, took 0.45 ns. Six tap buffers 300 um apart took 1.0 ns, since at the slow corner a ``sg13g2_buf_16`` costs more than the 300 um of wire it drives. The last tap drove all seven of slot 3's branch drivers on one net. The copy that set the target stands at x 746, so its clock ran 870 um back west on that net and its gate read 0.43 ns. Below each gate the builder's levels branch in two, so 110 to 200 flops took four or five levels of 0.12 to 0.16 ns. The SRAM pins hung near the hub on 1.7 mm wires, so slot 3's 1P and its 2P read port led by only 0.588 and 0.577 ns, and the clock report already failed on that database.

The farthest SRAM pin now sets the floor. Slot 3's pattern memory is about 2.2 mm of clock wire from the pin, and on a spine with no other load it is reached in 1.14 to 1.23 ns, including its gate. With 0.7 ns of lead kept for it, the registers cannot average much below 1.9 ns.

Fix
---

1. Below each branch driver the script builds its own levels. The flops are cut into leaves of at most 5 (``leaf_sinks``) by halving each group across its wider side, and every level above takes at most 8. A gate drives one ``sg13g2_buf_16``, which drives up to 8 ``sg13g2_buf_16`` mids, which drive ``sg13g2_buf_8`` leaves. A branch of up to 320 flops has three levels below its gate.
2. Each clock has a spine from its pin to each region (slots 0 to 3 and shared) and to the SRAM pins of each side, with a ``sg13g2_buf_16`` every 600 um (``trunk_step``). A branch driver hangs on its own region's spine at the buffer that reaches it by the shortest way, and of two ways within 150 um it takes the later one. All of a slot's gate copies thus share that slot's spine. The SRAM spines are driven from the port itself and carry nothing else.
3. A slot's stage 6 (bit timing and frame decoder) and the edge filters that feed it, 373 flops, stay on the slot gate itself, with leaves of 6 (``stage6_leaf_sinks``) so that they keep three levels. Their paths now part below the gate. The trigger combine's 52 flops get a root buffer of their own.
4. The balance target is the latest branch or the latest SRAM pin plus 0.7 ns, whichever is later (``sram_lead_give``). The balance now takes a delay buffer out where a branch ends more than 70 ps late, and it balances an arrival that leans 5% towards the fast corner (``fast_weight``), because a branch near the pin is mostly delay buffers and speeds up more at the fast corner than a branch of long wire.

The same flop's launch clock on the new tree::

    0.091  clk (in)
    0.267  clk_spine_root/X (sg13g2_buf_16)
    1.071  clk_spine_slot3_4/X (sg13g2_buf_16)
    1.182  clk_hang_1_1/X (sg13g2_buf_16)
    1.390  gen_slot[3].u_slot.u_slot_gate.u_cell/GCLK (sg13g2_slgcp_1)
    1.957  gen_slot[3].u_slot.u_bit_timing.ahead[20]$_DFF_PN0_/CLK

Trials
------

.. list-table:: Tree stage at slow, placement estimates
   :header-rows: 1

   * - Trial
     - ``clk`` mean (ns)
     - Latest branch, latest SRAM pin (ns)
     - Outcome
   * - taps at each region's centroid, a leg of buffers from the tap to each branch driver
     - 2.365
     - 2.376, 1.595
     - the hub and tap nets each drove eight long wires (330 fF), so a 600 um step took 0.40 to 0.45 ns
   * - taps at the corner of each region's box, first buffer of every chain at its branch point
     - 2.131
     - 1.937, 1.446
     - the SRAM pins set the target
   * - one spine along the south band and one into the west arm
     - 2.048
     - 1.887, 1.363
     - loaded spine stages took 0.25 to 0.30 ns against 0.21 ns unloaded
   * - the same, branches joining the spine wire at its nearest point
     - not judged
     - 2.029, 1.432
     - a load part way along a 600 um wire sees its resistance
   * - a spine for each region and for the SRAMs of each side
     - 1.916
     - 1.917, 1.229
     - ``clk`` skew 244 ps slow, 292 ps fast
   * - balance on the mean of slow and scaled fast arrivals
     - 1.969
     - 1.955, 1.229
     - ``clk`` skew 372 ps slow, fails
   * - delay buffers taken out where late, 5% towards fast
     - 1.920
     - 1.921, 1.229
     - skew 211 and 227 ps, but stage 6 of slot 1 fell to 0.430 ns (below)
   * - stage 6 and the edge filters on one gate, leaves of 6 (this commit)
     - 1.961
     - 1.960, 1.229
     - kept

With only bit timing and frame decoder on the stage-6 gate, the worst stage-6 paths ran from an edge filter on another branch, which parted from the capture at the spine root. Slot 1 read 0.430 ns, launched at 2.070 ns and captured at 1.851 ns with 0.059 ns of pessimism removed. With the edge filters on the same gate the removed pessimism is 0.163 to 0.190 ns.

Results
-------

Both columns are the post-tree database of a run from floorplan at 6 threads, judged with placement estimates. The clock report gives skew, leads, leaves and free places.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``5eeeb84``
     - This tree
   * - ``clk`` insertion at slow, mean (ns)
     - 2.249 to 2.493, 2.396
     - 1.854 to 2.070, 1.961
   * - ``ring_clk`` insertion at slow, mean (ns)
     - 2.159 to 2.379, 2.200
     - 1.398 to 1.698, 1.480
   * - ``clk`` skew slow / fast (ps)
     - 243 / 228
     - 217 / 276
   * - ``ring_clk`` skew slow / fast (ps)
     - 220 / 131
     - 300 / 135
   * - SRAM leads at slow (ns)
     - 0.577 to 0.881, 2 off
     - 0.737 to 0.913
   * - Leaves ``clk`` / ``ring_clk``, over 6 sinks
     - 946 / 98, 0
     - 804 / 98, 0
   * - Free places on configuration leaves, each slot
     - 21
     - 15
   * - Free places on stage-6 leaves, slots 0 to 3
     - 148, 137, 96, 194
     - 5, 5, 4, 5
   * - Clock report
     - FAIL (2 SRAM leads)
     - PASS
   * - Branches, delay buffers
     - 35, 135
     - 28, 102
   * - Clock buffers ``clk`` / ``ring_clk`` after the repair
     - 1,599 / 225
     - 1,050 / 138
   * - Post-tree WNS, hold WNS (ns)
     - 0.578, 0.030
     - 0.375, 0.031
   * - Hold buffers
     - 341
     - 158
   * - Stage 6, slots 0 to 3 (ns)
     - 0.690, 0.578, 0.682, 0.682
     - 0.698, 0.601, 0.719, 0.683
   * - Pessimism removed on those paths (ns)
     - 0.213, 0.108, 0.099, 0.138
     - 0.163, 0.190, 0.165, 0.183
   * - Slot hits into the trigger combine, slots 0 and 1 (ns)
     - 0.703, 0.678
     - 0.874, 0.900
   * - Drain into slot 3's record writer (ns)
     - 0.853
     - 0.375

No clock net breaks a slew, capacitance or fanout limit after the repair.

Open
----

- Nothing was routed or extracted. The release's tree moved its leads by -0.07 to +0.30 ns and its ``clk`` skew from 233 to 273 ps at slow from the tree stage to the route, so the fast skew of 276 ps is the figure to watch once this tree is routed.
- The post-tree WNS is now the drain into slot 3's record writer pointers, 0.375 ns against 0.853 ns. Its clocks are 0.03 ns worse than before. The rest is the repair's outcome, since the path keeps an ``o21ai_1`` and a ``nand4_1`` on 40 fF wires at 0.54 and 0.68 ns. This class is already on the grade's list of RTL work.
- The trigger path shares less clock than before. The slots' matches and the combine hang on different spines, which part at the spine root (0.025 ns of pessimism removed, 0.042 ns before). Its slack still rose by about 0.2 ns, because the insertion is shorter and the two ends arrive closer together.
- The stage-6 leaves keep 4 or 5 free places in each slot, against 2 needed and 96 to 194 before. Revision B adds no flop there, but any later change that does would need a leaf of its own.
- The insertion is 1.96 ns, not 1.8 ns. On the kit's clock wire estimates slot 3's pattern memory pin was reached at 1.22 ns at best, on a spine with no other load, and the registers are held 0.7 ns after it. The latest register branch, slot 3's stage 6, arrives at 1.96 ns on its own.
- Revision B's ECO, the fill trial and the sign-off command were not run on this tree. The clock trim of the timing ECO was not run either.
- The specification's tree plan and measured figures still describe the previous tree.

Routed trial
------------

The spine tree was laid out with the grade's RTL of ``b06996b`` as trial ``t4`` (8 threads), beside ``t3``, which has the same RTL on release 1.3's tree. At global route a few of its leaves already carried long wires: the drain's ``last_grant[2]`` got its clock at 2.788 ns with a 0.711 ns slew at slow, behind a ``sg13g2_buf_8`` leaf loaded with 0.322 pF and six delay buffers ahead of the shared region's root, and three more clock pins in slot 1 read 0.27 to 0.39 ns. Stage 6 read 0.065, 0.319, 0.113 and 0.120 ns at global route (``t3``: 0.472, 0.428, 0.412, 0.384). The timing ECO rounds then did not converge:

.. list-table::
   :header-rows: 1

   * - Flow extraction (ns)
     - ``t3``, release 1.3's tree
     - ``t4``, spine tree
   * - after detailed routing
     - -0.997
     - -0.953
   * - after ECO round 1
     - -0.002
     - -0.510
   * - after ECO round 2
     - -0.097
     - -0.422
   * - after the last round
     - +0.004
     - stopped

``t4`` was stopped after the second round, and the grade keeps release 1.3's tree (``5dc843b``). The spine tree's leaves need a diameter bound that holds on routed wires before it can be tried again; its insertion of 1.96 ns therefore stays an open target of the grade.

Leaves on routed wires
----------------------

The first routed trial of this tree failed at global route. Four clock pins read over 0.25 ns of slew at slow, and the worst launched the drain into slot 3's record writer 0.8 ns after the mean::

    2.788  u_record_drain.last_grant[2]$_DFFE_PN0P_/CLK   slew 0.711 ns
           behind clock_tree_749 (sg13g2_buf_8), 0.322 pF
    groute_wns_ns -0.020
    groute_hold_wns_ns -0.342

That leaf held four of slot 1's record writer flops at y 593 to 601 um and the drain flop at y 404 um, with the slot 1 SRAM row between them. Its driver, a mid of ``clk_root_2``, also drove leaves on both sides. The free flops of the shared branches were split by k-means on distance alone, so ``clk_root_2`` took the drain and the line select in the southwest corner together with 28 record writer flops north of the row, and ``clk_root_4`` took slot 0 and 1 flops north of the row with slot 2 and the global segment south of it. The levels below then cut each group by count, which let one far flop join a leaf. On placement estimates such a net looks 200 um long, but no clock wire can cross an SRAM row, so the router took it around through the west channel or the inner-corner gap. Of the trial's 870 leaves, 12 reached across a row and 61 more spanned over 150 um on one side.

The script now sorts every group by its side of the middle rows before it cuts it. The branches are split on each side, and a branch wider than 800 um (``branch_span``, width plus height) is split again. This now puts the ring reset synchronizer in a branch of its own, where before it was 800 um from its root. Each level below a branch keeps to one side, with leaves within 150 um (``leaf_span``) and mids within 600 um (``level_span``, the spine's buffer step). A level that the span would leave no smaller is cut by count alone. The shared and ungated flops now make 13 ``clk`` and 8 ``ring_clk`` branches, not 8 and 4. The stage-6 gates have one more level (four), but their leaves are more compact, so the latest branch arrives at 1.932 ns, not 1.970 ns.

.. list-table:: Global route at slow unless marked
   :header-rows: 1

   * - Figure
     - Spine tree, first trial
     - Spans by side
   * - Clock pins over 0.25 ns slew
     - 4, worst 0.711 ns
     - 0
   * - ``clk`` / ``ring_clk`` mean insertion, tree stage (ns)
     - 1.973 / 1.513
     - 1.933 / 1.496
   * - ``clk`` skew slow / fast, post-tree database (ps)
     - not measured
     - 222 / 200
   * - ``ring_clk`` skew slow / fast, post-tree database (ps)
     - not measured
     - 114 / 177
   * - SRAM leads at slow, tree stage (ns)
     - 0.744 to 0.894
     - 0.700 to 0.883
   * - Leaves across a middle row (placement)
     - 12
     - 0
   * - Post-tree WNS, hold WNS (ns)
     - 0.375, 0.031
     - 0.634, 0.031
   * - WNS, hold WNS (ns)
     - -0.020, -0.342
     - 0.404, -0.060
   * - Stage 6, slots 0 to 3 (ns)
     - 0.065, 0.319, 0.113, 0.120
     - 0.404, 0.442, 0.472, 0.406

The clock report passes on the post-tree database, with placement estimates. Every slot keeps 21 to 39 free places on its configuration leaves and 24 to 37 on its stage-6 leaves.

Open
~~~~

- Stage 6 of slot 0 keeps 0.404 ns, against 0.47 ns with release 1.3's tree. Slots 1 to 3 match or beat it. The worst path runs from slot 0's edge filter into ``lag[19]``. It was not traced further.
- Both columns come from the same netlist, but the first trial ran at 8 threads and this run at 4, so the placements differ.
- The skew and SRAM leads were not measured on global-route parasitics. The insertion figures are from the tree stage.
- Nothing past global route was run. Detailed route, the timing ECO rounds, revision B's ECO and the fill trial are still to be run on this tree.
- Two leaves and two mids still have sinks on both sides of y 570 um. They stand in the west channel and the inner-corner gap, where no row lies between them.
