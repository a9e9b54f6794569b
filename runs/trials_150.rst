Trials of the 150 MHz grade
===========================

Each trial is a checkout of the main line with ``clk`` at 6.666 ns, laid out by the project's flow from an empty build folder with the stage threads set to 6 or 8 in the trial's copy of the flow settings (the committed count is 12). Synthesis ran with ``SYNTH_DIGEST=`` since the grade's netlist has no frozen digest yet. The RTL of each trial:

.. list-table::
   :header-rows: 1

   * - Trial
     - RTL
     - Tree
   * - ``t0``
     - release 1.3's units (main line at ``5eeeb84``)
     - release 1.3's
   * - ``t1``
     - frame decoder with registered permissions decoded from the chosen next state, bit timing with lag less 8 as a register, both-way step adders and the step decision last
     - release 1.3's
   * - ``t2``
     - ``t1`` with the permissions decoded per next-state candidate, plus the trigger and drain paths (runs/paths_150.rst)
     - release 1.3's
   * - ``t3``
     - ``t2`` with release 1.3's bit timing (the RTL of ``b06996b``)
     - release 1.3's

Synthesis and placement
-----------------------

Slack is at the slow corner in ns on the flow's placement estimates. Global placement is before any repair, so it shows the logic and the placement; after the resize stage every trial is repaired towards the flow's 0.7 ns setup margin, and the figures bunch near it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells at synthesis
     - Cell area (um2)
     - Global placement, WNS
     - Global placement, stage 6 slots 0-3
     - Detailed placement, stage 6
     - After the tree, stage 6
     - Global route, WNS and stage 6
   * - release 1.3
     - 28,617
     - 428,244
     -
     -
     -
     -
     -
   * - ``t0``
     - 28,617
     - 428,244
     - -0.893
     - -0.278, -0.893, 0.311, -0.531
     - 0.600, 0.591, 0.658, 0.633
     - 0.690, 0.578, 0.682, 0.682
     - 0.003; 0.189, 0.147, 0.202, 0.209
   * - ``t1``
     - 32,158
     - 465,755
     - -1.549
     - -1.216, -1.549, 0.291, 0.058
     - -0.143, -0.464, 0.258, -0.085
     - not run
     - not run
   * - ``t2``
     - 32,892
     - 475,034
     - -2.259
     - -0.725, -2.259, -0.013, -0.267
     - 0.250, -0.667, 0.521, 0.643
     - not run
     - not run
   * - ``t3``
     - 30,377
     - 445,270
     - -0.717
     - -0.547, -0.717, 0.183, 0.165
     - 0.554, 0.602, 0.633, 0.640
     - 0.661, 0.695, 0.689, 0.675
     - 0.384; 0.472, 0.428, 0.412, 0.384

``t1``'s worst paths ran from slot 1's edge position through the sync decision and the decoder's chosen next state into the new permission registers (-0.464 ns after repair), because the decode of the permissions then followed the next state. ``t2`` decoded the permissions for each candidate and let the bit's valid flag select last, which removed those paths, but slot 1's loop still lost 1.4 ns against ``t0`` before repair: its worst path ran from the edge position through the shift measure and four large buffers of a wire inside the west arm into the step adders that ``t1`` had doubled. With release 1.3's bit timing (``t3``) the loop is the best of the four before repair, and the grade's first synthesis counts 30,377 cells, 1,760 (6%) more than release 1.3's 28,617, for 4% more cell area.

Routed trial of ``t3``
----------------------

``make gds`` went on from ``t3``'s global route (6 threads: detailed route 1,079 s, the three ECO rounds 1,238, 1,272 and 1,402 s). The flow's extraction read -0.997 ns after detailed routing and +0.004 ns after the last round, with hold at +0.032 ns. ``signoff run signoff/sbd_150.toml --only timing -j 3``::

    FAIL  clocks       14 of 16 items passed, 161 s
            fail slew/func/typ_1p20V_25C: 395.87 ps (at most 150), gen_slot[3].u_slot.u_record_writer.read_data[31]$_DFF_P_/CLK; 2 of 4566 pins over
    figures: period_ns=6.666 setup_slack_ns=0.004232 hold_slack_ns=0.031591

Every setup and hold path is met, and two clock pins of slot 3's record writer break the clock slew limit on release 1.3's tree. ``scripts/stage6_slack.tcl`` gives stage 6 as 0.513, 0.758, 0.773 and 0.724 ns, against release 1.3's 0.117, 0.121, 0.206 and 0.089 ns at this period, so the RTL bought 0.40 to 0.68 ns and is still about 0.3 to 0.5 ns short of the 1.0 ns that revision B needs. ``scripts/budget_paths.py`` on the command's slow extraction finds 62 endpoints under 0.4 ns. All but one are the grant's round trip from a writer's pending flag through the drain into another writer (worst +0.004 ns, gen_slot[2]'s pending into gen_slot[3]'s ``port_a_data[10]``: 2.35 ns of logic, 3.11 ns of repeaters on the two long wires, 0.24 ns of unshared clock). The trigger combine and the drain's own registers keep more than 0.4 ns.

