SPI exit from WAIT_IDLE (release 2.5)
=====================================

A fault of the RTL of every release up to 2.4, on both revisions, was mended on the main line, and both revisions were laid out again in one ``make signoff`` (build ``h1``).

The fault
---------

The interface states that the SPI decoder starts in WAIT_IDLE and enters IDLE at the first sample at which select is inactive, and that a select edge in WAIT_IDLE starts nothing. The bit timing drove one signal, ``select_idle``, for two conditions: the decoder's exit from WAIT_IDLE and whether an activation in WAIT_IDLE may start a transfer. With an activation at sample 0 the signal was 0, even when select went inactive at a later sample of the word. A first decoded word that begins with an activation and has a deactivation later kept the decoder in WAIT_IDLE, and every later word of the same shape did too, so the transfer that followed them was lost on every slot.

``select_idle`` now flags a word with select inactive at any sample, and the decoder leaves WAIT_IDLE on it in the edge block and in the after-bit block. ``start_after_idle`` flags an activation after an inactive sample of its own word, and it alone lets an activation start a transfer from WAIT_IDLE, as before (``934e83a``). The frame decoder's proof harness and the stage-6 unit bench carry the new port.

Test that fails before the mend
-------------------------------

``+test=spi`` ends with two cases on all four slots, with 5-bit words, clock phase 0 and the most significant bit first (``ccd4f5f``). Short select levels run from before the enable on, so that after the filter select is active at samples 0 to 2 of every word, and ENABLE is written 1 by one ring update while they go on.

* With active-high select, the word after the first decoded one (filtered 1, 1, 1, 0, 0, 0, 1, 1) must give ``END 0``.
* With active-low select, each of the 40 words after the first decoded one must give ``END 0``. The transfer of 1, 0, 1, 1, 0 that follows from an activation at sample 0 must give FIELD 0x0016 at index 0 and ``END 1``.

On the RTL of release 2.4 (``3bfbea5``, with the new bench) ``+test=spi`` fails on both revisions, with the same lines on each slot::

    ERROR cycle 26970: slot 0, filtered select 1, 1, 1, 0, 0, 0, 0, 0 in word 26906, the first decoded one, and 1, 1, 1, 0, 0, 0, 1, 1 in word 26907: records none, expected END 0 for word 26907 (the decoder enters IDLE at the first sample at which select is inactive, SPI)
    ERROR cycle 30916: slot 0, filtered select active at samples 0 to 2 of every word from before the enable on, first decoded word 30891: records none by cycle 30916, expected END 0 for word 30892 first (the decoder enters IDLE at the first sample at which select is inactive, SPI)
    20 mismatches, stopping
    BENCH FAIL

The bench stops a run at 20 mismatches against the model, so on that RTL the run ends before the 40-word check, and the check 25 cycles after the first decoded word is the one that reports the second case. On the mended RTL ``+test=spi`` passes on both revisions (31,126 cycles, 907 records, 0 mismatches), and ``tb/run.sh`` and ``tb/run.sh --revision b`` give 12 passed, 0 failed.

On the mended RTL the stage-6 unit bench (``bash tests/unit/run.sh``) gives 15 passed, 0 failed on both revisions. ``tests/unit/loop_timing.sh``, one slot's stages 4 to 6 mapped as the flow does, at slow:

.. list-table::
   :header-rows: 1

   * - RTL
     - Revision A stage 6 (ns)
     - Revision B stage 6 (ns)
   * - ``850a223`` (releases 2.3 and 2.4)
     - +1.796
     - +1.908
   * - ``934e83a``
     - +1.883
     - +1.837

The WAIT_IDLE exit no longer depends on the select edge's place, so its term in the next state is a compare of the filtered select word alone.

Mutants and proofs
------------------

