Clock tree
==========

On the final database of flow ``4870374`` the clock report gave ``clk`` a register skew of 360 ps at slow and 260 ps at fast, against its bound of 300 ps, and ``ring_clk`` 511 and 383 ps against 400 ps. The pattern memories of slots 1 and 3 were clocked 1.050 and 0.596 ns ahead of the registers, against 0.8 +- 0.2 ns. That tree came from the stock builder with sink clustering, with every gate treated as a macro sink of the root. This record covers the attempts that replaced it with the tree of the specification's tree plan. Each attempt was judged at the clock tree stage with placement estimates, on the placed database of the same flow (``place.odb``), which the rebuild from a clean checkout reproduced exactly.

Cause
-----

The stock tree was a single tree from each pin, with the gates balanced as macros against a separate tree for the free flops. Behind each slot gate the builder hung one tree over all 665 flops of the slot, which spread over up to 1,500 um (slot 3 shares the south band with slot 2), so the gated branches alone spread by about 250 ps. The free flops, spread over the whole die, had one tree that spread by 310 ps. The SRAM pins were hung on the finished tree at the net nearest their target, with a guess of 0.25 ns for the pattern-memory gate's delay, and no trim.

Attempts
--------

1. Five regions per clock (one per slot and one shared), each gate at the centroid of its flops, a root buffer for each region's free flops, trunks of ``sg13g2_buf_16`` from the pin to each region, and delay buffers to balance. The tree builder skipped the root buffers' nets::

       [WARNING CTS-0105] Net "clk_root_slot2_net" already has clock buffer clk_root_slot2. Skipping...

   The new buffers had been marked as a timing source and their nets as clock nets. A test with three unmarked drivers (``sg13g2_buf_2``, ``sg13g2_inv_8``, ``sg13g2_buf_16``) was accepted, so the marks were dropped. The delay buffers were also placed from a guessed delay (0.09 ns for ``sg13g2_buf_4``, measured later at 0.135 ns), so the balance overshot by up to 0.4 ns and chased itself. Behind slot 3's gate the flops spread by 253 ps on their own. ``clk`` skew 897 ps at slow.
2. Branches instead of regions: each gate's flops and each clock's free flops split by location (k-means) into groups of about 240, a copy of the gate for each further group of a gate, the delay buffers' delay measured on those placed, and only 85% of each shortfall filled per round. The ``clk`` branch to slots 0 and 1 turned north in the west channel, since the first attempt's turn at x 800 crossed the middle-west SRAM row. SRAM pins were hung through isolation buffers before the balance and trimmed after it. ``clk`` skew 303 ps at slow and 272 ps at fast, ``ring_clk`` 147 and 118 ps, every SRAM lead within 0.70 to 0.90 ns, but 10 ``ring_clk`` leaves drove 7 sinks and slot 3's largest branch (359 flops) spread by 220 ps.
3. Branches of about 160 flops, leaves over 6 sinks split by a copy of their buffer, and the balance target fixed at the latest branch of the first round so that a branch that overshoots is not chased. A first run of this attempt split 573 nets, because its test for a leaf counted every flop input and not only clock pins; it was corrected before the run below.

.. list-table:: Clock report at the tree stage, placement estimates
   :header-rows: 1

   * - Tree
     - ``clk`` skew slow / fast (ps)
     - ``ring_clk`` skew slow / fast (ps)
     - ``clk`` mean at slow (ns)
     - SRAM leads at slow (ns)
     - Leaves over 6
   * - stock builder, flow ``4870374`` (final database)
     - 360 / 260
     - 511 / 383
     - 2.5
     - 0.596 to 1.050
     - 0
   * - attempt 1
     - 897 / 772
     - 201 / 215
     - 3.456
     - 0.296 to 0.545
     - 10 (unbuilt nets)
   * - attempt 2
     - 303 / 272
     - 147 / 118
     - 2.354
     - 0.701 to 0.897
     - 10
   * - attempt 3
     - 233 / 177
     - 100 / 111
     - 2.312
     - 0.747 to 0.879
     - 0

Attempt 3 has 35 branches and 167 delay buffers. Each slot keeps 21 free places on its configuration leaves, against the 8 that the late change needs, and 75 to 208 on the leaves of its stage 6.

Post-tree repair
----------------

