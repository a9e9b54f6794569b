Layer density and fill
======================

The block as delivered
----------------------

The sign-off command's DRC passed on both revisions of release 1.2 with the note that density was not checked. ``make density`` and ``make density-b`` (``scripts/density.sh``) then ran the kit's own density rules (``run_drc.py --density_only``) on ``build/flow/sbd.gds`` and ``build/flow_b/sbd.gds`` of that build, about 4 minutes each at 2 threads. Both fail:

.. code-block:: text

    density: Activ      Density % = 25.82%  [Min = 35.00%,  Max = 55.00%]
    density: Metal1     Density % = 20.87%  [Min = 35.00%,  Max = 60.00%]
    density: Metal2     Density % = 12.86%  [Min = 35.00%,  Max = 60.00%]
    density: TopMetal1  Density % =  4.34%  [Min = 25.00%,  Max = 70.00%]
    density: FAIL, rules missed: {'M3Fil.h', 'M2.j', 'AFil.g', 'M5.j', 'TM2.c', 'TM1.c', 'M2Fil.h', 'M3.j', 'M1.j', 'M4.j', 'M5Fil.h', 'AFil.g2', 'M4Fil.h', 'M1Fil.h'}

The rules missed are minimum densities: the global minimum of Metal1 to Metal5, TopMetal1 and TopMetal2 (``M*.j``, ``TM*.c``), and the minimum per window of 800 x 800 um of Activ and Metal1 to Metal5 (``AFil.g``, ``AFil.g2``, ``M*Fil.h``). No maximum is exceeded. The flow inserts no fill, and the deck measures over the bounding box, the empty notch included (it is the neighbour's, 20% of the box), and TopMetal2 belongs to the chip grid. The block therefore still leaves density to the chip: it is measured over the bounding box at the chip's level, with the neighbour's layout in the notch and the chip's grid on TopMetal2.

Trial fill
----------

The sign-off runs time the block without the capacitance that chip finishing's fill adds. To measure that cost, each revision's final GDS and database of the third build (``make signoff`` of ``db6a990``; its revisions are equal to those of the release 1.3 build, README) were filled and timed again (``scripts/fill_trial.sh``, ``make fill-trial`` and ``make fill-trial-b``). The denser fills below were made by the script's steps one by one on that build, with the same scripts and settings; ``scripts/fill_trial.sh a`` and ``scripts/fill_trial.sh b`` then ran end to end with the default fill and gave the same figures (setup +0.080628 and +0.033323 ns, stage 6 as in the tables), each ending ``fill_trial: PASS``.

Fill. ``scripts/fill.py`` applies the patterns, steps and keep-outs of the kit's own KLayout fill macros (Metal, TopMetal, and Activ with GatPoly) to the block's outline instead of a seal ring: the DEF's L-shaped outline 1 um in, the notch left empty, each SRAM's outline kept clear by 1 um (3 um on TopMetal1), metal fill 0.42 um from drawn metal and pins, TopMetal1 fill 3 um from TopMetal1, and Activ and GatPoly fill outside every cell's outline with the kit's keep-outs. TopMetal2 gets none. The kit's defaults put 1.5 um between fill squares on Metal1 and Metal2 and 2.0 um on Metal3 to Metal5; the kit's macro takes any distance down to 0.42 um (``M*Fil.b``), so the trial was also made at 1.0, 0.7 and 0.42 um on Metal1 to Metal5 (``FILL_SPACING_UM``). The default fill of revision A has 57,383 to 64,599 shapes a layer on Metal1 to Metal5, 9,731 on TopMetal1, 6,932 on Activ and 1,176 on GatPoly; the fill takes about 6 minutes a revision.

DRC of the fill. ``signoff run`` with only ``files.gds`` changed to the filled GDS, ``--only drc`` and ``[decks]`` ``density = true`` (the fill is in the GDS alone, in the top cell, as the command allows), on the default fill of both revisions: ``gds/wires``, ``gds/cells`` and all 862 rules of the deck pass, so the fill breaks no spacing, width or enclosure rule against the wires, cells or SRAMs; only the density rules fail (22 and 29 minutes at 4 and 3 cores, beside other runs).

Extraction. The flow's extraction (OpenRCX with the kit's rules, as sign-off uses) ignores fill held as the database's own fill shapes: a copy with all 284,485 metal fill shapes as ``dbFill`` gave a SPEF identical to that of the database without them. ``scripts/fill_db.tcl`` therefore puts the fill into a copy of the final database as wires of a net of its own, marked as ground, and the extraction counts each wire's coupling to the fill as capacitance to ground. Fill that floats, as chip fill does, couples less, so every figure below is an upper bound on the fill's cost. With the default fill, the slow extraction of revision A gained 3.6% of total net capacitance (452.8 to 468.9 pF over 40,322 nets), 2.1% at the median net and up to 50% on single nets.

