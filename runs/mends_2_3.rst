SPI select activation in an open transfer, and the chip's Metal2 fill
=====================================================================

Two faults of release 2.2 were mended on the main line, and both revisions were laid out again from an empty build folder in one ``make signoff`` (build ``f1``).

The faults
----------

SPI select activation in an open transfer. The decoder started an SPI transfer only in IDLE, or in WAIT with select idle, so it took its transfer state for the select level at an activation. A select level shorter than the protocol limits can leave a transfer open, because only the first deactivation of a word reaches the decoder, and a bit taken in that word then stayed in the transfer. The next activation did not restart it, and the held bit became the first bit of the new transfer's first word. ``spi_start_ok`` now also holds in BITS (``850a223``), which covers the edge block without a bit, the after-bit block and the fresh-bit path, since all three test it. A fresh bit at the activation without a deactivation before it closes nothing, so no END is written for the old transfer, as the interface states.

Metal2 fill. The integration notes gave the chip 1.0 um between fill shapes on Metal1 to Metal5. On release 2.2's layout, the 800 um Metal2 window at x 400 um, y 0 um, wholly inside the outline, read 24.50% (A) and 24.52% (B) with that fill. A breakdown of revision A's filled GDS in that window (KLayout, by hand) shows why it fell below release 2.1's 25.16%: the SRAMs take 23.5% of the window with the same Metal2 in both layouts, while drawn Metal2 outside them rose from 7.12% to 7.30% of the window and the fill that fits between the wires fell from 9.14% to 8.30%. Metal2 is the cell area's densest routing layer, and each wire keeps the fill 0.42 um away. The notes now give 0.7 um between fill shapes on Metal2 and keep 1.0 um on the other metal layers (``c927a99``). ``scripts/fill.py`` takes a distance a layer (``FILL_SPACING_UM='1.0 Metal2=0.7'``), and the timing ECO's fill copy and the sign-off script's fill trials use the notes' fill. On release 2.2's revision A, the Metal2 windows wholly inside the outline read:

.. list-table::
   :header-rows: 1

   * - Metal2 fill distance
     - x 0, y 0 um
     - x 0, y 380 um
     - x 400, y 0 um
     - x 400, y 380 um
   * - 1.0 um
     - 25.25%
     - 29.95%
     - 24.50%
     - 26.67%
   * - 0.84 um
     - 26.58%
     - 31.07%
     - 25.67%
     - 27.69%
   * - 0.7 um
     - 28.02%
     - 32.37%
     - 26.95%
     - 28.81%

The kit's deck places its windows on a 400 um step from the bounding box's lower left, with a last row at y 380 um and a last column at x 1560 um, so these four are the only windows wholly inside the L-shaped outline. ``scripts/layer_density.py`` now prints each layer's density in them (``22b4593``).

Tests that fail before the mend
-------------------------------

``+test=spi`` drives the case on every slot after switching the slots to 5-bit words (``cf5f7ed``): a transfer of 0x16, then a word with select inactive at samples 0 and 1, active at 2 and 3 and inactive from 4 with the raw SCLK rising at sample 2 (the filter delays each level by one sample), and five words later a new transfer of 0x0B. Each slot must record ``FIELD END 1 FIELD END 1`` with words 0x0016 and 0x000B at field index 0. On the RTL before the mend (``8b58903``, the locked model and the new bench) the run fails on both revisions, on this case alone::

    ERROR cycle 22987: slot 0, select inactive at samples 0, 1 and from 4 of word 22922 with a bit at 3, active again at sample 0 of word 22927: fields index 0 word 0016, index 0 word 0015, expected index 0 word 0016, index 0 word 000b (a select edge starts a transfer with field index 0 and no bits, SPI)

with 13 mismatches against the model before it, and 0x0017 on the least significant bit first slots. The record kinds read ``FIELD END 1 FIELD END 1`` on the faulty RTL too, so the field check is what catches it. With the mend all 12 runs pass on both revisions.

On the mended RTL, ``signoff run signoff/sbd_150.toml --only lock,design,bench,coverage,mutants -j 3`` passed: survivors 25, 100 and 108 at the sites of release 2.2 (25 is ``allow_event_bit[pick]``, 100 ``s8_event_valid`` never reset, 108 ``second_valid`` in ``busy``), 27 (``gap_return`` in the fresh-bit branch) proved equivalent by the command, and 15 and 16 set aside. The proofs' mutant patches apply without offset, ``make proofs`` passes all five and ``make proofs-case`` fails its three cases as it must. The unit test of the loop (``tests/unit/run.sh``) gives 15 passed on both revisions.

``tests/unit/loop_timing.sh``, one slot's stages 4 to 6 mapped as the flow does, at slow:

.. list-table::
   :header-rows: 1

   * - RTL
     - Revision A stage 6 (ns)
     - Revision B stage 6 (ns)
   * - ``9aea0de`` (release 2.2)
     - +1.860
     - +1.888
   * - ``850a223``
     - +1.796
     - +1.908

Build ``f1``
------------

