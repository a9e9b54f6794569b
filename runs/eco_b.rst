Revision B ECO
==============

Revision B (``eco/revision_b.patch``, the CAN resynchronization jump width) was made by ``make eco-b`` on revision A's final routed database of flow ``4870374`` (``build/flow/final.odb``, the database that the full sign-off run of that flow passed), with the build folder and revision A's folder given as make variables (``BUILD_B``, ``REVA``) and 3 threads. The result is a routed database that is revision B, proved register by register, but that misses the 400-cell limit nearly three times over and misses setup in stage 6 of every slot by 0.63 to 1.29 ns.

Cause
-----

The plan counted on the kept nets ``step_count`` and ``stepped``: revision B would drive them from the jump width and the clamp, and the logic behind them would stay. On revision A's netlist that does not hold, for three reasons that the cut found:

* ABC reads the shift size's bits 11 to 4 directly, often inverted, beside the kept nets, and reads the function of ``stepped`` from its source net as well as from the kept net. Repair then swapped pins, so the synthesized netlist's load pins do not name the loads (slot 1's ``step_count[5]`` has one load of four on another net).
* Revision A has no net for ``resync_ok``, for bits 19 to 12 and 3 to 1 of the shift size, or for any partial zero test of them, so the clamp's compare and its ``resync_used`` term carry that logic again.
* Revision A's stepped counts and direct counts are equal by design (both put the phase at 0), and ABC used that: some count bits ignore ``stepped``. With the clamp, a step of 16 x SJW no longer equals the direct counts, so 34 count registers (ahead, lag and sample point copies, 6 of them in slot 0 and 24 in slot 3) need their next state from the patch.

The sync decision itself is carried on nets of its own in every slot, so it could be driven from the patch as planned: in slot 0 ``sync`` on 5 nets, ``stepped`` on 2, ``sync_before`` and ``sync_after`` on one each.

Method
------

``flow/scripts/revb_generic.tcl`` brings the patched copy to generic gates with the flow's synthesis steps, so that the frame decoder's one-hot state and the register names match revision A. ``flow/scripts/revb_cut.py`` simulates revision A's netlist and the generic netlist on the same register states, finds each joined signal's carriers by function, cuts the patch's cone at registers and at nets that the edit leaves alone, and proves the edited netlist with Yosys ``sat``, slot by slot, at every register that reads the patch. ``flow/scripts/revb_map.tcl`` maps the cone with ABC, the mapped patch is checked and proved again, and ``flow/scripts/revb_patch.tcl`` inserts it, joins the new flops to their leaves and chains, sweeps the dead gates, legalizes with revision A locked, repairs, routes the changed nets and times the result on its own extraction::

    revb_cut: 184 registers differ with a jump width, 184 of them behind the clamp
    revb_cut: cut 1: 943 generic gates, 34 registers differ
    revb_cut: cut 2: 1409 generic gates, 0 registers differ
    revb_cut: proved: the next state of 154 registers equals revision B
    revb_cut: proved: the next state of 16 registers equals revision B
    revb_cut: the edited database equals revision B at 4561 registers and 48 output ports over 2048 vectors
    revb_cut: 844 patch cells and 32 flops

The first version matched nets on one stimulus of 2,048 vectors and did not converge: the proof kept finding rare inputs on which a matched net differed (one vector in 2,048 for ``ahead[15]`` of slot 0). Matches now have to hold on two stimuli, the second with every counterexample so far, and the cut converged in two rounds.

Results
-------

Figures from ``build/flow_b/reports/revb.txt``; revision A's on the same ECO's extraction of its database, each corner in a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup WNS, slow (ns)
     - +0.087
     - -1.286
   * - Setup TNS, slow (ns)
     - 0
     - -155.873
   * - Hold WNS, fast (ns)
     - +0.048
     - +0.051
   * - Pins over the flow's 1.0 ns slew limit
     - 0
     - 30
   * - Stage-6 slack, slots 0 to 3 (ns)
     - 0.736, 0.710, 0.879, 0.666
     - -0.785, -1.286, -0.626, -1.185

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Patch gates, mapped by ABC
     - 844
   * - ``sjw`` flops
     - 32
   * - Buffers from ``repair_design`` and ``repair_timing``
     - 103 and 65
   * - Antenna diodes
     - 5
   * - Added in all
     - 1,049
   * - Cells of revision A resized
     - 103
   * - Cells of revision A moved
     - 0
   * - Cells removed by the sweep
     - 515
   * - Held in hand, against 400 added or moved
     - -752

The 32 flops took 32 leaves, one each, of their slots' configuration gates, which drove 5 sinks each and now drive 6. 150 loads moved from carriers to the patch, 2,235 nets were routed again, and the detailed router ended with no violation after one antenna round (3 nets, 5 diodes). Legalization took new cells 5.6 um from their places on average and 79.2 um at worst, over the 60 um limit.

The worst paths run into the count registers of slot 1 through the new ``stepped`` logic, which now carries the compare of the rebuilt shift size with 16 x SJW in front of the count selects::

    gen_slot[1].u_slot.u_bit_timing.ahead[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.07   10.36   -1.29 (VIOLATED)
    gen_slot[1].u_slot.u_bit_timing.lag[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.23   10.51   -1.28 (VIOLATED)
    gen_slot[3].u_slot.u_bit_timing.lag[19]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.25   10.43   -1.18 (VIOLATED)

``repair_timing`` with no margin stopped at -0.436 ns on placement estimates (``RSZ-0062``), after 190 resizes, 65 buffers and 74 pin swaps. Sign-off's worst path shows where the time goes: revision A's own shift-size logic ends at 6.57 ns, and the patch's compare and selects follow it::

    2   45.7000    0.6437    0.6853    6.5693 v _35049_/Y (sg13g2_nand3_1)
    1    7.2531    0.1537    0.3289    6.8982 v revb_cell_532/Y (sg13g2_nand2b_1)
    ...
    1   56.7509    0.1838    0.3883    9.7364 v revb_cell_602/X (sg13g2_mux2_2)
    1   92.8940    0.6283    0.5911   10.3275 ^ revb_cell_603/Y (sg13g2_a21oi_2)
                   0.6302    0.0298   10.3573 ^ gen_slot[1].u_slot.u_bit_timing.ahead[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)

Checks
------

The project's own scripts ran on revision B's database from a copy of the checkout whose ``build`` is the ECO's folder; ``tb/reset_x.sh`` runs on RTL, so it ran on the patched copy.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/scan_shift.sh``
     - pass, chains of 900, 899, 899, 899, 481 and 483 flops (8 more in each slot's chain)
   * - ``scripts/stage6_slack.tcl``
     - FAIL, -0.785, -1.286, -0.626 and -1.185 ns against 0.6 ns
   * - ``scripts/clock_report.tcl``
     - FAIL on the misses that revision A has under the same script: ``clk`` skew 385 ps at slow (A 386), ``ring_clk`` 685 ps (A 676), one SRAM pin's lead off its window; no leaf over 6 sinks, 13 free places left on each configuration gate's leaves
   * - ``tb/reset_x.sh`` on the patched RTL
     - pass
   * - ``scripts/check_frozen_b.tcl``
     - macros and grid pass; cells FAIL, 1,049 added, 103 resized, 0 moved (1,152 against 400), 515 removed
   * - ``make check-frozen-b-case``
     - the moved macro of ``tests/cases/check_frozen_b_moved_macro.tcl`` fails the macro check, as it must

``signoff run signoff/sbd_eco.toml -j 4`` with the two build folders given by ``-D``:

.. code-block:: text

    FAIL  slack        38 of 39 items passed, 185 s
            fail setup/func/slow_1p08V_125C: -1.2864 ns (at least 0), gen_slot[1].u_slot.u_edge_filter_0.fall_pos[0]$_SDFF_PN1_/Q to gen_slot[1].u_slot.u_bit_timing.ahead[3]$_DFF_PN0_/D; 280 of 9506 endpoints miss, by 155.9 ns in all
    PASS  frozen       6 of 6 items passed, 222 s
            note: clock_tree: frozen.except allows 32 changes
    PASS  equiv        6 of 6 items passed, 1273 s
    PASS  gatesim      24 of 24 items passed, 1544 s
    PASS  drc          3 of 3 items passed, 1577 s
    PASS  rtl          6 of 6 items passed, 1681 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sbd_eco: run once with --record, and commit it
    SIGNOFF FAIL sbd_eco (not signed off): 29 passed; failed: slack, record; not applicable: rebuilt, levels, faults

Every other check passed: lock, design, size, structure, crossings, grid, placement, parasitics, electrical (no pin over the library's slew, capacitance or fanout limits), corners, bench (12 runs with ``+revision=b``), coverage, antenna, clocks, constrained, exceptions, sdc, lvs, power (40.877 mW), routing, ir, mutants and goals. Hold is met at +0.0506 ns. The run took 29 minutes. ``record`` fails because ``runs/signoff.csv`` has no row for ``sbd_eco``; no row was recorded from a run that misses setup.

On the rebuilt database of 15af7b1
----------------------------------

``make eco-b`` was run again on revision A's final database from ``make signoff`` at ``15af7b1`` (the netlist freeze), at 8 threads. The cut and its proof came out as before (860 patch cells and 32 flops, 515 dead gates swept), and the new cells were legalized 5.9 um from their places on average and 62.1 um at worst. On the patch stage's own extraction (``build/flow_b/patched_*.spef``) setup read -1.370 ns (TNS -167.2 ns) with 24 pins over the flow's 1.0 ns slew limit, and stage 6 read -0.813, -1.370, -0.840 and -1.275 ns in slots 0 to 3. The worst paths run through small patch cells on long wires, for example ``revb_cell_767`` (``sg13g2_nor3_1``) with a 1.24 ns slew, and through ``sg13g2_buf_1`` fanout trees that the patch stage's repair built on placement estimates.

The patch was then followed by one round of revision A's timing ECO (``flow/scripts/revb_round.tcl``, which runs ``eco_round.tcl`` unchanged from a folder whose ``build/flow`` is revision B's folder). The round's SRAM clock trim only reports there, because revision B's clock nets are frozen and held dont-touch. On placement estimates the round's repair took setup from -1.370 to -0.462 ns with 237 new cells, and on its own extraction the round's result reads:

.. list-table:: Revision B on the database of ``15af7b1``
   :header-rows: 1

   * - Figure
     - After the patch
     - After one timing round
   * - Setup WNS / TNS, slow (ns)
     - -1.370 / -167.2
     - -0.574 / -29.1
   * - Hold WNS, fast / slow (ns)
     - +0.049 / +0.055
     - +0.051 / +0.063
   * - Pins over the flow's 1.0 ns slew limit
     - 24
     - 0
   * - Stage 6, slots 0 to 3 (ns, ``scripts/stage6_slack.tcl``)
     - -0.813, -1.370, -0.840, -1.275
     - -0.221, -0.574, +0.012, -0.424
   * - Cells added / resized / moved against revision A (``scripts/check_frozen_b.tcl``)
     - 1,150 / 134 / 0
     - 1,389 / 359 / 0 (1,748 against 400), 513 removed

On the final database of revision B the own checks give: scan shift PASS through chains of 900, 899, 899, 899, 481 and 483 flops; the clock report PASS on the round's extraction (``clk`` skew 265 ps at slow and 142 ps at fast, ``ring_clk`` 97 and 35 ps, every SRAM lead in its window, no leaf over 6 sinks, 13 free places left on each configuration gate's leaves); macros and grid PASS and the cell count FAIL in ``scripts/check_frozen_b.tcl``; stage 6 FAIL. A second timing round was not run.

Second and third attempts
-------------------------

The first attempt's worst path (``gen_slot[1]`` ``ahead[3]``, -0.574 ns) spends 3.6 ns in the patch after revision A's shift-size logic, which ends at 5.82 ns. Two things in it were not logic: a line of six ``sg13g2_buf_1`` (0.69 ns), five of them strung by the patch stage's own setup repair, which no stage removed, and an ``sg13g2_nand4_1`` driving 40 fF (0.71 ns, 0.74 ns slew), because the first placement puts a chain of new gates at the revision A pins at one end of it. The patch itself (a compare of the shift size with 16 x ``SJW`` ahead of the count selects) comes after the shift size, which settles late.

Two attempts were then run side by side on the database of ``15af7b1``, both with a new placement of the patch (every new gate moved to the mean of its nets' centres until the mean move is under 0.2 um) and with the delay lines of the patch stage's setup repair removed:

* Attempt 2 wrote the clamp's compare from the registers (the count or N - SP, the edge position and ``SJW``), split at bit 4, so that only its last gates wait for the edge, and left the shift size out of revision B. A SymbiYosys run proved it equal to the first compare (k-induction, with N - SP's second rank held to the first), and the testbench's 12 runs and the stage-6 unit bench passed on it; neither that patch nor its proof is kept. The cut then rebuilt 68 register inputs instead of 33, because revision B no longer has the shift size that revision A's count logic reads: 1,423 patch gates and 32 flops, 1,356 dead gates swept. On the patch stage's extraction it read -1.123 ns (TNS -91.9): its worst path now starts at ``len_span[4]`` and runs 3.9 ns through revision A's upper step-adder bits before the patch's count select. It was stopped before its timing round, and the patch was kept as it was.
* Attempt 3 kept the first patch (860 gates and 32 flops, the same cut). The new placement moved the new gates 5.8 um on average in legalization (62.1 um at worst), the repair on estimates reached -0.030 ns and removed 17 delay-line buffers, and the patch stage's extraction read -0.871 ns (TNS -83.1), against -1.370 in the first attempt.

On attempt 3's patched database, one round of revision A's timing ECO was run twice, once as revision A runs it and once with stage 6 held to setup alone (the 0.6 ns that revision A keeps there is for the clamp):

.. list-table:: One timing round on attempt 3's patch
   :header-rows: 1

   * - Figure
     - Stage 6 margin 0.6 ns
     - Stage 6 held to setup
   * - Setup WNS after the round's repair, on its extraction (ns)
     - -0.077
     - -0.077
   * - Delay-line buffers removed
     - 80
     - 25
   * - New cells, changed nets
     - 136, 943
     - 76, 526
   * - Setup WNS / TNS on the round's own extraction (ns)
     - stopped during routing
     - -0.260 / -8.7
   * - Hold WNS, fast (ns)
     -
     - +0.049

The second reached the same repaired slack with about half the new cells, so ``flow/scripts/revb_round.tcl`` now holds stage 6 to setup, and ``make eco-b`` runs two rounds. Its worst path after one round (``gen_slot[3]`` ``lag[14]``, -0.260 ns) spends 1.03 ns in a chain of four fanout buffers (``sg13g2_buf_1`` to ``buf_4``, each driving up to 8 loads and the next) that ``repair_design`` built on the patch's count select to meet the library's fanout limit of 8.

``make eco-b`` then ran the patch stage at 8 threads in ``build/flow_b``; its figures and its first round's equal those above to the last digit. The second round reads:

.. list-table:: Timing rounds on attempt 3's patch
   :header-rows: 1

   * - Figure
     - Patch stage
     - Round 1
     - Round 2
   * - Setup WNS / TNS on the stage's own extraction (ns)
     - -0.871 / -83.1
     - -0.260 / -8.7
     - -0.143 / -1.26
   * - Setup WNS after the round's repair, before routing (ns)
     - -0.030
     - -0.077
     - -0.001
   * - New cells, changed nets
     - 1,033 added, 61 resized
     - 76, 526
     - 23, 215
   * - Hold WNS, fast (ns)
     - +0.052
     - +0.049
     - +0.053

After round 2, 34 endpoints of stage 6 miss, 19 of them in slot 1 (``lag[1]`` -0.14 ns). That path leaves the patch at 7.59 ns through the sync decision's carrier and still has 1.3 ns of revision A's count logic behind it. ``scripts/check_frozen_b.tcl`` counts 1,133 cells added and 151 resized (1,284 against 400; 513 removed), and the clock report passes (slot 3's record memory read clock leads by 0.984 ns against the window's 1.0).

A last setup repair that routes only the nets it changes was tried on round 2's database, so that the other routes and their extraction would stay: it resized cells on 37 nets, read +0.007 ns on its estimates and -0.166 ns on its own extraction. The estimates that the resizer takes for a resized cell's nets are shorter than their routes, as everywhere in this flow. The same repair on global-route parasitics (``estimate_parasitics -global_routing``), sizing only, with a 0.2 ns margin, changed 226 nets and read -0.176 ns on its extraction. Both were dropped, and their script is not kept.

Attempt 4: the late change's boundary in revision A
--------------------------------------------------

The three attempts above started from a netlist that could not reach the limit, so revision A was built again with the late change's boundary (specification, The late change's boundary): at ``104d389`` the sync decision, the step select and the step count of each slot sit in ``sbd_sync_step``, which synthesis keeps as a module of its own. ``make boundary-proof`` proves the new bit timing equal to the frozen RTL's (1,026 of 1,026 equivalences), and the bench, the unit bench, coverage and mutants were run again on it (runs/mutants.rst).

The ECO is now a replacement of the module. ``flow/scripts/revb_synth.tcl`` maps revision B's module with the jump-width write decode for one slot, and ``flow/scripts/revb_edits.tcl`` (about 300 lines in place of the 1,079-line cut tool, which stays in the history at ``1529227``) finds each slot's port nets and writes the edits that ``flow/scripts/revb_patch.tcl`` applies as before.

Count before layout
~~~~~~~~~~~~~~~~~~~

``make eco-b-count`` runs the edits on revision A's synthesized netlist of ``104d389``::

    slot0_boundary_cells 39
    slot0_boundary_leaks 0
    revb_patch_gates_per_slot 59
    slot0_patch_cells 67
    revb_patch_gates 236
    revb_patch_flops 32

Revision A's module is 39 cells per slot. The patch is revision B's module (sync decision, compare, step select) and the write decode, 59 gates mapped for area, with 8 flops: 268 cells in all, against the 300 planned for the patch. A compare on each of the shift size's two sources, with a select after them, maps to 73 gates per slot for the module alone, 372 cells in all with the decode and flops, so the module takes the selected shift size.

Before any layout, the edits applied to revision A's synthesized netlist were proved equal to revision B's whole synthesis (``signoff run`` with the configuration pointed at that netlist, ``--only equiv``: 6 of 6 items passed).

Trial at placement
~~~~~~~~~~~~~~~~~~

``flow/scripts/revb_trial.tcl`` applies the edits to revision A's placed database (``build/flow/place.odb`` of ``104d389``), puts each new gate at the mean of its neighbours, and times stage 6 on placement estimates before and after ``repair_design`` and ``repair_timing`` with no margin. Revision A's ports were found by name except ``point_late`` and ``point_value`` in slots 0 to 2 and ``point_late`` in slot 3, whose parent nets lost their names to buffers removed at the floorplan and were found by the module's pins (2 of 2 votes each). The edited placed database also passed ``--only equiv`` (6 of 6).

.. list-table:: Stage-6 slack at placement (ns)
   :header-rows: 1

   * - Slot
     - Revision A
     - B, area mapping, repaired
     - B, speed mapping, unrepaired
     - B, speed mapping, repaired
   * - 0
     - 0.625
     - -0.647
     - -1.068
     - 0.072
   * - 1
     - 0.582
     - -0.833
     - -2.496
     - 0.011
   * - 2
     - 0.706
     - -0.620
     - -0.259
     - 0.062
   * - 3
     - 0.658
     - -0.544
     - -0.577
     - 0.011

With the area mapping the worst paths ran through a seven-level ripple compare (``or4``, ``a221oi``, ``o21ai``, ``a22oi`` in turn, 2.4 ns from the shift size to ``stepped`` in slot 1) and a five-level sync decision, and the repair could not mend them. The flow's ABC speed script maps the same logic in 66 gates per slot (1.14 ns against 1.34 ns from shift size to ``stepped`` on the module alone with 30 fF loads), and the repaired trial then meets setup in every slot. The patch is therefore mapped for speed: 264 gates and 32 flops, 296 cells. The trial's repair added 76 buffers and resized 56 cells, so the trial says the 400-cell limit will be close.

Revision A rebuilt
~~~~~~~~~~~~~~~~~~

Revision A was laid out three times with the boundary in this session:

* At ``104d389`` the first timing round left -0.371 ns on the extraction, all on the record writers' lost counters of slots 3 and 2. The path started at the drain's ``last_grant``, whose clock leaf arrived 0.88 ns after the counters' (a 0.48 pF leaf net), crossed the L to slot 3 in 3.1 ns and then spent 2.7 ns in the writer's 16-bit saturating adder after the grant. The round could not repair it, so the run was stopped and the writer was changed at its cause: at ``46a4f62`` the sums for one and two dropped records are formed from the count alone and the grant only selects between them (``make boundary-proof`` proves the writer unchanged).
* At ``46a4f62`` the route's extraction read +0.220 ns and the final database +0.271 ns with hold +0.057 ns, but the floorplan stage had sized the die from the cells' area, and 0.5% more area grew it to 2368 x 1184 um: the outline goal, 157 pins and the grid moved, and the clock report read 713 ps of ``clk`` skew against 300 ps (slot 1's record writer read side behind a 0.54 pF leaf net). The run was dropped, and at ``966a610`` the floorplan keeps the 2360 x 1180 um outline of ``15af7b1``.
* At ``966a610`` the whole flow ran again at 12 threads, pinned so that revision B could follow in the session.

Trial on a routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~

The patch stage (``flow/scripts/revb_patch.tcl``) was tried on revision A's routed database of ``104d389`` (``build/flow/route.odb``, before its timing rounds, in ``build/flow_b/rtrial``), to check the script before revision A's final database existed. That database still had revision A's own route-level misses (setup -0.365 ns, hold -0.324 ns on its extraction), which the patch stage's repair also worked on, so its cell count is not revision B's.

.. list-table:: Patch stage on revision A's routed database of 104d389
   :header-rows: 1

   * - Figure
     - Extraction of revision A for all nets
     - Placement estimates for the changed nets
   * - Setup WNS after the repair, on its parasitics (ns)
     - -0.008
     - -0.006
   * - Stage 6 on the stage's own extraction, slots 0 to 3 (ns)
     - -0.752, -0.734, -0.166, -0.484
     - -0.106, -0.232, +0.225, +0.068
   * - Setup WNS on the stage's own extraction (ns)
     - -0.775
     - -0.267

In the first run, the repair read revision A's extraction for every net, so a net that the edit gave new pins kept its old routed parasitics. Slot 0's worst path then ran through ``resync_ok[0]``, whose ``nor3_1`` in the decoder drove 270 um to the patch (0.067 pF, 1.17 ns) after a repair that had seen no miss. The stage now leaves those nets (574 changed, of which 278 were in the extraction) out of the extraction that it reads, so they take placement estimates, which brought stage 6 up by 0.4 to 0.6 ns. The other nets were already revision A's, and the extraction's setup miss of -0.365 ns on revision A's lost counters (described above under the specification's RTL freeze, fixed in ``46a4f62``) stayed.

Revision B on revision A of 966a610
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-b`` ran on revision A's final database of ``966a610``, which ``make gds`` had rebuilt from an empty build folder in the same session (at 12 threads, as every stage of revision B). The patch stage, the two timing rounds and the GDS took 41 minutes, beside revision A's sign-off run. The edits found every port net of the four boundary modules, and the patch is the planned one: 66 gates and 8 flops per slot, 264 gates and 32 flops in all, which replace 160 cells of revision A's modules. The 32 flops joined 32 leaves of their slots' configuration gates. Legalization moved new cells 7.4 um on average and 60.0 um at worst.

.. list-table:: Revision B on 966a610, flow extraction at slow and fast
   :header-rows: 1

   * - Figure
     - Revision A (start)
     - After the patch
     - Round 1
     - Round 2 (final)
   * - Setup WNS, slow (ns)
     - +0.120
     - -0.252
     - -0.026
     - +0.056
   * - Setup TNS, slow (ns)
     - 0
     - -6.781
     - -0.040
     - 0
   * - Stage 6, slots 0 to 3 (ns)
     - 0.772, 0.754, 0.879, 0.743
     - -0.061, -0.252, +0.009, -0.106
     - not split
     - +0.210, +0.056, +0.212, +0.129
   * - Hold WNS, fast (ns)
     - +0.049
     - +0.048
     - +0.056
     - +0.049
   * - New cells, changed nets
     -
     - 365 added, 8 resized, 666 nets
     - 7, 80
     - 3, 19
   * - Slew and capacitance misses
     - 0, 0
     - 0, 0
     - 9, 0
     - 0, 0

The stage-6 figures of the final column are ``scripts/stage6_slack.tcl`` with ``CHECK_REVISION=b`` on ``build/flow_b/final.odb``, and those of the patch column the patch stage's own extraction. Stage 6 loses 0.53 to 0.70 ns between the revisions, within the 0.55 to 0.65 ns that the trial at placement predicted except in slot 1. ``scripts/check_frozen_b.tcl`` counts 378 cells added and 21 resized, 0 moved, 399 against the limit of 400 (160 removed): the patch's 296 cells, the buffers of the patch stage's repair and of the two rounds, 11 antenna diodes (8, 2 and 1 in the three global routes), and the cells that the repairs resized. The macros and the 36,721 supply shapes are where revision A has them.

Second build
~~~~~~~~~~~~

``make signoff`` in a fresh clone of ``b39deab`` with an empty build folder, on the same machine at the same 12 threads, repeated revision A's figures through global route, and its detailed route then diverged (-0.325 against -0.350 ns on the route's extraction). Its revision A ended at +0.146 ns setup. ``make eco-b`` on that database gave:

.. list-table:: Revision B on two builds of 966a610
   :header-rows: 1

   * - Figure
     - Release build
     - Second build
   * - Setup after the patch, round 1, round 2 (ns)
     - -0.252, -0.026, +0.056
     - -0.309, -0.055, -0.020
   * - Stage 6, slots 0 to 3, final (ns)
     - +0.210, +0.056, +0.212, +0.129
     - +0.216, +0.079, +0.180, -0.020
   * - Cells added and resized (limit 400)
     - 378 + 21 = 399
     - 385 + 21 = 406
   * - Worst legalization move of a new cell (limit 60 um)
     - 60.0 um
     - 79.2 um (the patch stage's verdict FAIL)

``scripts/signoff.sh`` in that clone gave ``SIGNOFF PASS sbd: 30 passed`` with every own check of revision A, and ``SIGNOFF FAIL sbd_eco (not signed off): 30 passed; failed: slack`` with ``scripts/stage6_slack.tcl`` and ``scripts/check_frozen_b.tcl`` failing on revision B (11 steps passed, 3 failed).

The patch itself is the same on both (296 cells), so the spread comes from revision A's routed database: the repair buffers and diodes that the patch and the rounds add, and where legalization finds room for the new cells, follow the route. The ECO kept no margin for that spread, so revision B's closure was a property of one database and not of the flow. The next section gives the fix.

Closure on both builds
~~~~~~~~~~~~~~~~~~~~~~

The two builds were read side by side (``build/flow_b/reports/revb.txt`` and the databases of both). Three things, each independent of the route, set how close revision B came to its limits.

* Every worst legalization move was an ``sjw`` flop. Each was put at the centre of its clock leaf's sinks, among that leaf's flops, where no stretch of free row holds a 16.8 um flop. In the second build, ``gen_slot[0].u_slot.sjw[6]`` went from (774, 857) to (716, 878), 79.2 um. The gates moved less than 25.2 um. The dead-gate sweep, which frees 160 cells' sites beside stage 6, also ran only after the flops had been placed.
* 58 and 60 of the added cells were ``fanout`` buffers of ``repair_design``. About 30 sit on the ``sjw`` nets, which carry the moved ``step_count`` loads as well as the patch's and run to 9 to 13 loads against the library's limit of 8. The other 26 sat on the reset and ``scan_en`` trees: each slot's 8 new flops joined one reset net, that of ``bit_len[0]`` (in slot 0 it had 5 loads, so 13 after) and the scan enable net of their chain neighbour, most of which already drive 8.
* The rounds repair setup under 0.03 ns on estimates for the nets that they change, and then route every net again. The extraction after a round read from 0.003 ns better to 0.092 ns worse than the repair's own figure (4 rounds on the two builds), so the margin did not cover the route.

The fix (``18eb4e0``) keeps the patch and the rounds' method and changes only revision B's scripts. The sweep runs before anything is placed. Each flop goes on the nearest stretch of free sites that holds it, at the leaf nearest to its loads among those with such a stretch within 30 um of the leaf's centre, and the stage reports the flop's distance from that centre against the same 60 um limit. Its reset and scan enable join the nearest net of the same buffer tree with fewer than 8 loads. The rounds repair setup under 0.10 ns, and if the last round still ends with a setup or hold miss on its extraction, up to two more rounds run (neither build needed one). ``make eco-b`` then ran on both builds' revision A at once, 12 threads each, in about 50 minutes.

.. list-table:: Revision B on two builds of 966a610, with the fix
   :header-rows: 1

   * - Figure
     - Release build, before
     - Release build, after
     - Second build, before
     - Second build, after
   * - Worst legalization move, mean (limit 60 um)
     - 60.0, 7.4 um
     - 19.1, 4.3 um
     - 79.2, 7.5 um
     - 19.1, 4.3 um
   * - Worst ``sjw`` flop from its leaf's centre (limit 60 um)
     - not measured
     - 32.1 um
     - not measured
     - 32.1 um
   * - Cells after the patch stage (added, resized)
     - 365, 8
     - 337, 9
     - 366, 7
     - 340, 7
   * - Setup after the patch (ns)
     - -0.252
     - -0.383
     - -0.309
     - -0.451
   * - Round 1: repaired on estimates, extracted (ns)
     - +0.051, -0.026
     - +0.107, -0.050
     - +0.037, -0.055
     - +0.117, +0.037
   * - Round 2: repaired on estimates, extracted (ns)
     - +0.053, +0.056
     - +0.109, +0.032
     - +0.038, -0.020
     - +0.104, +0.083
   * - Stage 6, slots 0 to 3 (ns)
     - +0.210, +0.056, +0.212, +0.129
     - +0.217, +0.032, +0.226, +0.108
     - +0.216, +0.079, +0.180, -0.020
     - +0.255, +0.083, +0.110, +0.267
   * - Hold at fast (ns)
     - +0.049
     - +0.060
     - +0.049
     - +0.051
   * - Cells added and resized (limit 400)
     - 378 + 21 = 399
     - 354 + 21 = 375
     - 385 + 21 = 406
     - 364 + 18 = 382
   * - ``fanout`` buffers, antenna diodes among them
     - 58, 11
     - 31, 10
     - 60, 13
     - 33, 14

Stage 6 is ``scripts/stage6_slack.tcl`` with ``CHECK_REVISION=b``, the cells ``scripts/check_frozen_b.tcl``, and the other figures the stages' reports. Setup after the patch is worse than before on both builds: the worst path (slot 1, ``state[2]`` to ``ahead[20]``) is the same chain as before, with an ``sg13g2_nand3_1`` of the patch driving 66 to 70 fF across the 320 um between the boundary's inputs and the count logic, which the rounds then upsize and buffer. The fix did not aim at that stage, and the rounds closed it on both builds.

``signoff run signoff/sbd_eco.toml`` gave ``SIGNOFF PASS sbd_eco: 31 passed`` on each build's revision B (``--record`` at ``18eb4e0`` on the release build, a plain run in the second build's clone). On both, ``scripts/stage6_slack.tcl``, ``scripts/check_frozen_b.tcl``, ``scripts/scan_shift.sh`` (900, 899, 899, 899, 481 and 483 flops), ``scripts/sram_inputs.tcl``, ``scripts/clock_report.tcl`` (``clk`` skew 274 and 285 ps at slow, SRAM leads 0.664 to 0.937 ns on the release build) and ``tb/reset_x.sh`` on the patched RTL pass.

The release build ends with +0.032 ns in slot 1. Its round 1 read 0.157 ns worse on its extraction than on the repair's figure, the largest gap of the 8 rounds run on the two builds so far. A last round with such a gap would leave the final database about 0.05 ns short, and the extra rounds are there for that case. The cell count leaves 18 to 25 cells in hand, enough for about two more rounds at the 4 to 13 cells that each round added.

``make signoff`` of ``db6a990`` in a fresh clone with an empty build folder (a third build) then rebuilt both revisions and ran ``scripts/signoff.sh``: ``SIGNOFF PASS sbd: 30 passed``, ``SIGNOFF PASS sbd_eco: 31 passed``, and ``signoff.sh: 14 passed, 0 failed``. Its revision A matched the second build's (+0.146 ns), and its revision B the second build's revision B with the fix (+0.083 ns, stage 6 +0.255, +0.083, +0.110 and +0.267 ns, 364 added and 18 resized, 19.1 um at worst). The extra rounds' rule read ``revb: setup 0.083 ns, hold 0.051 ns after the last round`` and ran none.

Counts and reroutes against the sign-off command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the third build's revision B the command's ``[frozen]`` figures were 350 cells added, 18 resized, 13 moved, 160 removed and 14,028 nets rerouted, while ``scripts/check_frozen_b.tcl`` of ``db6a990`` counted 364 added, 18 resized and 0 moved. Both read the same two databases. The command's own listing of each database (``build/signoff/full_b/frozen/start.txt`` and ``final.txt``: each instance's name, master, place and orientation) was compared name by name:

* Added: 364 names are new in revision B, fill aside. 14 of them are ``sg13g2_antennanp`` diodes of the antenna repair, and 364 - 14 = 350: the command does not count the diodes.
* Resized: 18 cells of revision A are on another master in revision B, in both counts.
* Moved: the 13 that the command counts as moved are all among those 18. Each was resized by a timing round and then moved by legalization by 0.5 to 26.5 um, x and y added (for example ``_51557_``, ``sg13g2_nor3_1`` to ``_2``, from (1584.96, 264.60) to (1584.96, 260.82) and from R0 to MX; ``gen_slot[1].u_slot.u_frame_decoder.state[10]``, ``sdfrbpq_1`` to ``_2``, 12.0 um west and 11.3 um south). The script counted a cell that was both resized and moved as resized only; the command counts it under both. No cell of revision A moved without a resize.
* Removed: 160 in both (the dead gates of the patch).

The script now counts by the command's rules (``93b94c0``): added without the diodes, resized, and moved whether resized or not; it reports the diodes on their own, and judges the 400-cell limit on every cell that the change touched, each once (added, diodes, resized, and moved without a resize). On the third build it reads ``350 added, 18 resized, 13 moved, 160 removed (the command's counts); 14 antenna diodes added; 382 cells touched against 400``. The README quotes the command's figures.

