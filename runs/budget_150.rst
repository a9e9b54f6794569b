Budget of the 150 MHz grade
===========================

Release 1.3's final databases of both revisions were timed with the grade's constraints (``clk`` at 6.666 ns, the same uncertainty, OCV and port budgets), as they stand and with the integration notes' 1.0 um fill tied to ground. No layout was changed. The shortfall of each class of paths is what the grade's RTL, floorplan and tree have to win back.

Runs
----

Both runs used a checkout of ``5eeeb84`` whose ``build/flow`` and ``build/flow_b`` link to the release 1.3 build (``make signoff`` of ``93b94c0``). Revision B's design file was copied with the grade's clock and bench runs. ::

    signoff run signoff/sbd_150.toml --only timing -j 4 --out build/signoff/budget_a
    signoff run signoff/sbd_150_eco.toml --only timing -j 4 --out build/signoff/budget_b
    FILL_SPACING_UM=1.0 FILL_JOBS=3 scripts/fill_trial.sh a      # and b
    CHECK_DB=build/flow/final.odb openroad -no_init -exit scripts/stage6_slack.tcl
    BUDGET_DB=build/flow/final.odb BUDGET_SPEF=build/signoff/budget_a/parasitics/slow_1p08V_125C.spef \
      BUDGET_OUT=paths_a_none.txt openroad -no_init -exit scripts/budget_paths.tcl
    BUDGET_DB=build/fill/a_s1.0_ground.odb BUDGET_SPEF=build/signoff/fill_a_s1.0/parasitics/slow_1p08V_125C.spef \
      BUDGET_OUT=paths_a_fill.txt openroad -no_init -exit scripts/budget_paths.tcl
    scripts/budget_paths.py paths_a_none.txt paths_a_fill.txt                # and the same for b

``scripts/budget_paths.tcl`` reports the worst path to every endpoint under 0.4 ns at the slow corner on the command's own extraction, with the clock paths expanded. ``scripts/budget_paths.py`` sorts the endpoints into classes and splits the worst path of each into logic cells, repeaters (the flow's wire and fanout buffers), net delay, and the clock after the last pin that launch and capture share.

The command's verdicts::

    A, no fill:     FAIL  slack  setup_slack_ns=-0.46003 hold_slack_ns=0.048706
    B, no fill:     FAIL  slack  setup_slack_ns=-0.52258 hold_slack_ns=0.051172
    A, 1.0 um fill: FAIL  slack  setup_slack_ns=-0.56222 hold_slack_ns=0.053738
    B, 1.0 um fill: FAIL  slack  setup_slack_ns=-0.60156 hold_slack_ns=0.052344

Hold is met everywhere. 22 endpoints of A and 328 of B fail setup without fill, 48 and 411 with it.

Classes
-------

Slack is at the slow corner in ns. The fill cost is that of the class's worst endpoint. The split is of that endpoint's path: logic, repeaters and nets, then the unshared clock's cost (launch after the common pin, less capture after it, less the reconvergence credit).

.. list-table:: Revision A
   :header-rows: 1

   * - Class
     - Worst, no fill
     - Worst, 1.0 um fill
     - Fill cost
     - Failing (no fill / fill)
     - Logic / repeaters / nets
     - Unshared clock
   * - stage 6, slot 0
     - +0.117
     - +0.042
     - 0.075
     - 0 / 0
     - 4.66 / 1.05 / 0.04
     - 0.08
   * - stage 6, slot 1
     - +0.121
     - +0.057
     - 0.064
     - 0 / 0
     - 4.21 / 1.42 / 0.09
     - 0.12
   * - stage 6, slot 2
     - +0.241
     - +0.141
     - 0.100
     - 0 / 0
     - 3.72 / 1.94 / 0.06
     - 0.03
   * - stage 6, slot 3
     - +0.089
     - -0.043
     - 0.132
     - 0 / 1
     - 4.90 / 1.08 / 0.05
     - -0.16
   * - slot hits into the trigger combine
     - -0.460
     - -0.562
     - 0.102
     - 3 / 3
     - 4.50 / 1.80 / 0.06
     - 0.09
   * - drain into the record writers
     - -0.277
     - -0.349
     - 0.072
     - 19 / 44
     - 4.19 / 1.71 / 0.26
     - 0.16
   * - ports (worst: ``rec_ready``)
     - +0.250
     - +0.191
     - 0.059
     - 0 / 0
     - 0.89 / 1.14 / 0.03
     - 0.14
   * - SRAM paths, others
     - above +0.4
     - above +0.4
     -
     - 0 / 0
     -
     -