Timing. The command's timing group (``signoff run`` with only ``files.odb`` changed to the filled copy, ``--only timing`` or ``--only slack``), both modes, slow, typical and fast corners; stage 6 by ``scripts/stage6_slack.tcl`` on the filled copy.

.. list-table:: Revision A, third build: worst slack (ns) without and with fill tied to ground
   :header-rows: 1

   * - Check
     - No fill
     - Kit's default fill
     - Fill at 1.0 um
     - Fill at 0.7 um
     - Fill at 0.42 um
   * - setup, ``func``, slow
     - +0.146
     - +0.081
     - +0.044
     - +0.021
     - +0.000
   * - setup, ``func``, typical
     - +1.826
     - +1.802
     - +1.794
     - +1.787
     - +1.790
   * - setup, ``func``, fast
     - +2.410
     - +2.396
     - +2.391
     - +2.388
     - +2.389
   * - setup, ``shift``, slow
     - +24.620
     - +24.521
     - +24.463
     - +24.438
     - +24.401
   * - hold, both modes, slow
     - +0.066
     - +0.075
     - +0.078
     - +0.085
     - +0.094
   * - hold, both modes, fast
     - +0.049
     - +0.052
     - +0.054
     - +0.055
     - +0.056
   * - stage 6, slots 0 to 3 (at least 0.6)
     - 0.723, 0.727, 0.847, 0.742
     - 0.663, 0.682, 0.782, 0.677
     - not run
     - not run
     - not run

.. list-table:: Revision B, third build: worst slack (ns) without and with fill tied to ground
   :header-rows: 1

   * - Check
     - No fill
     - Kit's default fill
     - Fill at 1.0 um
     - Fill at 0.7 um
     - Fill at 0.42 um
   * - setup, ``func``, slow
     - +0.083
     - +0.033
     - +0.004
     - -0.028
     - -0.048
   * - setup, ``func``, typical
     - +1.828
     - +1.802
     - +1.794
     - +1.787
     - +1.790
   * - setup, ``func``, fast
     - +2.409
     - +2.395
     - +2.391
     - +2.386
     - +2.387
   * - setup, ``shift``, slow
     - +24.444
     - +24.356
     - +24.305
     - +24.285
     - +24.253
   * - hold, both modes, slow
     - +0.087
     - +0.096
     - +0.104
     - +0.110
     - +0.120
   * - hold, both modes, fast
     - +0.051
     - +0.052
     - +0.052
     - +0.052
     - +0.053
   * - stage 6, slots 0 to 3 (setup)
     - +0.255, +0.083, +0.110, +0.267
     - +0.178, +0.033, +0.059, +0.205
     - +0.145, +0.004, +0.012, +0.149
     - not run
     - +0.073, -0.048, -0.034, +0.075

Hold is the same in both modes to 0.1 ps; each column of a revision is one run of the command, with both modes at the three corners.

Paths that moved (default fill). Revision A's worst setup endpoint stays ``u_trigger_combine.combined_pos[1]`` (+0.146 to +0.081 ns); across the 9,458 setup endpoints of ``func`` at slow the median change is -7.6 ps, and the largest loss, -200 ps, is on a ring segment's ``hold_data[29]`` with over 2 ns in hand. In revision B the worst endpoint becomes slot 1's ``u_bit_timing.ahead[0]`` (+0.096 to +0.033 ns), with ``shift_point_n[0]``, ``ahead[14]`` and ``lag[2]`` of the same slot within 6 ps: stage 6 of slot 1 again. Hold improves almost everywhere (median +2.7 ps at slow), since fill slows data more than the clock; the largest hold loss is -37 ps (-14 ps at fast) on an SRAM data input of slot 0 that keeps over 0.1 ns.

