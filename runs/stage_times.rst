Stage times
===========

Wall time of each stage of revision A from an empty build folder (``build/flow/reports/stage_times.txt``, written by the Makefile as each stage ends). The first column is ``make signoff`` on flow ``15af7b1`` at the pinned 8 threads, with other runs of up to 9 threads sharing the 15 cores during the routing and ECO stages. The second is ``make gds`` on flow ``966a610`` at the pinned 12 threads on 2026-12-22, beside a 2-job run of the bench and mutants, followed by the sign-off run beside ``make eco-b``.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``15af7b1``, 8 threads (s)
     - ``966a610``, 12 threads (s)
   * - synthesis (ORFS)
     - 55
     - 35
   * - floorplan, macros, pins, power grid
     - 4
     - 3
   * - global placement
     - 193
     - 79
   * - scan replacement and stitching
     - 2
     - 2
   * - repair after placement
     - 63
     - 36
   * - detailed placement
     - 34
     - 21
   * - clock tree
     - 107
     - 71
   * - repair after the tree
     - 57
     - 35
   * - global route with repair and antennas
     - 487
     - 223
   * - detailed route
     - 1,069
     - 902
   * - timing ECO, round 1
     - 1,354
     - 1,138
   * - timing ECO, round 2
     - 1,468
     - 1,005
   * - timing ECO, round 3 (final)
     - 1,581
     - 949
   * - GDS
     - 54
     - about 60
   * - ``signoff run`` and the own checks
     - about 1,620 (8 jobs)
     - about 1,705 (4 jobs, beside revision B's ECO), own checks 120

The flow of ``15af7b1`` from synthesis to GDS took 6,528 s (1 h 49 min). The first run of round 1 was stopped after about 25 minutes, when the SRAM clock trim was added to the ECO rounds, and the stages from round 1 on were run again from the same routed database; the table gives the second run. The stages up to global route gave the same figures as a build of the same scripts in another folder earlier the same day, so the run repeats exactly at 8 threads.

The flow of ``966a610`` took 4,499 s of stages (1 h 15 min) to the final database. The same commit at the same 12 threads took 7,843 s on the machine of an earlier session, with routing at 1,858 s and the ECO rounds at 1,344 to 1,816 s, and its detailed routes came out different: the route's extraction read -0.325 ns there and -0.350 ns here, and the final round +0.146 and +0.120 ns. A second build of the same commit from an empty build folder in a fresh clone, on this session's machine and at the same 12 threads, gave the same figures through global route and then -0.325 ns on the route's extraction, and every figure of the README names its own run. The conclusion drawn then, that the detailed route does not repeat from run to run, was wrong: the two builds had different synthesized netlists (seven buffers named in another order), and from the same netlist the layout stages repeat exactly (runs/release_build.rst). The figures read up to global route agreed although the layouts already differed there.

``make signoff`` of ``db6a990`` in a fresh clone with an empty build folder (the third build, 12 threads, with no other run on the machine after its first 15 minutes) took 2 h 16 min in all: 59 minutes to revision A's final database (route 791 s, rounds 797, 729 and 716 s), 36 minutes for ``make eco-b`` and 41 minutes for ``scripts/signoff.sh`` (the sign-off runs 1,148 s and 1,098 s at 8 jobs, 14 steps). Its revision A read -0.325 ns on the route's extraction and +0.146 ns at the end, as the second build did, and its revision B repeated the second build's revision B: +0.083 ns, 382 cells.

``make signoff`` of ``93b94c0`` (the release 1.3 build: a fresh clone, an empty build folder, 12 threads) took 2 h 41 min in all, with the fill trials, both ``--release`` runs, a ``--record`` run and the views running beside it from the route stage on: route 1,142 s and rounds 1,060, 855 and 799 s, then ``make eco-b`` and ``scripts/signoff.sh`` (sign-off runs 1,209 s and 1,311 s at 8 jobs, 14 steps). Every routed stage's DEF file is identical to the third build's.

