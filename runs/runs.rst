Runs
====

Each row is one run of the flow on the RTL named. Setup figures are at the slow corner with 5% OCV and the specification's uncertainty, hold at the fast corner. Before the clock tree the clocks are ideal, so hold is not judged there. Cells are counted without ABC's buffers. Stage-6 slack is the worst of the four slots.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Cells
     - Stage-6 slack (ns)
     - Record
   * - first placement
     - ``1c33492``
     - detailed placement
     - 0.125
     - 0
     - not judged
     - not run
     - not run
     - 513,736 after scan
     - 28,273
     - 0.181
     - `slots.rst`, this table
   * - ABC speed script
     - ``1c33492``
     - detailed placement
     - -1.533
     - -131.2
     - not judged
     - not run
     - not run
     - 419,388 before scan
     - 25,250
     - -1.533
     - `abc_script.rst`
   * - first clock tree
     - ``1c33492``
     - clock tree and repair
     - 0.014
     - 0
     - 0.030
     - not run
     - not run
     -
     - 28,273
     - 0.014
     - this table
   * - first global route
     - ``1c33492``
     - global route, not converged
     -
     -
     -
     - about 580 congested tiles after 50 extra iterations
     - not run
     -
     - 28,273
     -
     - this table
   * - restructured loop
     - ``6230a7b``
     - detailed placement
     -
     -
     - not judged
     - not run
     - not run
     -
     - 27,459
     - 0.03 (slots 0 to 3: 0.48, 0.03, 0.46, 0.77)
     - `stage6.rst`
   * - revision B trial
     - ``178ac5c`` patch
     - detailed placement
     -
     -
     - not judged
     - not run
     - not run
     -
     - 28,170
     - 0.08 (0.51, 0.08, 0.45, 0.58)
     - `stage6.rst`
   * - mid-row Metal5 straps
     - ``178ac5c``
     - global route, not converged
     - 0.004 after the tree
     - 0
     - 0.030
     - 6,728 after 50 extra iterations
     - not run
     -
     - 27,459
     - 0.116 (0.116, 0.119, 0.632, 0.567) after the tree
     - `first_route.rst`, `west_arm_fence.rst`
   * - west-arm fence, first
     - ``9c09a5a``
     - global route
     - 0.517 after the tree, -3.508 at global route
     - 0 after the tree, -258.2 at global route
     - 0.030 after the tree
     - 0 after 21 extra iterations
     - not run
     - 520,441 after scan
     - 27,628
     - 0.517 (0.703, 0.517, 0.805, 0.700) after the tree
     - `west_arm_fence.rst`
   * - west-arm fence, second
     - ``9c09a5a``, flow ``063c95b``
     - detailed route, full sign-off
     - 0.427 after the tree, -3.126 at global route, -6.230 at sign-off
     - 0 after the tree, -594.2 at global route, -1,703 at sign-off
     - 0.030 after the tree, -0.006 at sign-off
     - 0 after 28 extra iterations
     - 0 router, 0 DRC deck
     - 637,346 routed
     - 27,628
     - 0.661 (0.730, 0.661, 0.786, 0.720) after the tree, 0.047 at global route
     - `west_arm_fence.rst`, `first_signoff.rst`
   * - west-arm fence, third
     - ``9c09a5a``, flow ``8182f44``
     - detailed route, full sign-off
     - 0.569 after the tree, 0.234 at global route, -0.989 at sign-off
     - 0 after the tree and at global route, -10.21 at sign-off
     - 0.030 after the tree, -0.082 at sign-off
     - 0 after the extra iterations
     - 0 router, 0 DRC deck
     - 628,296 routed
     - 27,628
     - 0.596 (0.730, 0.596, 0.786, 0.720) after the tree, 0.131 (0.726, 0.131, 0.646, 0.590) routed
     - `west_arm_fence.rst`, `route_reports.rst`
   * - repair on extracted routing, new route
     - ``9c09a5a``, final stage of ``8182f44`` with scaled extraction
     - detailed route
     - -2.971 (own extraction)
     - -143.2 (own extraction)
     - -0.088 (own extraction)
     - 0
     - 0 router
     -
     - 27,628
     -
     - `final_repair.rst`
   * - timing ECO, untouched wires kept
     - ``9c09a5a``, flow ``282e8b7`` draft
     - ECO, stopped in detailed route (DRT-1010)
     -
     -
     -
     - 0
     - stopped
     -
     - 27,628
     -
     - `eco.rst`
   * - timing ECO, every wire routed again on kept guides, both corners extracted in one session
     - ``9c09a5a``, flow ``282e8b7`` draft
     - ECO, one round
     - -0.309 (fresh extraction)
     - -0.710 (fresh extraction)
     - 0.032 (in-session, fast capacitance 11% low)
     - 0
     - 0 router
     -
     - 27,628
     - 0.454 (0.859, 0.454, 0.797, 0.845)
     - `eco.rst`
   * - timing ECO, one round, corners extracted apart
     - ``9c09a5a``, flow ``282e8b7`` without the driver step
     - ECO, one round, full sign-off (scratch configuration on a copy)
     - -0.468 at sign-off (5 endpoints)
     - -1.292 at sign-off
     - met at every corner at sign-off
     - 0
     - 0 router, 0 DRC deck
     -
     - 27,628
     -
     - `eco.rst`
   * - timing ECO, three rounds with the driver step on pins over a limit
     - ``9c09a5a``, flow ``161ab2a``
     - final database, full sign-off, one pin over capacitance (304.5 fF)
     - +0.125 at sign-off (-0.271 after round 1, +0.095 after round 2)
     - 0 at sign-off
     - +0.042 at sign-off (slow), +0.048 (fast)
     - 0
     - 0 router, 0 DRC deck
     - 630,348 final
     - 27,628
     - 0.592 (0.737, 0.592, 0.830, 0.827)
     - `eco.rst`, `route_reports.rst`
   * - timing ECO, three rounds with the driver step on pins within 10% of a limit (final)
     - ``9c09a5a``, flow ``34aaed2``
     - final database, full sign-off, SIGNOFF PASS
     - +0.117 at sign-off (-0.500 after round 1, +0.133 after round 2)
     - 0 at sign-off
     - +0.051 at sign-off (slow), +0.049 (fast)
     - 0
     - 0 router, 0 DRC deck
     - 631,056 final
     - 27,628
     - 0.567 (0.694, 0.567, 0.787, 0.736)
     - `eco.rst`, `route_reports.rst`
   * - edge filters moved beside the cells that they feed after global placement (trial, dropped)
     - ``9c09a5a``, flow ``34aaed2`` with the move in ``gplace.tcl``
     - detailed route, extracted
     - 0.335 at global route
     - 0 at global route
     - -0.243 at global route, not yet repaired there
     - 0
     - 0 router
     -
     - 27,628
     - 0.080 routed (0.707, 0.080, 0.538, 0.212)
     - `slew_limit.rst`
   * - slew limit of 1.0 ns in every stage, without the delay-line removal (stopped)
     - ``9c09a5a``
     - global route
     - -0.211 at global route (-0.097 after the tree)
     - -0.303 at global route
     - -0.068 at global route, not yet repaired there
     - 0
     - not run
     -
     - 27,628
     - 0.561 at global route (0.718, 0.561, 0.703, 0.688)
     - `slew_limit.rst`
   * - slew limit of 1.0 ns and delay-line removal in every stage, three ECO rounds (final)
     - ``9c09a5a``, flow ``4870374``
     - final database, full sign-off, SIGNOFF PASS
     - +0.087 at sign-off (-0.174 routed, +0.189 after round 1, +0.073 after round 2)
     - 0 at sign-off (-2.642 routed)
     - +0.054 at sign-off (slow), +0.048 (fast)
     - 0
     - 0 router, 0 DRC deck
     - 643,597 final
     - 27,628
     - 0.666 (0.736, 0.710, 0.879, 0.666)
     - `slew_limit.rst`, `eco.rst`, `route_reports.rst`
   * - clock tree from the data flow, attempt 1: five regions, no gate copies (tree stage only)
     - ``9c09a5a``, scripts of ``703bca4`` before review
     - clock tree
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     -
     - 27,628
     -
     - `clock_tree.rst`
   * - clock tree, attempt 2: branches of about 240 flops (tree stage only)
     - ``9c09a5a``
     - clock tree
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     -
     - 27,628
     -
     - `clock_tree.rst`
   * - clock tree, attempt 3: branches of about 160 flops, fixed balance target
     - ``9c09a5a``, flow ``703bca4``
     - global route
     - +0.518 after the tree, -0.383 at global route
     - 0 after the tree, -8.866 at global route
     - +0.031 after the tree (148 hold buffers, was 530)
     - 0
     - not run
     -
     - 27,628
     - 0.656 after the tree (0.706, 0.656, 0.714, 0.730)
     - `clock_tree.rst`
   * - attempt 3 tree with the SRAM clock trim in each ECO round, rebuilt from a clean checkout (final)
     - ``9c09a5a``, flow ``15af7b1``
     - final database, full sign-off, SIGNOFF PASS
     - +0.082 at sign-off (-0.751 routed, -0.150 after round 1, +0.128 after round 2)
     - 0 at sign-off (-19.49 routed)
     - +0.054 at sign-off (slow and fast)
     - 0
     - 0 router, 0 DRC deck
     - 646,541 final
     - 27,628
     - 0.734 (0.734, 0.734, 0.827, 0.807)
     - `clock_tree.rst`, `stage_times.rst`
   * - revision B, attempt 1: planned cut, one timing round
     - ``9c09a5a`` with the patch, ECO ``6baaa3e``
     - final database, sign-off OPEN (slack)
     - -0.574 (-1.370 after the patch)
     - -29.1
     - +0.051
     - 0
     - 0 router, 0 DRC deck
     -
     - 1,389 added, 359 resized
     - -0.574 (-0.221, -0.574, +0.012, -0.424)
     - `eco_b.rst`
   * - revision B, attempt 2: compare from the registers
     - patch not kept
     - patch stage, stopped
     - -1.123
     - -91.9
     - +0.054
     - 0
     - not run
     -
     - 1,717 added, 36 resized
     - -1.123 (-0.679, -1.123, -0.293, -0.875)
     - `eco_b.rst`
   * - revision B, attempt 3: settled placement, two rounds with stage 6 held to setup
     - ``9c09a5a`` with the patch, ECO ``525f489``
     - final database, sign-off OPEN (slack)
     - -0.143 (-0.871 after the patch, -0.260 after round 1)
     - -1.26
     - +0.053
     - 0
     - 0 router, 0 DRC deck
     - 655,862 final
     - 1,133 added, 151 resized
     - -0.143 (-0.002, -0.143, -0.075, -0.066)
     - `eco_b.rst`
   * - revision B, attempt 3 with a third round, or a repair that reroutes only its own nets
     - same
     - routed, dropped
     - -0.179; -0.166; -0.176
     - -1.43; -1.50; -1.56
     - +0.052; +0.053; +0.053
     - 0
     - not run
     -
     -
     -
     - `eco_b.rst`
   * - revision A with the late change's boundary
     - ``104d389``
     - first timing round, stopped
     - -0.371 after round 1 (-0.365 on the route's extraction)
     - -8.38
     - +0.043
     - 0
     - not run
     -
     - 28,030
     - 0.745 at route, on placement estimates
     - `eco_b.rst`, specification (RTL freeze)
   * - revision B trial at placement on that netlist
     - ``104d389`` with the patch
     - placement, repaired on estimates
     - +0.005
     -
     - not judged
     - not run
     - not run
     -
     - 296 patch cells
     - +0.011 (0.072, 0.011, 0.062, 0.011)
     - `eco_b.rst`
   * - revision B patch stage on that netlist's routed database
     - ``104d389`` with the patch
     - patch routed, trial
     - -0.267 (revision A's own -0.365 included)
     - -12.4
     - -0.012
     - 0
     - not run
     -
     - 439 added, 60 resized (revision A's own repairs included)
     - -0.232 (-0.106, -0.232, +0.225, +0.068)
     - `eco_b.rst`
   * - revision A with the boundary and the record writer change
     - ``46a4f62``
     - final database, dropped
     - +0.271 (+0.220 on the route's extraction)
     - 0
     - +0.057
     - 0
     - not run
     -
     - 28,615 final
     - passed the 0.6 ns check (slots 2 and 3: 0.783, 0.804)
     - this table; the die had grown to 2368 x 1184 um, so the outline goal, 157 pins and the grid moved, and ``clk`` skew read 713 ps (slot 1's record writer read side behind a 0.54 pF leaf net)
   * - revision A with the boundary, outline held at 2360 x 1180 um
     - ``966a610``
     - final database (``make gds`` from an empty build folder, 12 threads, 7,843 s)
     - +0.146 (-0.325 on the route's extraction; +0.121 and +0.102 after rounds 1 and 2)
     - 0
     - +0.049 (+0.066 at slow)
     - 0
     - not run when this row was written
     -
     - not counted yet
     - not read yet on the final database (the last round's stage-6 check before its repair read 0.541 ns)
     - flow figures from the stages' logs; the sign-off run, the own checks and revision B's ECO on this database were started and had not ended
   * - revision A with the boundary, rebuilt and signed off
     - ``966a610``
     - final database and GDS (``make gds`` from an empty build folder, 12 threads, 4,499 s), full sign-off run
     - +0.120 (-0.350 on the route's extraction; +0.203 and +0.062 after rounds 1 and 2)
     - 0
     - +0.049 (+0.092 at slow)
     - 0
     - clean (``SIGNOFF PASS sbd: 30 passed``)
     - 651,045
     - 28,615 (``size``)
     - 0.743 (0.772, 0.754, 0.879, 0.743)
     - README Status, ``runs/signoff.csv``; the same commit gave the row above on another machine
   * - revision B by ``make eco-b`` on revision A of ``966a610``
     - ``46a4f62`` with ``eco/revision_b.patch``
     - final database and GDS (patch, two timing rounds), full sign-off run
     - +0.056 (-0.252 after the patch, -0.026 after round 1)
     - 0
     - +0.049 (+0.092 at slow)
     - 0
     - clean (``SIGNOFF FAIL`` only on a stale pending row, then the release run)
     - 655,546
     - 378 added, 21 resized (399 of 400)
     - 0.056 (0.210, 0.056, 0.212, 0.129), against setup
     - ``eco_b.rst``, README Status
   * - second build of revision A (``make signoff`` in a fresh clone of ``b39deab``)
     - ``46a4f62``
     - final database and GDS (12 threads)
     - +0.146 (-0.325 on the route's extraction)
     - 0
     - +0.049 (+0.066 at slow)
     - 0
     - see README
     -
     -
     - not read
     - ``eco_b.rst`` (Second build); the flow's figures equal the release build's through global route
   * - revision B on the second build
     - ``46a4f62`` with ``eco/revision_b.patch``
     - final database (patch stage verdict FAIL on a 79.2 um move)
     - -0.020 (-0.309 after the patch, -0.055 after round 1)
     - -0.020
     - +0.049 (+0.065 at slow)
     - 0
     - see README
     -
     - 385 added, 21 resized (406 of 400)
     - -0.020 (0.216, 0.079, 0.180, -0.020)
     - ``eco_b.rst`` (Second build)
   * - revision B by ``make eco-b`` of ``18eb4e0`` (flops on free sites, reset and scan enable with room, stage 6 to 0.10 ns) on revision A of ``966a610``
     - ``46a4f62`` with ``eco/revision_b.patch``
     - final database and GDS (patch, two timing rounds, no extra round), full sign-off run
     - +0.032 (-0.383 after the patch, -0.050 after round 1)
     - 0
     - +0.060 (+0.106 at slow)
     - 0
     - clean (``SIGNOFF PASS sbd_eco: 31 passed``)
     - 655,418
     - 354 added, 21 resized (375 of 400)
     - 0.032 (0.217, 0.032, 0.226, 0.108), against setup
     - ``eco_b.rst`` (Closure on both builds), README Status
   * - the same ECO on the second build's revision A
     - ``46a4f62`` with ``eco/revision_b.patch``
     - final database and GDS (no extra round), full sign-off run
     - +0.083 (-0.451 after the patch, +0.037 after round 1)
     - 0
     - +0.051 (+0.087 at slow)
     - 0
     - clean (``SIGNOFF PASS sbd_eco: 31 passed``)
     - 655,270
     - 364 added, 18 resized (382 of 400)
     - 0.083 (0.255, 0.083, 0.110, 0.267), against setup
     - ``eco_b.rst`` (Closure on both builds)
   * - third build: ``make signoff`` in a fresh clone of ``db6a990``, empty build folder, both revisions
     - ``46a4f62``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``scripts/signoff.sh`` (14 passed, 0 failed)
     - A +0.146 (-0.325 on the route's extraction), B +0.083
     - 0
     - A +0.049, B +0.051
     - 0
     - clean (``SIGNOFF PASS sbd: 30 passed``, ``SIGNOFF PASS sbd_eco: 31 passed``)
     -
     - B: 364 added, 18 resized (382 of 400)
     - A 0.723; B 0.083 (0.255, 0.083, 0.110, 0.267)
     - ``eco_b.rst``, ``stage_times.rst``
   * - release 1.3 build: ``make signoff`` in a fresh clone of ``93b94c0``, empty build folder, both revisions (synthesis held to the frozen netlist, attempt 1)
     - ``46a4f62``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``scripts/signoff.sh`` (14 passed, 0 failed), then ``--release`` of each
     - A +0.146, B +0.083 (DEF files identical to the third build's at every routed stage)
     - 0
     - A +0.049, B +0.051
     - 0
     - clean (``SIGNOFF PASS sbd: 31 passed``, SIGNOFF PASS sbd_eco: 32 passed at ``--release``)
     - A 650,780; B 655,269
     - B: 350 added, 18 resized, 13 moved by the command's count (382 cells touched with 14 diodes)
     - A 0.723; B 0.083 (0.255, 0.083, 0.110, 0.267)
     - README Status, ``release_build.rst``, ``drc.rst``
   * - trial fill on the third build, kit's default fill tied to ground (``scripts/fill_trial.sh``)
     - ``46a4f62``, with ``eco/revision_b.patch`` for B
     - filled copies of both final databases, the command's timing group and stage 6
     - A +0.081, B +0.033
     - 0
     - A +0.052, B +0.052
     - 0
     - all 862 rules pass on the filled GDS; density rules fail
     -
     -
     - A 0.663; B 0.033 (0.178, 0.033, 0.059, 0.205)
     - ``density.rst`` (Trial fill)
   * - the same with fill at 1.0, 0.7 and 0.42 um spacing
     - the same
     - filled copies, the command's slack check (stage 6 of B at 1.0 and 0.42 um)
     - A +0.044, +0.021, +0.000; B +0.004, -0.028, -0.048
     - 
     - A +0.054, +0.055, +0.056; B +0.052, +0.052, +0.053
     - 0
     - density only (``scripts/density.sh`` at 1.0 and 0.7 um)
     -
     -
     - B at 1.0 um 0.004; at 0.42 um -0.048
     - ``density.rst`` (Trial fill)
   * - 150 MHz grade, trial ``p6``: ``r6``'s build folder (``7d9e3dd``) continued with the global route of ``54c6822``, 12 threads
     - ``8a2e1d0``, with ``eco/revision_b.patch`` for B
     - final database of A (three ECO rounds, no fill in account), the command's timing group; ``make eco-b``
     - A +0.158 (-0.309 routed); B -0.027 after round 2, -0.056 after an extra round (flow's extraction)
     - 
     - A +0.050; B +0.053
     - 20 edges at global route
     - 0 router violations
     -
     - B: 335 added, 1 resized by the flow's count
     - A 0.562 (0.697, 0.614, 0.742, 0.562); with fill 0.501
     - ``trials_150.rst`` (``p6``)
   * - 150 MHz grade, build ``m1``: ``make gds`` of ``3775791`` from an empty build folder to detailed routing, ECO rounds of ``3c9b793`` (fill in account), ``make eco-b``, 12 threads
     - ``8a2e1d0``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``--record`` and ``--release`` of each, own checks, views
     - A +0.287 (-0.677 routed on the ECO's extraction, +0.182 with fill); B -0.025 (-0.081 with fill)
     - A 0; B -0.025
     - A +0.043; B +0.044
     - 20 edges at global route
     - 0 (``SIGNOFF PASS sbd_150: 31 passed`` at ``--release``; B ``SIGNOFF FAIL sbd_150_eco: 31 passed; failed: slack``)
     - A 648,741; B 653,157
     - A 30,439; B: 341 added, 23 resized, 18 moved by the command's count (385 touched with 21 diodes)
     - A 0.292 (0.704, 0.292, 0.895, 0.801), with fill 0.182; B -0.025 (0.157, -0.025, 0.219, 0.145)
     - ``trials_150.rst`` (``m1``), README Status
   * - 150 MHz grade, release 2.0 build ``r2``: ``SIGNOFF_RECORD=1 make signoff`` in a fresh clone of ``01eee28`` with an empty build folder, 12 threads (equal to ``m1``, revision B keeping its best round)
     - ``8a2e1d0``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``--release`` of each, ``scripts/signoff.sh``, views of both
     - A +0.287 (+0.182 with fill); B +0.008 (-0.046 with fill)
     - A 0; B 0
     - A +0.043; B +0.040
     - 20 edges at global route
     - 0 (``SIGNOFF PASS sbd_150: 31 passed``, ``SIGNOFF PASS sbd_150_eco: 32 passed`` at ``--release``)
     - A 648,741; B 653,080
     - A 30,439; B: 335 added, 19 resized, 15 moved by the command's count (373 touched with 19 diodes)
     - A 0.292 (0.704, 0.292, 0.895, 0.801), with fill 0.182; B 0.008 (0.220, 0.008, 0.341, 0.154), with fill -0.046
     - ``trials_150.rst`` (``r2``), README Status
   * - 150 MHz grade, release 2.1 build ``d1``: ``SIGNOFF_RECORD=1 make signoff`` with an empty build folder, 12 threads (mended RTL, scan chains in a serpentine)
     - ``2f6ea5e``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``scripts/signoff.sh``, ``--release`` of each, views of both
     - A +0.573 (+0.260 with fill); B +0.161 (+0.037 with fill)
     - A 0; B 0
     - A +0.040; B +0.039
     - 0 at global route
     - 0 (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed`` in the full runs)
     - A 640,120; B 644,382
     - A 30,862; B: 330 added, 24 resized, 12 moved by the command's count (372 touched with 18 diodes)
     - A 0.902 (0.902, 0.997, 0.927, 1.023), with fill 0.820; B 0.161 (0.161, 0.238, 0.368, 0.204), with fill 0.037
     - ``mends.rst`` (``d1``), README Status
   * - 150 MHz grade, release 2.2 build ``e1``: ``SIGNOFF_RECORD=1 make signoff`` with an empty build folder, 12 threads (both END records of one word, SPI bits only with select active)
     - ``117af57``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``scripts/signoff.sh``, ``--release`` of each, views of both
     - A +0.687 (+0.467 with fill); B +0.223 (+0.100 with fill)
     - A 0; B 0
     - A +0.036; B +0.040
     - 0 at global route
     - 0 (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed`` in the full runs)
     - A 648,307; B 652,560
     - A 31,706; B: 341 added, 15 resized, 8 moved by the command's count (367 touched with 11 diodes)
     - A 0.796 (0.908, 0.796, 0.878, 0.935), with fill 0.743; B 0.223 (0.339, 0.223, 0.459, 0.331), with fill 0.100
     - ``mends_2_2.rst`` (``e1``), README Status
   * - 150 MHz grade, release 2.3 build ``f1``: ``SIGNOFF_RECORD=1 make signoff`` with an empty build folder, 12 threads (SPI select activation in an open transfer, Metal2 fill at 0.7 um)
     - ``850a223``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``scripts/signoff.sh``, ``--release`` of each, views of both
     - A +0.475 (+0.317 with fill); B +0.176 (+0.090 with fill)
     - A 0; B 0
     - A +0.021; B +0.028
     - 0 at global route
     - 0 (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed`` in the full runs)
     - A 651,999; B 656,229
     - A 31,777; B: 336 added, 12 resized, 10 moved by the command's count (354 touched with 6 diodes)
     - A 0.718 (0.718, 0.933, 0.953, 0.988), with fill 0.645; B 0.176 (0.186, 0.176, 0.301, 0.304), with fill 0.090
     - ``mends_2_3.rst`` (``f1``), README Status
   * - 150 MHz grade, release 2.4 build ``g1``: ``SIGNOFF_RECORD=1 make signoff`` with an empty build folder, 12 threads (tie sharing, configuration leaves of 4, register clock trim)
     - ``850a223``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``scripts/signoff.sh`` (16 passed, 0 failed), ``--release`` of each, views of both
     - A +0.458 (+0.254 with fill); B +0.201 (+0.109 with fill)
     - A 0; B 0
     - A +0.047; B +0.047
     - 0 at global route
     - 0 (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed`` in the full runs)
     - A 626,648; B 630,927
     - A 31,777; B: 337 added, 12 resized, 6 moved by the command's count (360 touched with 11 diodes)
     - A 0.878 (0.885, 0.878, 0.985, 0.991), with fill 0.805; B 0.201 (0.252, 0.201, 0.357, 0.230), with fill 0.109
     - ``own_checks_2_4.rst`` (``g1``), README Status
   * - 150 MHz grade, release 2.5 build ``h1``: ``SIGNOFF_RECORD=1 make signoff`` on release 2.4's build folder, every stage run again, 12 threads (SPI exit from WAIT_IDLE)
     - ``934e83a``, with ``eco/revision_b.patch`` for B
     - final databases and GDS of both revisions, ``scripts/signoff.sh`` (15 passed, 1 failed: floorplan), ``--release`` of each, views of both
     - A +0.515 (+0.358 with fill); B +0.103 (+0.026 with fill)
     - A 0; B 0
     - A +0.045; B +0.038
     - 0 at global route
     - 0 (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed`` in the full runs)
     - A 634,100; B 638,346
     - A 31,755; B: 328 added, 19 resized, 8 moved by the command's count (354 touched with 7 diodes)
     - A 0.715 (0.858, 0.715, 1.065, 1.001), with fill 0.673; B 0.103 (0.242, 0.103, 0.233, 0.198), with fill 0.026
     - ``mends_2_5.rst`` (``h1``), README Status
   * - 150 MHz grade, utilization trials ``u0`` to ``u4``: the flow of ``710fe56`` from synthesis, 3 threads, one change each to the first global placement (``u0`` none; ``u1`` keeps no buffer; ``u2`` keeps only the repair at overflow 0.193; ``u3`` no buffer pruning; ``u4`` a third kept repair at overflow 0.12)
     - ``934e83a``
     - detailed placement (``u3``: scan stage)
     - ``u0`` +0.512; ``u1`` -0.072; ``u2`` +0.537; ``u4`` +0.543
     - ``u0``, ``u2``, ``u4`` 0; ``u1`` -0.990
     - not judged
     - not run
     - not run
     - cells and macros after scan replacement: ``u0`` 1,143,857 (55.06%), ``u1`` 1,114,159 (53.63%), ``u2`` 1,158,760 (55.78%), ``u3`` 1,145,152 (55.12%), ``u4`` 1,144,855 (55.11%)
     - not counted
     - ``u0`` 0.588; ``u1`` -0.072; ``u2`` 0.621; ``u4`` 0.650
     - ``utilization_2_5.rst``
   * - 150 MHz grade, release 2.6 run ``h2``: ``SIGNOFF_RECORD=1 make signoff`` at ``66f3b6a`` on ``h1``'s build folder, no stage run again (utilization row in ``signoff/pending``)
     - ``934e83a``, with ``eco/revision_b.patch`` for B
     - ``scripts/signoff.sh`` (15 passed, 1 open: floorplan, 0 failed), ``--release`` of each at ``6964abf``
     - ``h1``'s: A +0.515 (+0.358 with fill); B +0.103 (+0.026 with fill)
     - A 0; B 0
     - A +0.045; B +0.038
     - 0 at global route
     - 0 (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed`` in the full runs)
     - A 634,100; B 638,346
     - ``h1``'s
     - ``h1``'s
     - ``utilization_2_5.rst``, README Status