.. list-table:: Density of the kit's rules over the bounding box (revision A; revision B within 0.2 points), and what the windows inside the outline read
   :header-rows: 1

   * - Layer
     - No fill
     - Default fill
     - 1.0 um
     - 0.7 um
     - 0.42 um
     - Kit's bounds
   * - Activ
     - 25.82%
     - 28.70%
     - 28.70%
     - 28.70%
     - 28.69%
     - 35 to 55%
   * - GatPoly
     - 16.76%
     - 17.06%
     - 17.06%
     - 17.06%
     - 17.06%
     - at least 15%
   * - Metal1
     - 20.87%
     - 25.39%
     - 26.92%
     - 28.45%
     - 30.80%
     - 35 to 60%
   * - Metal2
     - 12.86%
     - 21.53%
     - 23.88%
     - 26.00%
     - 29.06%
     - 35 to 60%
   * - Metal3
     - 15.20%
     - 22.02%
     - 25.78%
     - 27.75%
     - 30.58%
     - 35 to 60%
   * - Metal4
     - 13.84%
     - 22.98%
     - 28.27%
     - 30.91%
     - 34.77%
     - 35 to 60%
   * - Metal5
     - 13.51%
     - 22.84%
     - 27.68%
     - 30.25%
     - 34.09%
     - 35 to 60%
   * - TopMetal1
     - 4.34%
     - 21.82%
     - 21.82%
     - 21.82%
     - 21.82%
     - 25 to 70%
   * - windows of Metal1 to Metal5 under 25% with at most 26% of their area in the notch
     - not counted
     - 20, at 21.6 to 25.0%
     - 2, Metal2 at 23.5 and 24.7% (19 and 26% of the window in the notch)
     - none
     - not run
     - at least 25% a window

The figures over the bounding box are the kit's deck (``run_drc.py --density_only`` by ``scripts/density.sh``, and the command's DRC with ``density = true`` for the default fill); the 0.42 um column is ``scripts/layer_density.py``, which gives the same figures as the deck to 0.01 point on the others. The notch holds nothing, so over the block's own outline each figure is 1.25 times the one above (Metal2 with default fill 26.9%, at 0.42 um 36.3%). The windows that still fail at 0.7 um each have 54 to 74% of their area in the notch. No fill brings TopMetal1 to 25% over the bounding box (27.3% over the outline), and Activ cannot reach 35% from the block's side: every row is full of cells, and Activ fill goes only into the margin and beside the SRAMs.

Decision
--------

With the kit's fill as its macros make it, neither revision loses setup or hold, even with the fill tied to ground: revision A keeps +0.081 ns and revision B +0.033 ns at slow, and hold stays at +0.052 ns. The block is therefore closed and signed off without fill, and chip finishing may fill over it.

That default fill does not meet the window minimum inside the block (20 windows of Metal1 to Metal5 at 21.6 to 25.0%), so the chip's fill over the block must be denser than the default, and the cost grows with it. At 1.0 um between fill shapes, every window that lies mostly inside the outline reaches 25% except two Metal2 windows that take a fifth of their area from the notch, and revision B keeps +0.004 ns in this bound. At 0.7 um revision B reads -0.028 ns, and at the kit's smallest distance, 0.42 um, revision A reaches +0.000 ns and revision B misses by 0.048 ns. The integration notes give the chip the rule that follows: over the block, the kit's fill patterns with at least 1.0 um between fill shapes on Metal1 to Metal5 and the keep-outs above, or the block timed again with the chip's own fill.

Failed or not checked
---------------------