Synthesis does not repeat
-------------------------

The grade's netlist of ``5dc843b`` (digest ``f1f6902b...``) was written into the synthesis guard, but the next synthesis of the same commit in trial ``t5`` gave ``5ad1b096...``, and CI's four attempts at ``0bfcedc`` gave four more digests (``7c31720f...``, ``64828431...``, ``7f318f47...``, ``b51c222b...``), so ``make synth`` failed. Release 1.3's RTL gave its frozen netlist in 12 of 14 runs; the grade's RTL has not repeated once. The guard therefore holds no digest on the main line until the cause is traced, and a routed trial or release build of the grade is a build of whatever netlist its synthesis gives.

Cause and fix. Three syntheses of ``57018a8``'s RTL in one checkout gave three digests (``f5546244...``, ``d6a0116a...``, ``49999b0c...``). The netlists are equal up to line 222,923 of 256,009; what differs is the block of buffers that ``insbuf`` puts after the tie cells for the kept wires of the bit timing's step adders (``gen_step[*].upper_more``, ``upper_less``, 141 buffers from one ``sg13g2_tielo``, and one ``gen_less[2].gen_block[4].less`` pass-through per slot): their order, and so the buffers' instance names, changes from run to run. Running the same synthesis under ``setarch -R`` (no address randomization) still gave a new digest each time (``4d68e269...``, ``0acf31bb...``, ``dd7d3a2e...``). With Yosys held to one thread (``YOSYS_MAX_THREADS=1``), fourteen syntheses in two checkouts of different path length (``/var/cache/sbd-150/s1`` and ``s2_longer_path_name``, flow threads 12 and 7, with and without ``setarch -R``) gave one of only two netlists, ``d45c809e...`` (7 runs) and ``60461c2c...`` (7 runs), which differ only in where the slot 3 ``less`` pass-through buffer sits in that block. ``make synth`` therefore runs Yosys on one thread and tries up to eight times for the frozen digest ``d45c809e...``; the cause of the remaining two-way choice was not traced. The builds ``r1``, ``r2`` and ``r3`` below each got ``d45c809e...`` at the first attempt, but CI's flow step (``.ci/run`` with ``env -i`` and an empty ``HOME``, at ``858a5c8``) got ``3a33c168...`` in all eight of its attempts, so the order also depends on the environment.