``SIGNOFF_RECORD=1 make signoff`` in the working checkout with an empty build folder, 12 threads, started at 06:34 on 2026-12-25 at ``96ffdde``. Synthesis gave digest ``6d967595...`` at the first attempt (40,279 cells in the synthesis report; 31,777 by the command's count against 31,706 in ``e1``). Stage times: global placement 215 s, global route 217 s, detailed route 574 s, ECO rounds 871, 683 and 701 s. Global route ended with no overflow and detailed route with 0 violations. Revision A's stages ran once. Revision B's stages stopped three times, twice in the patch stage and once in round 1, and were mended before revision B was made (below), so the make was started again three times, and each time it ran only revision B's stages and what follows them.

Revision A, flow's figures and the project's stage-6 check (ns, slow corner):

.. list-table::
   :header-rows: 1

   * - Point
     - ``e1`` (release 2.2)
     - ``f1``
   * - detailed placement: WNS, stage 6
     - +0.554; 0.632, 0.616, 0.700, 0.686
     - +0.555; 0.676, 0.629, 0.719, 0.613
   * - after the tree: WNS, hold
     - +0.618, +0.030
     - +0.671, +0.032
   * - global route: WNS, stage 6
     - +0.160; 0.618, 0.581, 0.687, 0.636
     - +0.571; 0.665, 0.571, 0.673, 0.628
   * - extraction after detailed route: WNS, hold
     - +0.228, -0.075
     - +0.055, -0.035
   * - after round 1 (with fill)
     - +0.363 (+0.140)
     - +0.438 (+0.298)
   * - after round 2 (with fill)
     - +0.673 (+0.484)
     - +0.442 (+0.300)
   * - final round (with fill)
     - +0.687 (+0.467)
     - +0.475 (+0.317)
   * - stage 6 on the final database
     - 0.908, 0.796, 0.878, 0.935
     - 0.718, 0.933, 0.953, 0.988
   * - stage 6 with fill
     - 0.856, 0.743, 0.830, 0.880
     - 0.645, 0.804, 0.926, 0.925

The figures with fill are ``e1``'s at 1.0 um on every metal layer and ``f1``'s with the integration notes' fill (0.7 um on Metal2). Every ECO script of release 2.2 still changes this layout: round 1 takes out 2 delay-line buffers of earlier stages, the rounds buffer 16 drivers and add 4 and 2 SRAM clock pads and 19, 21 and 23 delay-line buffers.

Revision B's patch stage
------------------------

The patch stage holds revision A's clock nets and their drivers (dont-touch) and then repairs what the patch broke. On ``f1`` it stopped in ``repair_design``:

.. code-block:: text

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gen_slot\[2\].u_slot.u_config_gate.u_cell/SCE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net24228

Slot 2's scan enable net to four clock gates has 6 loads and 6 antenna diodes, which revision A's ECO rounds added after their repairs. The resizer counts the diodes against the library's fanout limit of 8, the command's fanout check leaves them aside (``fanout`` passes on revision A), and the resizer cannot put a held gate's pin behind a new buffer. ``flow/scripts/held_nets.tcl`` now holds, for the patch and both rounds, each signal net into a held clock cell that is over the fanout limit with its diodes, net24228 alone on ``f1``, and releases it while antennas are repaired (``5da93f7``). The first version held all 38 nets into held cells (``565db72``). The patch then stopped with ODB-0373, because a diode cannot join a held net (``731a8c3`` added the release), and round 1 stopped with RSZ-3003, because the driver strengthening had to buffer slot 3's configuration gate enable after its ``nor3_2``.

Revision B on it (``make eco-b``): the patch added 264 cells and removed 162. The flow's extraction read -0.312 ns after the patch (-0.435 ns with fill), +0.036 ns after round 1 (-0.070 ns with fill) and +0.176 ns after round 2 (+0.090 ns with fill, hold +0.028 and +0.053 ns). Both views met, so no extra round ran, and ``revb_best`` kept the last round. Stage 6: 0.186, 0.176, 0.301, 0.304 ns (``e1``: 0.339, 0.223, 0.459, 0.331 ns); with fill 0.100, 0.090, 0.197, 0.214 ns. ``scripts/check_frozen_b.tcl``: 336 added, 12 resized, 10 moved, 162 removed, 6 antenna diodes, 354 touched against 400 (46 in hand, the grade asks 50).

Sign-off
--------

``scripts/signoff.sh`` ended ``signoff.sh: 13 passed, 3 failed``, the same three as in ``e1``: revision A's floorplan check (utilization 56.26% after scan replacement) and clock report (``clk`` skew 356 ps at slow against 300 ps), and revision B's clock report (skew 341 ps, slot 3 with 7 free places on its configuration leaves against revision A's bound of 8). Both full runs passed (``SIGNOFF PASS sbd_150: 30 passed``, ``SIGNOFF PASS sbd_150_eco: 31 passed``), and so did the ``--release`` runs of both revisions (README, Status). The fill trials in the script use the integration notes' fill:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, hold (ns)
     - Stage 6 by slot (ns)
   * - A, no fill
     - +0.475, +0.021
     - 0.718, 0.933, 0.953, 0.988
   * - A, with fill
     - +0.317, +0.047
     - 0.645, 0.804, 0.926, 0.925
   * - B, no fill
     - +0.176, +0.028
     - 0.186, 0.176, 0.301, 0.304
   * - B, with fill
     - +0.090, +0.053
     - 0.100, 0.090, 0.197, 0.214

The density rules with that fill are in runs/density.rst (Release 2.3). Not run on ``f1``: ``make grade-proofs`` and ``make boundary-proof``, which hold only at ``680c2b0`` since the mends changed the units they compare.

Failed or not checked
---------------------

* ``scripts/signoff.sh``: revision A's utilization (56.26%) and both revisions' ``clk`` skew (356 and 341 ps) miss their bounds, and revision B's slot 3 keeps 7 free places on its configuration leaves against 8, as in ``e1``.
* Revision B keeps 46 cells in hand, not the grade's 50.
* The fill's timing figures are upper bounds with the fill tied to ground, and the cost of the 0.7 um Metal2 fill was not separated from the rest of the fill.
* The held net in revision B's patch is chosen by the resizer's own fanout count. The command's fanout check, which leaves the diodes aside, passes on both revisions.