* Every figure with fill is an upper bound: the fill is tied to ground, because the extraction has no floating fill. How much less floating fill costs was not measured.
* The density rules still fail on the block alone, with any fill, over the bounding box: the global minimums and the windows that take most of their area from the notch. They are left to the chip (integration notes).
* Only the default fill was run through the whole DRC deck; the denser fills were checked for density only (their shapes follow the same keep-outs, and 0.42 um is the kit's own minimum).
* The trial ran on the third build's databases, which equal the release 1.3 build's (README). ``scripts/fill_trial.sh a`` and ``b`` were then run on the release 1.3 build's databases with the default fill and gave the same figures (+0.080628 and +0.033323 ns, the same stage 6, ``fill_trial: PASS``); the denser fills were not repeated there.

The 150 MHz grade: density rules on the filled GDS
--------------------------------------------------

``FILL_SPACING_UM=1.0 FILL_DRC=1 FILL_JOBS=3 scripts/fill_trial.sh a`` on revision A of build ``m1`` (equal to release 2.0's revision A, README): the timing group on the filled copy as before (setup +0.182 ns, hold +0.056 ns; stage 6 FAIL in slot 1, 0.182 ns), then the command's DRC with the density rules on the filled GDS (1,607 s): ``FAIL  drc  3 of 17 items passed``. The markers (``build/signoff/fill_drc_a_s1.0/drc/density.lyrdb``):

* global minimums of 35% over the bounding box: ``AFil.g`` and ``M1.j`` to ``M5.j``, and ``TM1.c`` and ``TM2.c`` (TopMetal2 is left to the chip);
* 800 x 800 um windows under 25%: Activ and Metal1, Metal3 and Metal4 in the windows x 1200 to 2000 and 1560 to 2360, y 380 to 1180; Metal2 in six windows with x from 800 to 2360 and y 0 to 800 or 380 to 1180; Metal5 in three of those.

Each window marker reaches into the notch (x over 1416 um and y over 590 um), so no window wholly inside the outline fails, which is the grade's binding density rule; the window minimums of the markers and the global minimums are the chip's, since the neighbour's fill lies in the notch. ``FILL_SPACING_UM=1.0 FILL_DRC=1 FILL_JOBS=3 scripts/fill_trial.sh b`` on revision B of ``m1`` with round 2 kept (equal to release 2.0's revision B): timing on the filled copy FAIL as before (setup -0.046 ns, stage 6 slot 1 -0.046 ns), and the command's DRC with the density rules (1,381 s) ``FAIL  drc  3 of 17 items passed`` with the same 25 markers as revision A; each window marker reaches into the notch, so again no window wholly inside the outline fails.

Release 2.1: density rules on the filled GDS
--------------------------------------------

``FILL_SPACING_UM=1.0 FILL_DRC=1 FILL_JOBS=6 scripts/fill_trial.sh a`` and ``b`` on build ``d1`` (release 2.1), side by side: the timing group on each filled copy passes (A setup +0.260 ns, hold +0.054 ns, stage 6 0.820 to 0.981 ns; B +0.037 ns, +0.047 ns, stage 6 0.037 to 0.282 ns), and the command's DRC with the density rules gives ``FAIL  drc  3 of 17 items passed`` on each revision (1,312 s for A). Each ``density.lyrdb`` holds 22 markers: 8 global minimums over the bounding box (``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``) and 14 windows of 800 x 800 um under 25% (``AFil.g2`` and ``M1Fil.h`` to ``M5Fil.h``, with x from 1200 to 2360 um and y from 0 to 800 or 380 to 1180 um). Every window reaches into the notch (x over 1416 um and y over 590 um), read from each marker's ``window_bbox_um``, so no window wholly inside the outline fails. Release 2.0 had 25 markers of the same kinds.

Release 2.2: density rules on the filled GDS
--------------------------------------------

``FILL_SPACING_UM=1.0 FILL_DRC=1 FILL_JOBS=4 scripts/fill_trial.sh a`` and ``b`` on build ``e1`` (release 2.2), side by side: the timing group on each filled copy passes (A setup +0.467 ns, hold +0.050 ns, stage 6 0.743 to 0.880 ns; B +0.100 ns, +0.048 ns, stage 6 0.100 to 0.345 ns), and the command's DRC with the density rules gives ``FAIL  drc  3 of 17 items passed`` on each revision (1,199 s for A, 1,187 s for B). Each ``density.lyrdb`` holds 24 markers: the same 8 global minimums and 16 windows of 800 x 800 um under 25%. Fifteen windows reach into the notch. One does not: Metal2 (``M2Fil.h``) in the window x 400 to 1200 um, y 0 to 800 um, wholly inside the outline, at 24.502% in revision A and 24.524% in revision B (3,184 um2 short of 25% in A). The grade's binding density rule therefore misses there by 0.5 points with the 1.0 um fill. The other new Metal2 windows (x 800 to 1600 um, y 380 to 1180 um at 24.817%, and x 1200 to 2000 um, y 0 to 800 um at 24.045%) reach into the notch. A denser fill in that window, or spreading the Metal2 wire that takes the fill's room there, was not tried.

Release 2.3: the integration notes' fill at 0.7 um on Metal2
------------------------------------------------------------

On release 2.2's revision A, Metal2 fill alone at 0.84 and 0.7 um between shapes (``FILL_LAYERS=Metal2``, KLayout on the filled GDS) brought the short window at x 400 um, y 0 um from 24.50% to 25.67% and 26.95%, and the four windows wholly inside the outline to at least 25.67% and 26.95% (runs/mends_2_3.rst). The integration notes now give 0.7 um on Metal2 and 1.0 um on Metal1 and Metal3 to Metal5, and the timing ECO's fill copy and the sign-off script's fill trials use that fill (``FILL_SPACING_UM='1.0 Metal2=0.7'``).

``FILL_SPACING_UM='1.0 Metal2=0.7' FILL_DRC=1 FILL_JOBS=3 scripts/fill_trial.sh a`` and ``b`` on build ``f1`` (release 2.3), A beside revision B's ECO and B after the sign-off script: the timing group on each filled copy passes (A setup +0.317 ns, hold +0.047 ns, stage 6 0.645 to 0.926 ns; B +0.090 ns, +0.053 ns, stage 6 0.090 to 0.214 ns). The command's DRC with the density rules gives ``FAIL  drc  3 of 17 items passed`` on revision A (1,222 s) with 20 markers in ``density.lyrdb``: 8 global minimums over the bounding box (``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``) and 12 windows under 25% (``AFil.g2`` and ``M1Fil.h`` to ``M5Fil.h``), each in the window x 1200 to 2000 um or x 1560 to 2360 um, y 380 to 1180 um, which reach into the notch. No window wholly inside the outline fails. Revision B gives the same verdict (1,519 s) and the same 20 markers in the same two windows.

``scripts/layer_density.py`` on each filled GDS gives the four windows wholly inside the outline (x 0 or 400 um, y 0 or 380 um) at least these densities:

.. list-table::
   :header-rows: 1

   * - Layer
     - Revision A
     - Revision B
   * - Activ
     - 35.36%
     - 35.40%
   * - Metal1
     - 32.49%
     - 32.53%
   * - Metal2
     - 27.12%
     - 27.16%
   * - Metal3
     - 26.97%
     - 27.05%
   * - Metal4
     - 35.52%
     - 35.45%
   * - Metal5
     - 30.43%
     - 30.53%
   * - TopMetal1
     - 25.76%
     - 25.76%

Metal3, at 1.0 um, is now the lowest metal layer in those windows, 1.97 points above the minimum in revision A. The fill's cost with its Metal2 at 0.7 um was measured only as the whole fill above, not layer by layer.

Release 2.4
-----------

``FILL_SPACING_UM='1.0 Metal2=0.7' FILL_DRC=1 FILL_JOBS=3 scripts/fill_trial.sh a`` and ``b`` on build ``g1`` (release 2.4), each after the sign-off script's own fill trial of the same revision: the timing group on each filled copy passes (A setup +0.254 ns, hold +0.053 ns, stage 6 0.805 to 0.939 ns; B +0.109 ns, +0.057 ns, stage 6 0.109 to 0.242 ns). The command's DRC with the density rules gives ``FAIL  drc  3 of 17 items passed`` on revision A (1,392 s) with 20 markers in ``density.lyrdb``: 8 global minimums over the bounding box and 12 windows under 25%, each in the window x 1200 to 2000 um or x 1560 to 2360 um, y 380 to 1180 um, which reach into the notch. No window wholly inside the outline fails. Revision B gives the same verdict (1,574 s) and the same 20 markers in the same two windows.

``scripts/layer_density.py`` on each filled GDS gives the four windows wholly inside the outline at least these densities:

.. list-table::
   :header-rows: 1

   * - Layer
     - Revision A
     - Revision B
   * - Activ
     - 35.26%
     - 35.28%
   * - GatPoly
     - 20.14%
     - 20.10%
   * - Metal1
     - 32.42%
     - 32.47%
   * - Metal2
     - 27.45%
     - 27.40%
   * - Metal3
     - 27.02%
     - 27.01%
   * - Metal4
     - 35.67%
     - 35.60%
   * - Metal5
     - 30.98%
     - 30.95%
   * - TopMetal1
     - 25.76%
     - 25.76%

Release 2.5
-----------

``FILL_SPACING_UM='1.0 Metal2=0.7' FILL_DRC=1 FILL_JOBS=3 scripts/fill_trial.sh a`` and ``b`` on build ``h1`` (release 2.5), each after the sign-off script's own fill trial of the same revision: the timing group on each filled copy passes (A setup +0.358 ns, hold +0.054 ns, stage 6 0.673 to 1.017 ns; B +0.026 ns, +0.049 ns, stage 6 0.026 to 0.169 ns). The command's DRC with the density rules gives ``FAIL  drc  3 of 17 items passed`` on revision A (1,645 s) with 20 markers in ``density.lyrdb``: 8 global minimums over the bounding box and 12 windows under 25%, each in the window x 1200 to 2000 um or x 1560 to 2360 um, y 380 to 1180 um, which reach into the notch. No window wholly inside the outline fails. Revision B gives the same verdict (1,439 s) and the same 20 markers in the same two windows.

``scripts/layer_density.py`` on each filled GDS gives the four windows wholly inside the outline at least these densities:

.. list-table::
   :header-rows: 1

   * - Layer
     - Revision A
     - Revision B
   * - Activ
     - 35.29%
     - 35.33%
   * - GatPoly
     - 20.21%
     - 20.16%
   * - Metal1
     - 32.49%
     - 32.53%
   * - Metal2
     - 27.75%
     - 27.73%
   * - Metal3
     - 27.12%
     - 27.24%
   * - Metal4
     - 35.66%
     - 35.62%
   * - Metal5
     - 31.04%
     - 31.02%
   * - TopMetal1
     - 25.76%
     - 25.76%