The 14,028 rerouted nets come from the timing rounds, not from the patch. The stages' DEF files were compared net by net with revision A's (a net counts when its routed segments and vias are not the same set):

.. list-table:: Nets of revision A routed differently in revision B, third build
   :header-rows: 1

   * - Stage
     - Nets whose pins changed (stage report)
     - Nets of revision A routed differently from revision A
     - New nets
     - Routed differently from the stage before
   * - patch (``patched.def``)
     - 652
     - 845
     - 331
     - 845
   * - round 1 (``round1.def``)
     - 102
     - 13,694
     - 344
     - 14,124
   * - round 2 (``final.def``)
     - 21
     - 13,519
     - 350
     - 11,867

The patch stage destroys the wires of the nets whose pins changed and routes those alone. Each timing round is revision A's own ``flow/scripts/eco_round.tcl``, which destroys the wires of every signal net and routes all of them again on their guides: kept wires made the detailed router stop on some of them as diagonal (DRT-1010) in revision A's rounds. A net whose pins did not change keeps its guide, but the router, working again on every net, takes another track or via on about a third of them. 13,519 + 350 = 13,869 nets differ by this count; the command's 14,028 was not broken down further. The reroute does not count against the cell limit, and the nets stay within their old guides; keeping the untouched nets' wires in revision B's rounds was not tried.

Failed or not checked
---------------------

On the release build of ``966a610`` revision B meets every target that the flow and the project's own checks measure, with one cell to spare under the limit. On the second build it misses setup, the cell limit and the displacement limit (above). The list below is of the earlier attempts on ``15af7b1`` (``525f489``):

* Setup at slow: -0.143 ns after two rounds (stage 6 -0.002, -0.143, -0.075 and -0.066 ns). Three attempts missed it; a third round (-0.179 ns) and two repairs that reroute only their own nets (-0.166 and -0.176 ns) did not help.
* The 400-cell limit: 1,133 added and 151 resized (1,284). The proved cut alone needs 892.
* The legalization limit of 60 um: 62.1 um at worst.
* The third round and the last repair ran on a copy of round 2's database in a folder of their own (``build/flow_b4``); ``make eco-b`` was not run with them. Attempt 3's patch stage ran at 6 threads in ``build/flow_b3`` and at 8 under ``make eco-b``, with equal figures.
* The first attempt's records above were made before the cut's cleanup; its patch stage was not rerun.