Attempt 3 was judged with the post-tree repair (``post_cts.tcl``, placement estimates) before it was routed:

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ns)
     - Hold WNS (ns)
     - Hold buffers
     - Stage 6, slots 0 to 3 (ns)
   * - stock builder, flow ``4870374``
     - 0.344
     - 0.031
     - 530
     - 0.725, 0.645, 0.701, 0.749
   * - attempt 3
     - 0.518
     - 0.031
     - 148
     - 0.706, 0.656, 0.714, 0.730

Setup improves by 0.17 ns and hold repair needs less than a third of the buffers, since the tree's insertion is shorter and its branches closer in time. Global route of attempt 3 had no overflow.

Routed
------

The rebuild from a clean checkout reproduced attempt 3 exactly. On the routed design before the timing ECO (``route.odb`` with its slow and fast extractions), the clock report read ``clk`` at 273 ps slow and 141 ps fast, and ``ring_clk`` at 74 and 40 ps, but two SRAM pins led by more than their window::

    clock_report: gen_slot\[0\].u_slot.u_match.u_pattern_memory.u_macro/A_CLK leads the registers by 1.107 ns at slow, 0.472 ns at fast, off target
    clock_report: gen_slot\[2\].u_slot.u_record_writer.u_record_memory.u_macro/A_CLK leads the registers by 1.068 ns at slow, 0.449 ns at fast, off target

The placement estimates use the platform's clock wire figures, which make a long clock wire slower than its route, and the SRAM pins hang at the end of the longest single wires of the tree (from the trunk to the macro's pin edge). The leads moved by -0.07 to +0.30 ns from the tree stage to the route. A trim in each round of the timing ECO (``flow/scripts/clock_trim.tcl``) now reads the leads on the round's extraction and puts ``sg13g2_buf_4`` delay buffers (0.141 ns each, measured) ahead of every pin that leads by more than 0.9 ns, rounding down. Rounds 1 to 3 added 7, 3 and 0 buffers.

.. list-table:: Clock report on extraction (``CHECK_SPEF``), flow ``15af7b1``
   :header-rows: 1

   * - Database
     - ``clk`` skew slow / fast (ps)
     - ``ring_clk`` skew slow / fast (ps)
     - ``clk`` mean slow / fast (ns)
     - SRAM leads at slow (ns)
   * - routed, before the ECO
     - 273 / 141
     - 74 / 40
     - 2.240 / 0.963
     - 0.715 to 1.107, 2 off
   * - final
     - 276 / 146
     - 81 / 36
     - 2.259 / 0.971
     - 0.721 to 0.940

On the final database each slot keeps 21 free places on its configuration leaves and 75 to 208 on its stage-6 leaves, no leaf drives more than 6 sinks, and the clock report passes. At the fast corner the SRAM leads are 0.33 to 0.41 ns.

The stock tree on its own final database (flow ``4870374``) read 386 ps and 218 ps for ``clk`` and 676 and 385 ps for ``ring_clk`` on the same extraction, which is worse than its placement estimates (360 and 511 ps at slow).

Slot 3's record memory read clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the release build of ``966a610`` slot 3's record memory ``B_CLK`` leads by 0.663 ns at slow, 0.06 ns above the window's lower end, while ``A_CLK`` of the same memory leads by 0.910 ns. The tree stage's log gives the cause::

    delay buffers: sg13g2_buf_4 0.143 sg13g2_buf_1 0.113 ns
    lead round 1: gen_slot\[3\].u_slot.u_record_writer.u_record_memory.u_macro/B_CLK 324 ps early
    lead round 2: gen_slot\[3\].u_slot.u_record_writer.u_record_memory.u_macro/B_CLK -203 ps early

The trim covered 85% of the 324 ps with two ``sg13g2_buf_4`` at the pin (``clock_pad_134`` and ``clock_pad_135``), counted at the measured mean of 0.143 ns each, and they moved the pin by 527 ps. They sit at the end of the 1.7 mm wire from ``sram_clock_11`` (``sg13g2_buf_8``), where the slow edge gives each buffer about twice the mean delay. The trim only adds buffers, so the pin stayed at 0.597 ns on the tree stage's estimates and reads 0.663 ns once routed. The tree stage is frozen with revision A. A trim that measures the delay of a buffer where it is placed, or that takes one out when a pin ends late, would avoid it.

Open
----

The chains from the hub to each region run side by side where two regions lie the same way (slots 2 and 3 along the south band, slots 0 and 1 up the west channel), so they share only the hub, and OCV is charged on each chain as unshared path. A trunk that branches where the ways part would share more. The tree's cells stay movable by the later repairs and by the timing ECO.