The set of buffers does not change: in all six netlists kept (three from the default thread count, ``d45c809e...``, ``60461c2c...`` and CI's ``3a33c168...``) the 5,323 ``sg13g2_buf_1`` cells join the same (input, output) net pairs and use the same instance numbers; only which number goes with which pair, and the order of the 154 buffers that follow the tie cells, differs. ``scripts/canonical_buffers.py`` therefore sorts that run of buffers by output and input net and gives them their numbers in rising order; all six netlists then have the digest ``b3a1c807...``. ``make synth`` runs it on the netlist and reads the database again from the sorted netlist, and ``flow/synth_netlist.sha256`` holds ``b3a1c807...``. On a netlist with no tie cell (``/dev/null`` and a two-line empty module) the script ends ``canonical_buffers: FAIL, no tie cell`` with status 1.

Revision B on ``t3``
--------------------

``make eco-b`` on ``t3``'s final database (6 threads, 57 min). The patch left stage 6 at -0.067, -0.179, -0.025 and -0.192 ns on the flow's extraction (revision A's 0.758, 0.758, 0.773, 0.724 ns on the same extraction), and the flow's extraction then read -0.192 ns after the patch, +0.023 ns after round 1 (8 new cells) and +0.026 ns after round 2, with hold at +0.036 ns, so no extra round ran. The flow's count (``revb.txt``): 330 cells added, 9 resized, 0 moved, 163 removed, 61 in hand against 400. The sign-off command's ``frozen`` count, its timing, ``scripts/check_frozen_b.tcl`` and the fill trial were not run on this database.

Placement of slots 0 and 1 on the final RTL
-------------------------------------------

``r1`` (release 1.3's tree) and ``r2`` (the spine tree) are ``make signoff`` builds of ``72594b1`` and of the spine tree on it, side by side at 7 threads each. Both have the same placement, and slot 1's stage 6 read -2.972 ns at global placement, -0.277 ns after the resize stage (slots 0, 2, 3: 0.252, 0.511, 0.657 ns), -0.473/-0.413 ns after the tree stage and -0.542/-0.217 ns at global route. ``r1`` was stopped at detailed routing; ``r2`` went on (detailed route: -0.323 ns, stage 6 0.572, -0.323, 0.907, 0.775 ns).

Cause: slot 1's worst path at global placement (``shift_point_n[0]`` to ``shift_point_n[3]``, read on ``gplace.odb`` with the flow's ``open_stage`` and ``find_timing_paths``) ran from the loop's registers near x = 810-1000 um out to buffers at (477, 590) um and (1360, 590) um and back. Those buffers were added by timing-driven global placement, join no group, and so the exclusive west-arm fence kept them out of the band; the step that then puts every cell on its own side clamped them onto the band's lower edge at whatever x the placer had left them.

Trials from ``r1``'s floorplan (placement only, 7 threads):

* ``p1``: timing-driven placement without keeping its buffers (``-keep_resize_below_overflow 0``). The resize stage then started from -6.1 ns with 4,044 buffers to add and ended at its pass limit with stage 6 at 0.010, 0.015, 0.011, 0.050 ns. Not taken.
* ``p2``: after timing-driven placement, the buffers that the labelling puts on slots 0 and 1 join the fence (1,728 cells), the 680 of them lying outside it are unplaced, and an incremental global placement places them again beside their nets. Global placement: slot stage 6 -0.177, -0.151, -1.007, -1.288 ns (WNS -1.288); after the resize stage 0.639, 0.378, 0.682, 0.629 ns, WNS -0.055 ns on slot 3's SRAM read before the tree gives the SRAM its early clock. Taken (``4fbfd8e``); build ``r3`` was ``make signoff`` of that commit, stopped after the tree stage (stage 6 after detailed placement 0.639, 0.378, 0.682, 0.629 ns, the same as ``p2``) when CI showed that its netlist depended on the environment.

Build ``r4`` (``make signoff`` of ``ec860e5``, 12 threads)
----------------------------------------------------------

Synthesis gave ``b3a1c807...`` at the first attempt, and placement repeated ``p2`` to the last figure (detailed placement: WNS -0.055 ns, stage 6 0.639, 0.378, 0.682, 0.629 ns); after the tree stage WNS +0.316 ns (slot 1's stage 6), stage 6 0.705, 0.316, 0.698, 0.703 ns, hold +0.030 ns. Global routing then ended with congestion (``GRT-0116``, 9,662 overflowing gcell edges: Metal2 3,744, Metal3 2,624, Metal4 2,851, Metal5 443), and ``make signoff`` stopped there. Of the 6,359 reported gcells, 3,360 lie over the notch (x > 1,450 um, y > 620 um), on nets of the slots' ring segments, slot 0's command bus, slot 3's bit length and record capture and one clock-tree net: nets between the west arm and the rest that found the channel and the inner-corner gap full and were pushed over the notch, where no wire may go (release 1.3's final DEF and ``r2``'s detailed route have no route point there). Against ``r2``'s placement, cell area per 100 um bin rose by 2,000 to 5,000 um2 along the band's west and east ends and fell by about 1,000 to 2,000 um2 in most bins south of it: the incremental global placement of ``p2`` re-placed every cell, not just the 680 buffers.

Trials after ``r4``
-------------------

* ``p3`` (12 threads, from ``r4``'s floorplan): instead of the incremental placement, only the 680 buffers left outside the band move, each to the centre of the other pins on its nets, held inside the band. Global placement: stage 6 -0.113, -2.469, 0.657, -0.076 ns; after the resize stage 0.333, -0.303, 0.511, 0.686 ns. Slot 1's own cells stay spread, so moving the buffers alone does not mend the loop; stopped before global route.
* ``pb``: revision B's patched RTL (``eco/revision_b.patch`` applied to the RTL of ``ec860e5``) through the flow of ``ec860e5`` at 3 threads, synthesis with ``SYNTH_DIGEST=``. Detailed placement: WNS -0.058 ns, stage 6 0.007, -0.058, 0.480, 0.426 ns, hold -0.249 ns before the tree; after the tree WNS -0.042 ns, hold +0.027 ns, stage 6 0.314, -0.042, 0.360, 0.462 ns. Revision A's placement of the same flow (``r4``) read WNS -0.055 and +0.316 ns at the same points, so both revisions' placed timing is within 5% of the period (0.333 ns). Its global route then ended with congestion as ``r4``'s did (8,952 overflowing edges: Metal2 3,210, Metal3 2,332, Metal4 2,960, Metal5 450).
* ``p4`` (5 threads, from ``r4``'s floorplan): ``p3``'s move of the 680 buffers, then all buffers of slots 0 and 1 join the fence and a second timing-driven global placement starts from the present places at the flow's target density (0.60) without keeping new buffers. Global placement: WNS -0.358 ns, stage 6 -0.176, -0.358, 0.243, -0.192 ns (``r4``: -1.288 ns; ``t3``: -0.717 ns). Detailed placement: WNS +0.521 ns, stage 6 0.602, 0.521, 0.666, 0.632 ns, hold -0.251 ns before the tree. Global route still ended with congestion, but with 66 overflowing edges (Metal2 16, Metal3 12, Metal4 24, Metal5 14) in 59 gcells, all in the two corridors between the west arm and the rest: the inner-corner gap (x 1,200-1,450 um, y 550-600 um, 38 gcells) and the west channel (x 0-200 um, y 350-450 um, 21 gcells). Taken into the flow (``621376f``). Build ``r5``, ``make signoff`` of that commit at 12 threads, repeated ``p4``'s figures exactly (detailed placement WNS +0.521 ns, the same 66 overflowing edges) and stopped at global route.
* ``r2`` before it was stopped: the flow's extraction read -0.323 ns after detailed routing (stage 6 0.572, -0.323, 0.907, 0.775 ns) and -0.275 ns after the first ECO round; the second round was stopped.
* ``p5`` (3 threads): ``p4`` with the second pass routability-driven. Global placement: WNS -0.552 ns, stage 6 -0.552, -0.397, 0.292, -0.116 ns; detailed placement: WNS +0.551 ns, stage 6 0.675, 0.619, 0.634, 0.719 ns. Global route: 20 overflowing edges (Metal2 3, Metal3 3, Metal4 6, Metal5 8) in 16 gcells, again in the inner-corner gap and the west channel only. Taken (``7d9e3dd``), with global routing allowed to end with such overflow for detailed routing to resolve, the routing and DRC checks of sign-off being the judge; build ``r6`` is ``make signoff`` of that commit at 12 threads.

Build ``r6`` (``make signoff`` of ``7d9e3dd``, 12 threads)
----------------------------------------------------------

Placement repeated ``p5`` (detailed placement WNS +0.551 ns, stage 6 0.675, 0.619, 0.634, 0.719 ns). After the tree and its repair: WNS +0.527 ns, hold +0.030 ns, stage 6 0.702, 0.680, 0.725, 0.708 ns. ``scripts/clock_report.tcl`` on ``post_cts.odb`` (placement parasitics, no extraction; ``/var/cache/sbd-150/r6_clock_report.log``)::

    clock_report: clk slow: 4095 registers, insertion 1.805 to 2.032 ns, mean 1.940 ns, skew 226 ps against 300 ps, pass
    clock_report: clk fast: 4095 registers, insertion 0.844 to 1.026 ns, mean 0.929 ns, skew 182 ps against 300 ps, pass
    clock_report: ring_clk slow: 483 registers, insertion 1.437 to 1.563 ns, mean 1.496 ns, skew 126 ps against 400 ps, pass
    clock_report: ring_clk fast: 483 registers, insertion 0.639 to 0.833 ns, mean 0.763 ns, skew 194 ps against 400 ps, pass
    clock_report: 0 SRAM clock pins more than 0.2 ns from the 0.8 ns lead at slow
    clock_report: clk: 897 leaves, by sinks 1 (78), 2 (44), 3 (38), 4 (65), 5 (432), 6 (240), 1 also drive buffers, 0 dummy loads, 0 over 6, 1242 spare places
    clock_report: PASS

SRAM clock leads 0.712 to 0.897 ns at slow; every slot has 15 to 45 free places on its configuration leaves (8 needed) and 12 to 32 on its stage-6 leaves (2 needed). Global routing ended with the 20 overflowing edges of ``p5`` and went on, but after the antenna repair the stage's timing report stopped with ``EST-0005 Run global_route before estimating parasitics for global routing``: after an overflowing incremental route the router kept no routes for the parasitics (whether the guides for detailed routing were kept was not checked), and ``make signoff`` stopped at the global route stage.

Trial ``p6`` (``54c6822``, 12 threads, from ``r6``'s tree stage)
-----------------------------------------------------------------

The global route stage routes every net again after the antenna repair. Global route: WNS +0.360 ns (slot 1's stage 6), hold -0.058 ns before the hold repair of the routed stages, stage 6 0.640, 0.360, 0.652, 0.616 ns; the stage took 1,281 s. Detailed routing then started with 20 overflowing global-route edges to resolve.
Detailed routing (836 s) ended with 0 violations and no antenna violation. The flow's extraction after detailed routing: WNS -0.309 ns, TNS -2.098 ns, hold +0.016 ns; stage 6 0.678, 0.531, 0.963, 0.828 ns (``r2``: 0.572, -0.323, 0.907, 0.775 ns). The worst paths are slot 3's own grant round trip, from its writer's ``pending`` into its ``port_a_data``, which the ECO rounds repair. ``make gds`` then went on from there.
The flow's ECO rounds on ``p6`` (12 threads): extraction after detailed routing -0.677 ns (hold -0.061 ns at fast, -0.122 ns at slow before the hold repair); after round 1 (697 s, 98 new cells) +0.084 ns, hold +0.038 ns; after round 2 (815 s, 29 new cells) +0.035 ns, hold +0.047 ns.
After the last round (679 s, ``make gds`` ending with the GDS): +0.158 ns setup, +0.050 ns hold on the flow's extraction. ``signoff run signoff/sbd_150.toml --only timing -j 3`` on that database::

    PASS  electrical   19 of 19 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 106 s
    PASS  corners      12 of 12 items passed, 106 s
    PASS  slack        39 of 39 items passed, 106 s
    PASS  clocks       16 of 16 items passed, 228 s
    PASS  constrained  19 of 19 items passed, 228 s
    PASS  sdc          21 of 21 items passed, 228 s
    PASS  exceptions   3 of 3 items passed, 228 s
    figures: period_ns=6.666 setup_slack_ns=0.15803 hold_slack_ns=0.049936 timed_endpoints=22074 exceptions=20 excepted_endpoints=5004 max_delays_ns=66.666
    SIGNOFF PARTIAL sbd_150 (not signed off): 8 passed; not run: lock, design, bench, ...

``scripts/stage6_slack.tcl`` on the same database: slot 0 0.697, slot 1 0.614, slot 2 0.742 ns pass, slot 3 0.562 ns FAIL against the project's 0.6 ns reserve for revision A. This is a trial, not a build of a commit from a clean checkout: ``p6`` is ``r6``'s build folder continued with the global route stage of ``54c6822``.

The fill trial on ``p6``'s revision A (``FILL_SPACING_UM=1.0 FILL_JOBS=3 scripts/fill_trial.sh a``, the kit's fill at 1.0 um tied to ground): the command's timing group on the filled copy FAIL in ``slack`` only, setup -0.013 ns (0.171 ns of fill cost), hold +0.055 ns; stage 6 with fill 0.622, 0.501, 0.693, 0.604 ns (slot 1 under the 0.6 ns reserve). Revision A therefore does not keep setup with the chip's fill; the worst class with fill was not split out in this session.

``make eco-b`` on ``p6`` first stopped in the patch: ``no leaf of gen_slot[2].u_slot.u_config_gate.u_cell has room for gen_slot[2].u_slot.sjw[5]`` after five of slot 2's eight new flops, although ``scripts/clock_report.tcl`` counted 21 free places on slot 2's configuration leaves. The spine tree copies a slot's configuration gate (``u_config_gate.u_cell_branch_1`` in slots 0 to 2, with the same ``GATE`` and ``SCE`` nets as ``u_cell``) and splits its sinks between the copies, and the patch looked only below the gate of the flop's neighbour. ``flow/scripts/revb_patch.tcl`` now takes the leaves of the gate and of its copies; ``make eco-b`` was started again with it.

``make eco-b`` on ``p6`` with that change (12 threads): 264 patch cells, 32 new flops on 32 leaves (worst 29.8 um from a leaf's sinks), 164 cells removed; stage 6 after the patch -0.284, -0.422, 0.255, -0.231 ns on the route's estimate. The flow's extraction: -0.427 ns after the patch; -0.194 ns after round 1 (13 new cells; its repair had read +0.105 ns); -0.027 ns after round 2 (6 new cells), hold +0.053 ns; -0.056 ns after the first extra round (1 cell). The second extra round was running when this record was written. The flow's count (``revb.txt``) after the first extra round: 335 added, 1 resized, 0 moved, 64 in hand against 400. Revision B is not closed on this database; the sign-off command's ``frozen`` count and timing, ``scripts/check_frozen_b.tcl`` and the fill trial were not run on it.

Build ``m1`` (``make gds`` from an empty build folder on a new machine, 12 threads)
-----------------------------------------------------------------------------------

The machine of the earlier builds was replaced, so every build folder was gone. ``make gds`` of ``3775791`` from an empty folder repeated ``p6`` exactly up to detailed routing: synthesis digest ``b3a1c807``, detailed placement WNS +0.551 ns and stage 6 0.675, 0.619, 0.634, 0.719 ns, after the tree +0.527 ns and hold +0.030 ns, global route +0.360 ns and stage 6 0.640, 0.360, 0.652, 0.616 ns, detailed route -0.309 ns, hold +0.016 ns, stage 6 0.678, 0.531, 0.963, 0.828 ns (all as ``p6``). The ECO rounds were then changed and run again from the routed database (below). One change (``760c711``) put a procedure in ``flow/scripts/delay_lines.tcl``, an input of the placement and routing stages' signatures too; the next ``make`` stopped within a minute in the resize stage, the file was put back to its earlier content (``34981e0``), the signatures were made again from that content and ``make -t`` dated the stage outputs after them, so the stages up to detailed routing stand as built from the same inputs.

Fill in account (``37f2279``). Each ECO round extracts its input twice: as delivered, and as a copy with the fill trial's fill at 1.0 um tied to ground (``flow/scripts/fill_copy.sh``: the GDS streamed from the round's DEF, the six metal layers filled by six processes side by side, 57 s on ``route.odb``, then ``scripts/fill_db.tcl``); the repair reads the filled copy's extraction, and the round's result is timed both ways (``*_extracted_*`` and ``*_filled_*`` figures). On ``route.odb``: -0.677 ns as delivered, -0.983 ns with fill (hold -0.061 and -0.055 ns at fast). Revision A's stage-6 repair aims 0.25 ns above the 0.6 ns reserve. Revision B's rounds repair under 0.15 ns (0.10 before) and its extra rounds run until both views meet.

First round with the fill in account (``37f2279``, kept for comparison, then run again): 195 new cells; as delivered +0.155 ns, hold +0.029 ns; with fill -0.008 ns, hold +0.039 ns. Stage 6 (``scripts/stage6_slack.tcl`` on ``eco1.odb`` and on its filled copy): 0.714, 0.515, 0.762, 0.961 ns as delivered, 0.592, 0.436, 0.711, 0.922 ns with fill. Slot 1's worst stage-6 path ran through a line of five buffers of one load each within 10 um (two added by the round, three by earlier stages) and one of three (two and one), 0.8 ns together: each repair stage removes only the delay lines that its own repair strung, so a line that grows by one or two buffers a stage stays.

Old delay lines (``34981e0``, ``0e72e46``, ``3c9b793``). Revision A's first ECO round now takes out lines of repair buffers (named ``rebuffer`` or ``place``) of two within 15 um or three or more within 60 um, whatever their age, where the line's driver, buffers and loads lie within 40 um (``flow/scripts/old_delay_lines.tcl``). ``remove_buffers`` on routed nets stopped the incremental global route (``GRT-0703``), so each line's loads are moved onto its input net and its buffers deleted. Without the 40 um bound, a line in front of a long wire went and the worst path read -2.1 ns on ``route.odb``; with it, 14 buffers go there and WNS stays -0.309 ns.

First round with the old lines out (``0e72e46``): 14 old buffers out, 183 new cells; as delivered +0.125 ns, hold +0.031 ns; with fill -0.017 ns, hold +0.040 ns. Stage 6: 0.766, 0.579, 0.792, 0.953 ns as delivered, 0.674, 0.492, 0.744, 0.905 ns with fill (0.05 to 0.08 ns more in slots 0 to 2 than without the removal). Slot 1's worst path with fill (+0.492 ns) now runs 27 gates from ``u_bit_timing.select_high`` into an unnamed decoder control register, through four single repair buffers of one load and 6 to 13 fF each (0.66 ns). The second round then stopped in its repair on the removal's edits (``EST-0104``, inconsistent parasitics), which the first had not met; from ``3c9b793`` only the first round removes old lines.

Single buffers, tried and not taken. Removing also every single repair buffer of one load under 1.0 ns of setup slack within the same 40 um bound took 124 buffers out of ``route.odb`` and moved stage 6 on the placement estimate from 0.678, 0.531, 0.963, 0.828 ns to 0.720, 0.616, 0.932, 0.886 ns (WNS unchanged at -0.309 ns): 0.04 to 0.09 ns in three slots and 0.03 ns lost in slot 2. It was not put in the flow, since the rounds' repair adds such buffers again and the gain did not pay for running round 1 again in this session.

Rounds 2 and 3 of ``m1`` (``3c9b793``): round 2, 67 new cells, +0.257 ns as delivered and +0.118 ns with fill, hold +0.046 and +0.061 ns; stage 6 0.757, 0.355, 0.892, 0.797 ns as delivered and 0.635, 0.239, 0.828, 0.747 ns with fill. Round 3 (``final``), 43 new cells: +0.287 ns as delivered, +0.182 ns with fill, hold +0.043 and +0.056 ns at fast (+0.131 and +0.138 ns at slow); stage 6 0.704, 0.292, 0.895, 0.801 ns as delivered (slot 1 FAIL against the 0.6 ns reserve) and 0.583, 0.182, 0.836, 0.759 ns with fill. Each round's stage-6 repair read slot 1 near 0.59 ns on its own view (tightened WNS -0.428 and -0.411 ns against 1.0 ns), and the new routes took 0.3 ns of it back: slot 1's worst path runs from ``u_bit_timing.select_high`` through ``_33831_``, a ``sg13g2_nand3_1`` (the kit's only NAND3 size) at x = 432 um that drives 46 fF over 250 um to ``place12724`` at x = 679 um (0.585 ns, output slew 0.645 ns, under the slew limit, so the design repair leaves it), then 0.34 ns in that ``buf_2`` and about 0.8 ns in five single repair buffers of one load. Slot 1's loop is spread over 450 um of the west arm. ``make fill-cases`` on this build: every bad input failed, the two new ones included (``fill_copy: FAIL, FILL_SPACING_UM is not set``; ``fill: FAIL, FILL_LAYERS 'Metal9' is not a list ...``).

Revision A of ``m1``: sign-off runs and own checks
--------------------------------------------------

``signoff run signoff/sbd_150.toml --release -j 3`` on ``m1``'s revision A: 30 of 31 checks passed, ``record`` failed (``runs/signoff.csv has no row for sbd_150``); setup +0.287 ns at slow (slot 3's ``pending`` into slot 2's ``port_a_data[10]``), +1.497 ns at typical, +1.965 ns at fast; hold +0.131, +0.088, +0.043 ns; IR 0.267% on VDD and 0.142% on VSS at 35.57 mW; 30,439 cells by the ``size`` count. ``signoff run signoff/sbd_150.toml --record -j 3`` then gave ``SIGNOFF PASS sbd_150: 30 passed`` and the grade's rows of ``runs/signoff.csv``.

Own checks on the same database (one at a time, 2 threads): ``tb/reset_x.sh`` PASS (and its broken copy caught), ``scripts/scan_shift.sh`` PASS, ``scripts/sram_inputs.tcl`` PASS (8 macros); ``scripts/check_floorplan.tcl`` on ``scan.odb`` FAIL, 1 of 646: utilization 55.65% is not within 2 points of 53% (the floorplan stage's count is 54.30%, and it needs a die 1,192 um high where the grade keeps 1,180 um); ``scripts/clock_report.tcl`` with the final extraction FAIL: ``clk`` at slow 1.661 to 2.062 ns, mean 1.868 ns, skew 401 ps against 300 ps (fast 0.735 to 0.873 ns, 138 ps; ``ring_clk`` 248 and 72 ps; SRAM leads within the window; leaves and free places pass); the same report on ``route.odb`` with its extraction reads 402 ps, so the routed tree, not the ECO, sets it (the tree stage measured 226 ps on placement parasitics); ``scripts/stage6_slack.tcl`` FAIL (slot 1, 0.292 ns); ``FILL_SPACING_UM=1.0 scripts/fill_trial.sh a``: the command's timing group PASS on the filled copy (setup +0.182 ns, hold +0.056 ns), stage 6 with fill FAIL (0.583, 0.182, 0.836, 0.759 ns).

Revision B of ``m1``
--------------------

``make eco-b`` on ``m1``'s revision A (12 threads): 264 patch cells, 32 new flops on 32 leaves (worst 29.8 um from a leaf's sinks), 164 removed; the flow's count after the patch 332 added, 1 resized, 0 moved, 67 in hand. Stage 6 after the patch on the route's estimate -0.079, -0.220, 0.332, -0.024 ns. The flow's extraction, as delivered and with the chip's fill: -0.338 and -0.441 ns after the patch; -0.059 and -0.148 ns after round 1 (12 new cells; its repair read +0.128 ns); +0.008 and -0.046 ns after round 2, hold +0.040 ns; -0.074 and -0.157 ns after the first extra round; -0.025 and -0.081 ns after the second (6 new cells), hold +0.044 and +0.059 ns, kept as final by the rule. In round 2 and the first extra round the design repair stopped as it began (``RSZ-3006 Failed to insert buffer before loads for net net24296``) and so did the setup repair (``RSZ-0074 Failed to build tree from global routes for pin 'place11443/X' and net 'net11442' ... found route to 1 pins, expected 4``), so those rounds added no cell and only routed again; the second extra round's setup repair ran and added 6 cells. ``scripts/check_frozen_b.tcl`` PASS; ``scripts/stage6_slack.tcl`` with ``CHECK_REVISION=b``: slot 1 -0.025 ns FAIL.

A retry of revision B's stopped repairs, tried and taken out (``b6c5768``, reverted by ``482bc76``): each repair of revision B's rounds ran again with the net it stopped on held ``dont_touch``. ``make eco-b BUILD_B=build/flow_b2`` from ``m1``'s revision A repeated the patch and round 1 exactly (-0.059 ns, -0.148 ns with fill, 12 new cells); in round 2 the design repair went on after holding ``net24296``, but the setup repair and the stage-6 repair stopped again on ``net11442`` with it held (``RSZ-0074``: its global route reaches 1 of its 4 pins), and the repair added no cell. The run was stopped there. Why the incremental global route of that net, driven by ``place11443``, misses three of its pins after round 1 was not traced.

Revision B of ``m1`` with the best round kept (``57ed287``)
-----------------------------------------------------------

The rule of the extra rounds kept the last round, although round 2 (``extra1.odb``, +0.008 ns as delivered and -0.046 ns with fill) was better than both extra rounds in both views: the first extra round added no cell and only routed again (-0.074 and -0.157 ns), and the second added 6 (-0.025 and -0.081 ns). ``flow/scripts/revb_best_round.sh`` (stage ``revb_best``, ``make eco-b``) now judges the last round and the extra rounds' inputs by the worse of their two setup figures, with hold met in both views, and moves the best to ``final.*`` (the last round to ``extra3.*``). On ``m1``'s revision B it kept round 2 (log ``build/flow_b/logs/revb_best.log``); ``make build/flow_b/sbd.gds`` made its GDS again. ``make eco-b-best-case`` sees the step's bad inputs fail.

On that database:

- ``signoff run signoff/sbd_150_eco.toml --record -j 3``: the first run stopped in ``slack`` with ``nothing fails under the pending row sbd_150_eco:slack: remove the row``; with the row taken out (``signoff/pending`` then empty and removed) the run gave ``SIGNOFF PASS sbd_150_eco: 31 passed; not applicable: levels, faults, record``. Setup +0.008 ns at slow (slot 1's ``u_edge_filter_0.fall_pos[0]`` into ``u_bit_timing.lag[19]``), +1.500 ns at typical, +1.970 ns at fast; hold +0.136, +0.081, +0.040 ns; the ``frozen`` counts 335 added, 19 resized, 15 moved, 164 removed; IR 0.266% on VDD, 0.143% on VSS at 35.52 mW; lines 99.88%, branches 99.35%.
- Own checks (2 threads each): ``tb/reset_x.sh`` on the patched RTL PASS, ``scripts/scan_shift.sh`` PASS, ``scripts/sram_inputs.tcl`` PASS, ``scripts/check_frozen_b.tcl`` PASS (335 added, 19 resized, 15 moved, 164 removed, 19 antenna diodes: 373 cells touched against 400, 27 in hand), ``scripts/stage6_slack.tcl`` with ``CHECK_REVISION=b`` PASS (0.220, 0.008, 0.341, 0.154 ns); ``scripts/clock_report.tcl`` FAIL (``clk`` skew 409 ps at slow; slot 3 has 7 free places on its configuration leaves against revision A's bound of 8); ``FILL_SPACING_UM=1.0 scripts/fill_trial.sh b`` FAIL (the command's ``slack`` on the filled copy, 38 of 39 items; stage 6 with fill 0.099, -0.046, 0.254, 0.135 ns).
- ``make proofs`` on the grade's RTL: the four proofs (survivors 106, 25 and 98 of release 1.3's draw, and the ring spacing) PASS; ``make proofs-case`` ends in FAIL as it must.

Release 2.0 build ``r2`` (``make signoff`` of ``01eee28`` in a fresh clone, empty build folder, 12 threads)
---------------------------------------------------------------------------------------------------------

``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of ``01eee28`` (design and flow files of ``57ed287``) with an empty build folder under ``/var/cache``, started at 03:04 and ended at 07:09 on 2026-12-24, beside other runs on the machine (the sign-off runs of ``m1``'s revision B, the fill trial with the density rules, CI). Synthesis gave digest ``b3a1c807`` at the first attempt. Stage times: placement 566 s, global route 1,466 s, detailed route 825 s, ECO rounds 1,004, 899 and 884 s. The DEF files after detailed routing (``route.def``) and after the last ECO round of revision A (``final.def``), the netlist ``final.v``, and revision B's final DEF are identical to build ``m1``'s, so ``r2`` repeats ``m1`` exactly: the flow's extraction -0.677 ns after routing, +0.125, +0.257 and +0.287 ns after the rounds (+0.182 ns with fill); revision B -0.338 ns after the patch, -0.059 after round 1, +0.008 after round 2 (-0.046 ns with fill), -0.074 and -0.025 ns after the extra rounds, and ``revb_best`` kept round 2.

The clone has the lock beside it (a link from the clone's parent folder to the machine's lock folder, which is not part of the repository), so ``lock`` compares: a first ``--release`` run without it gave ``N/A lock ... nothing was compared`` and was stopped. The ``--release`` runs were made on the build's databases as soon as each revision was done, before ``scripts/signoff.sh`` renewed the clone's ``runs/signoff.csv``; their record rows are those of ``m1``'s ``--record`` runs on the same databases (identical DEF files):

- ``signoff run signoff/sbd_150.toml -j 3 --release --out build/signoff/release_a``: ``SIGNOFF PASS sbd_150: 31 passed; not applicable: frozen, levels, faults``.
- ``signoff run signoff/sbd_150_eco.toml -j 3 --release --out build/signoff/release_b``: ``SIGNOFF PASS sbd_150_eco: 32 passed; not applicable: levels, faults``.
- ``scripts/signoff.sh`` within ``make signoff``: ``SIGNOFF PASS sbd_150: 30 passed`` (1,427 s) and ``SIGNOFF PASS sbd_150_eco: 31 passed`` (1,298 s) in the full ``--record`` runs, which left ``runs/signoff.csv`` unchanged; own checks: reset, scan shift, SRAM inputs PASS on both revisions, stage 6 and ``scripts/check_frozen_b.tcl`` PASS on revision B; floorplan (55.65%), clock report (401 ps), stage 6 (slot 1, 0.292 ns) and the fill trial's stage-6 part FAIL on revision A; clock report (409 ps, slot 3's 7 free places) and the fill trial (-0.046 ns) FAIL on revision B; ``signoff.sh: 10 passed, 6 failed``.
- ``make views views-check SIGNOFF_OUT=build/signoff/release_a``: each corner's model written in a session of its own; ``clk`` at 1.710, 1.099 and 0.756 ns and ``ring_clk`` at 1.299, 0.837 and 0.583 ns at slow, typical and fast; 736 arcs within 0.4 ps of flat timing at every corner (tolerance 20 ps); the views' pin order equals ``doc/pin_order.csv``.
- ``make views-b views-check-b SIGNOFF_OUT_B=build/signoff/release_b``: ``clk`` at 1.712, 1.100 and 0.756 ns and ``ring_clk`` at 1.300, 0.837 and 0.583 ns; 736 arcs within 0.3 ps at every corner; pin order equal to ``doc/pin_order.csv``.

Where ``clk``'s skew comes from. ``scripts/clock_report.tcl`` on ``m1``'s revision A (final database, final extractions), with a dump of each register's slow arrival, its place and its leaf driver added after the arrivals are timed (a copy of the script outside the repository, not part of the flow): 4,095 registers. By x: west of 600 um 1,609 registers at 1.781 to 2.062 ns (mean 1.913 ns); 600 to 1,200 um 1,479 at 1.732 to 2.003 ns (mean 1.869); 1,200 to 1,800 um 583 at 1.709 to 1.964 ns (mean 1.827); east of 1,800 um 424 at 1.661 to 1.889 ns (mean 1.747). The earliest are slot 3's record writer and match registers near x = 2,030 to 2,230 um; the 189 registers over 2.0 ns are all ``u_line_select``'s, beside the west pins, on leaves ``clock_tree_837`` to ``clock_tree_897`` of 5 sinks each. The skew is a west-to-east gradient of the routed tree that the tree stage, on placement parasitics, read as 226 ps.