``signoff run signoff/sbd_150.toml --only lock,design,bench,coverage,mutants -j 3`` on the mended RTL and bench passed: ``all`` 28 of 30 (9 and 24 proved equivalent by the command, 15 and 16 set aside by its rule) with survivors 25 and 27, and ``control`` 18 of 20 with survivors 100 and 108. The sites are those of release 2.4. The decoder's new port moved the select of ``allow_bit`` to line 761 and the ``take_fresh`` branch to line 630, so ``formal/mutants/23.patch`` and ``25.patch`` were redrawn on those lines and apply without offset (``64d96f8``). ``make proofs``: 106, 25, 23, 98 and the ring spacing PASS; ``make proofs-case``: the three bad cases FAIL as they must.

Build ``h1``
------------

``SIGNOFF_RECORD=1 make signoff`` in the working checkout at ``710fe56``, 12 threads, started at 17:56 on 2026-12-26. The bench of ``ccd4f5f`` and the proofs' patches of ``64d96f8`` were committed while it ran. Neither is an input of a flow stage, and ``scripts/signoff.sh`` ran with the bench of ``ccd4f5f``. The build folder held release 2.4's build ``g1``. Each stage's signature is the content of its inputs, and the synthesized netlist changed, so every stage of both revisions and ``scripts/signoff.sh`` ran again. Synthesis gave digest ``75755e34...`` at the first attempt, which ``flow/synth_netlist.sha256`` now holds (``710fe56``). The synthesis that found it and the one in CI gave the same digest. Stage times: global placement 372 s, global route 365 s, detailed route 726 s, timing rounds 1199, 1024 and 1188 s.

Revision A, flow's figures and the project's stage-6 check (ns, slow corner):

.. list-table::
   :header-rows: 1

   * - Point
     - ``g1`` (release 2.4)
     - ``h1``
   * - detailed placement: WNS, stage 6
     - +0.555; 0.676, 0.629, 0.719, 0.620
     - +0.512; 0.588, 0.649, 0.682, 0.630
   * - after the tree: WNS, hold
     - +0.692, +0.029
     - +0.676, +0.030
   * - global route: WNS, overflow
     - +0.550, 0
     - +0.434, 0
   * - extraction after detailed route: WNS, hold
     - see runs/own_checks_2_4.rst
     - +0.220, -0.057
   * - after round 1 (with fill)
     -
     - +0.311 (+0.107)
   * - after round 2 (with fill)
     -
     - +0.521 (+0.353)
   * - final round (with fill)
     - +0.458 (+0.254)
     - +0.515 (+0.358)
   * - stage 6 on the final database
     - 0.885, 0.878, 0.985, 0.991
     - 0.858, 0.715, 1.065, 1.001

The routed tree spread wider than on ``g1``: the clock report read 441 ps of ``clk`` skew at slow on the routed design (283 ps on ``g1``). Round 1 padded 387 leaves with 558 ``sg13g2_buf_1``, after which the report on ``eco1.odb`` read 280 ps (1.923 to 2.203 ns). Round 2 padded 98 leaves and the final round 1. On the final database the report reads 228 ps at slow (1.962 to 2.190 ns, mean 2.035 ns) and 101 ps at fast, ``ring_clk`` 246 and 81 ps, and SRAM leads of 0.803 to 0.935 ns at slow. The mean insertion is 0.17 ns later than on ``g1`` (1.865 ns).

Utilization
-----------

The floorplan check on ``scan.odb`` reads 55.06% (1,143,857 um2 of cells and macros in 2,077,515 um2 of core), against 53% +- 2 points::

    checking utilization
      core 2077515 um2, cells and macros 1143857 um2, utilization 55.06%
      MISS utilization 55.06% is not within 2 points of 53%
    floorplan check: 652 checks, 1 missed

