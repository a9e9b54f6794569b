Utilization after scan replacement (release 2.5's layout)
=========================================================

Build ``h1`` (the layout of release 2.5, stage inputs of ``710fe56``) misses the floorplan check's utilization bound: 55.06% of the core after scan replacement against the starting utilization of 53% +- 2 points. This record gives where the area comes from, the placement and tie-sharing changes tried against it, and why none was taken. The miss now stands in ``signoff/pending`` as ``floorplan/utilization``.

Where the area comes from
-------------------------

The figures are from ``h1``'s reports and databases, read with OpenROAD.

* The floorplan stage (``build/flow/reports/floorplan.txt``) counts 558,706 um2 of cells after scan replacement, with a tie cell on every tied pin (4,618 of them), and 583,020 um2 of SRAMs: 54.96% of the 2,077,515 um2 core. At 53% the netlist would need a die 1,200 um high (``needed_die_height_um``); the outline, a locked target since the RTL freeze, is 1,180 um high.
* The scan stage shares the tie cells: 3,793 of the 4,618 go (about 27,530 um2 at 7.26 um2 a cell). Of the 825 left, 697 already drive 6 pins, the most that the sharing allows (2 of the library's 8 loads stay free for antenna diodes); 4,618 pins need at least 770 cells.
* Timing-driven global placement keeps 29,680 um2 (``GPL-1013``): 3,558 buffers (28,726 um2) and resized cells. Its first repair found 838 fanout violations against the library's ``default_max_fanout`` of 8, 280 slew and 21 capacitance violations, and inserted 2,893 buffers in 991 nets; the largest trees are on the reset nets (195 buffers under ``rst_n``, 48 under ``ring_rst_n``). These buffers are not extra work of the placer: the resize stage of ``u0`` below (``h1``'s placement) inserts 1,162 more (1,086 for 69 fanout and 155 slew violations, 76 for setup), 4,720 in all.

Trials
------

Each trial is the flow of ``710fe56`` in a checkout of its own, from synthesis (same digest ``75755e34...``) through detailed placement or the scan stage, at 3 threads. ``u0``, the flow unchanged, repeated ``h1``'s placement at 12 threads to the last figure (29,680.35 um2 kept; detailed placement WNS +0.512 ns, stage 6 0.588, 0.649, 0.682, 0.630 ns), so the others compare with ``h1``. The utilization is the floorplan check's, on each trial's ``scan.odb``.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the first global placement (``flow/scripts/gplace.tcl``)
     - Area kept by timing-driven placement (um2)
     - Utilization
     - Detailed placement: WNS, stage 6 of slots 0 to 3 (ns)
   * - ``u0``
     - none
     - 29,680
     - 55.06%
     - +0.512; 0.588, 0.649, 0.682, 0.630
   * - ``u1``
     - keeps no buffer (``-keep_resize_below_overflow 0``)
     - 0
     - 53.63%
     - -0.072; -0.072, -0.060, -0.037, -0.005
   * - ``u2``
     - keeps only the late repair (``-keep_resize_below_overflow 0.3``: the repair at overflow 0.633 is virtual, the one at 0.193 is kept)
     - 44,596
     - 55.78%
     - +0.537; 0.621, 0.664, 0.696, 0.748
   * - ``u3``
     - no buffer pruning before the timing-driven repair (``set_opt_config -disable_buffer_pruning true``)
     - 30,928
     - 55.12%
     - not run (stopped after the scan stage)
   * - ``u4``
     - a third kept repair at overflow 0.12 (``-timing_driven_net_reweight_overflow {64 20 12}``; it added 973 um2)
     - 30,653
     - 55.11%
     - +0.543; 0.650, 0.655, 0.686, 0.663

``u1`` meets the bound only because the same buffering moves after the check: its resize stage starts from a global-placement WNS of -76.4 ns, inserts 4,235 buffers in 1,247 nets and 396 more (4,631, against 4,720 on ``u0`` over both stages), and ends with stage 6 below zero before the clock tree, where the flow keeps 0.7 ns of setup slack for revision B's clamp. The same trial on an earlier flow (``p1`` in runs/trials_150.rst) gave the same result. ``u2``, ``u3`` and ``u4`` keep more area than ``u0``.

Wider tie sharing, run with the scan stage's code on ``u0``'s ``gplace.odb`` and only the span changed, shares out 3,821 cells at 80 um, 3,833 at 100 um and 3,840 at 150 um, against 3,793 at 60 um: at most 47 cells, 341 um2, where 1,224 um2 would be needed to reach 55.00%. More pins a cell would give up the room for antenna diodes on the tie nets.

Decision
--------

None of the trials was taken, and no limit, setting or check was eased. The miss needs a smaller netlist or a larger outline; the RTL is mended only where an issue asks, and the outline is locked. It stands in ``signoff/pending`` as the project's own row ``floorplan/utilization`` with its figure and cause, under the requirements' rule for a target that three different, well-founded attempts have missed. ``scripts/check_floorplan.tcl`` prints the miss as ``OPEN (pending floorplan/utilization)`` and passes when every other check passes; a row that lists a check that passes, names no check or gives no reason fails it (``make check-floorplan-case``: the three bad lists under ``tests/cases/`` fail with their misses). ``scripts/steps.sh`` counts such a step as open, so ``make signoff`` and CI end with ``1 open`` and do not fail on it. The sign-off command reads the row as one of the project's own: a ``--release`` run of revision A on ``h1`` with the row in place gave ``SIGNOFF PASS sbd_150: 30 passed`` (in a checkout outside the project's folder, so ``lock`` was not applicable). The design is not signed off on this item.

Runs with the row
-----------------

* ``make check-floorplan-case`` on ``h1``'s ``scan.odb`` (at ``5303e05``): the bad settings fail as before, and the three bad pending lists fail with ``MISS pending row floorplan/utilization has no reason``, ``MISS pending row floorplan/chains lists a check that passes`` and ``MISS pending row floorplan/no_such_check names no check``. The check with the row reads ``floorplan check: 652 checks, 0 missed, 1 open``.
* ``SIGNOFF_RECORD=1 make signoff`` at ``66f3b6a`` on ``h1``'s build folder (run ``h2``): no stage ran again. ``SIGNOFF PASS sbd_150: 30 passed`` and ``SIGNOFF PASS sbd_150_eco: 31 passed`` with the same figures as ``h1`` (``runs/signoff.csv`` unchanged), then ``signoff.sh: 15 passed, 1 open, 0 failed`` with ``open: floorplan``, and the make ended without error.
* ``--release`` at ``6964abf`` on the same databases: ``SIGNOFF PASS sbd_150: 31 passed; not applicable: frozen, levels, faults`` and ``SIGNOFF PASS sbd_150_eco: 32 passed; not applicable: levels, faults``.
* CI (``.ci/run`` in a fresh clone of ``66f3b6a``, empty ``HOME``, ``CI_JOBS=4``): ``ci: 5 passed, 1 open, 0 failed`` with ``open: floorplan``.