.. list-table:: Revision B
   :header-rows: 1

   * - Class
     - Worst, no fill
     - Worst, 1.0 um fill
     - Fill cost
     - Failing (no fill / fill)
     - Logic / repeaters / nets
     - Unshared clock
   * - stage 6, slot 0
     - -0.351
     - -0.461
     - 0.110
     - 78 / 98
     - 4.76 / 1.55 / 0.06
     - -0.03
   * - stage 6, slot 1
     - -0.523
     - -0.602
     - 0.073
     - 90 / 105
     - 3.85 / 2.42 / 0.17
     - 0.08
   * - stage 6, slot 2
     - -0.496
     - -0.594
     - 0.098
     - 76 / 87
     - 5.12 / 1.32 / 0.06
     - -0.15
   * - stage 6, slot 3
     - -0.339
     - -0.457
     - 0.118
     - 72 / 92
     - 5.83 / 0.33 / 0.05
     - 0.08
   * - slot hits into the trigger combine
     - -0.373
     - -0.482
     - 0.109
     - 3 / 3
     - 4.42 / 1.79 / 0.06
     - 0.08
   * - drain into the record writers
     - -0.202
     - -0.279
     - 0.077
     - 7 / 26
     - 4.14 / 1.69 / 0.25
     - 0.16
   * - ports (worst: ``rec_ready``)
     - +0.254
     - +0.195
     - 0.059
     - 0 / 0
     - 0.89 / 1.13 / 0.03
     - 0.13
   * - SRAM paths, others
     - above +0.4
     - above +0.4
     -
     - 0 / 0
     -
     -

Stage 6 counts the bit timing's and frame decoder's registers of the slot and the four decoder control registers per slot that synthesis left unnamed (``_61539_`` to ``_61554_``, put in the slot where their worst path starts). ``scripts/stage6_slack.tcl`` counted only named registers, so it gave slot 2 and slot 3 of A as 0.241 and 0.136 ns where the unnamed ones keep 0.206 and 0.089 ns. It now counts them too (16 on this database) and gives A 0.117, 0.121, 0.206, 0.089 ns. Release 1.3's records of stage 6 at 7.272 ns (0.847 and 0.742 ns for slots 2 and 3) are therefore 0.035 and 0.047 ns high. With the fill the old count gave A 0.042, 0.057, 0.141, 0.040 and B -0.461, -0.602, -0.594, -0.457.

What the paths are made of
--------------------------

- Stage 6 of A starts at the decoder's state register. The state is decoded into the sync permissions (about ten gates, 2.5 ns), the bit timing takes the sync decision, and that one signal then selects all 42 bits of the next counts through 1.0 to 1.9 ns of the flow's fanout buffers. In B the clamp's compare of the shift with the jump width (about 1.35 ns) sits between the shift and the count select, and the same fanout tree follows it.
- The trigger combine's worst path starts at slot 1's match (the west arm) and finds the earliest position through a chain of four compares, one slot after another. About 1.8 ns of it is the repeater chain of the 2 mm wire to the inner corner.
- The drain's worst path adds up the queue and the reads in flight to decide ``space``, forms the grant, and carries it 1.7 ns through repeaters to slot 3's writer, where it selects the room test and the write pointer's enable.
- The unshared clock costs between -0.16 and +0.16 ns on every class, so the tree can win little. Every class but the ports needs the RTL.

Shortfall
---------

Revision A must keep about 1.0 ns on stage 6 (the ECO's cost of 0.47 to 0.74 ns, a round's extraction up to 0.16 ns worse than its repair, and the fill's 0.06 to 0.13 ns), and every other class about 0.15 ns plus its fill cost, so that revision B's rounds spend no cells on them. Against release 1.3's layout the grade is short by:

.. list-table::
   :header-rows: 1

   * - Class
     - Needed in A
     - A, no fill
     - Short by
   * - stage 6 (worst slot)
     - about 1.0
     - +0.089
     - about 0.9
   * - slot hits into the trigger combine
     - 0.25
     - -0.460
     - 0.71
   * - drain into the record writers
     - 0.22
     - -0.277
     - 0.50
   * - ports
     - 0.21
     - +0.250
     - none

``scripts/budget_paths.py`` on a copy of A's report cut at 200,000 characters: ``budget_paths: FAIL, /tmp/truncated.txt names 374 endpoints and holds 27 paths`` (exit 1).