Release 2.4 passed it at 54.93% (1,141,199 um2), 0.07 points inside the bound, and its record notes that about 1,400 um2 more would fail it. This netlist has 2,658 um2 more. Synthesis gives 801 um2 more (1,127,020 against 1,126,219 um2 for the whole block with its macros, from ``make synth`` at ``3bfbea5`` and at ``710fe56``), because ABC maps the changed logic and its neighbours anew across the block. The tie sharing takes out 3,793 cells (3,792 on ``g1``). The rest, about 1,860 um2, is what timing-driven global placement keeps in buffers and upsized cells on this netlist. No limit or check was changed, and the flow was not changed to win the area back, so the check failed in this build's ``make signoff`` and in CI. runs/utilization_2_5.rst records the placement and tie-sharing trials that followed, none taken, and the miss's row in ``signoff/pending``.

Revision B
----------

Revision B's ECO ran on this revision A without a change of its own. The flow's extraction read -0.195 ns after the patch (stage 6 of slots 0, 1 and 3 below zero), +0.065 ns after round 1 (-0.016 ns with fill) and +0.063 ns after round 2 (-0.021 ns with fill). Round 2 missed setup with the fill, so one extra round ran and read +0.103 ns (+0.026 ns with fill, hold +0.038 and +0.049 ns), and ``revb_best`` kept it::

    revb_best_round: extra1: setup 0.063 ns, hold 0.042 ns, with fill -0.021 and 0.053 ns
    revb_best_round: final: setup 0.103 ns, hold 0.038 ns, with fill 0.026 and 0.049 ns
    revb_best_round: kept final (the last round)

``flow/scripts/held_nets.tcl`` held no net. ``scripts/check_frozen_b.tcl`` and the command count 328 cells added, 19 resized, 8 moved and 159 removed, with 7 antenna diodes 354 cells touched against 400, so 46 are in hand where the grade asks 50 (40 in release 2.4). The clock report on revision B's final database gives ``clk`` 1.958 to 2.194 ns at slow, 236 ps of skew, and 49, 37, 43 and 43 free places left on the configuration leaves of slots 0 to 3.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4 (``g1``), A / B
     - Release 2.5 (``h1``), A / B
   * - Setup at slow, hold at fast
     - +0.458, +0.047 / +0.201, +0.047 ns
     - +0.515, +0.045 / +0.103, +0.038 ns
   * - With the integration notes' fill
     - +0.254, +0.053 / +0.109, +0.057 ns
     - +0.358, +0.054 / +0.026, +0.049 ns
   * - Stage 6, worst slot
     - 0.878 / 0.201 ns
     - 0.715 / 0.103 ns
   * - Stage 6 with fill, worst slot
     - 0.805 / 0.109 ns
     - 0.673 / 0.026 ns
   * - ``clk`` skew at slow, final extraction
     - 244 / 235 ps
     - 228 / 236 ps
   * - Utilization after scan replacement
     - 54.93%
     - 55.06% (FAIL)
   * - Cell area (sign-off's count)
     - 626,648 / 630,927 um2
     - 634,100 / 638,346 um2
   * - Revision B cells touched
     - 360
     - 354
   * - Static IR on ``VDD``, power
     - 0.165%, 35.19 mW / 0.165%, 35.15 mW
     - 0.205%, 36.21 mW / 0.205%, 36.14 mW
   * - Timing models against flat timing
     - within 0.4 ps
     - within 0.4 ps (A), 0.3 ps (B)
   * - Lowest Metal3 window inside the outline, with fill
     - 27.02% / 27.01%
     - 27.12% / 27.24%

``scripts/signoff.sh`` ended ``signoff.sh: 15 passed, 1 failed`` with ``failed: floorplan``, so the make ended with an error after every step had run. Both full runs passed (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed``), as did the ``--release`` run of each revision (README, Status). The first ``--release`` run of revision A was started before the full run had written its figures to ``runs/signoff.csv``, and failed only its ``record`` item on release 2.4's figures (``power_mw: 36.208, recorded as 35.189``); it was run again after the full run. CI at ``64d96f8`` gave ``ci: 5 passed, 1 failed`` with ``failed: floorplan`` on the same 55.06%.

Revision B's stage 6 keeps 26 ps with the fill in slot 1 (109 ps in release 2.4). Not checked: whether another build of the same inputs gives the same layout was not tried.
