Trigger and drain paths at 150 MHz
==================================

Release 1.3's routed databases, timed with the 150 MHz constraints, leave two classes of paths below zero at the slow corner besides stage 6. The slot hits into the trigger combine miss by 0.460 ns at ``u_trigger_combine.combined_pos[*]``, and the drain's grant into the record writers misses by 0.277 ns at 19 endpoints, the worst being ``gen_slot[3].u_slot.u_record_writer.write_pointer[7]``. Each class crosses the die on a wire of about 2 mm with 1.7 to 1.8 ns of repeaters, which no RTL change removes, so the logic on either side of the wire was cut down instead. No cycle is added, and every trigger and record stays on its cycle.

Cause
-----

The trigger path starts at the hit and position registers of slot 1 in the west arm and runs through the combine's search for the earliest position, a chain of four compares and selects in series, one per slot. ABC mapped it 26 cells deep, and the routed database spent 4.5 ns in logic on it.

The drain path starts at ``u_record_drain.queue_valid[1]``. Space for a grant was counted from the queue and flight valid bits with two adders and a compare, after which the grant crossed the die. In the writer the grant chose the room, the room chose the commit, and synthesis folded the commit into the write pointer's carry chain. The trial below maps this path 36 cells deep.

Fix
---

Each match unit now registers a 7-bit mark of its hit in stage 9 (``hit_within``), from the same values that its hit register takes. Bit p is set when the slot hits at sample p or earlier, so a hit at sample 7 sets none. The combine ORs the marks of the enabled slots and decodes the earliest position from where the marks begin, giving 7 when none is set, as before. The position register is no longer needed, so each slot gains 4 flops. Only the combine reads the marks, and ``hit`` is unchanged for the record writer.

The drain's space is now a register. At each edge it takes what the count of the queue and flight bits after that edge gives, so it always equals the old function of those registers. The grant is then the round-robin choice ANDed with a flop, and the round robin decides each slot from the pending bits and a mask of the slots ahead of it, which depends on the last grant alone. The writer works out the commit and the lost count's update for an idle and for a granted edge, and the grant only selects between them. The sums of the write pointer, read pointer and unread count are formed ahead of the grant and kept, so that synthesis cannot fold the select back into them. The queue is handled the same way for ``rec_ready``, which only selects between the loads and space worked out for a transfer and for none, so the port path also became shorter.

Timing trial
------------

``tests/unit/paths_timing.sh`` synthesizes the whole block flat as the flow does (Kogge-Stone adders, ABC's area script, slow library) and times it in OpenSTA at 6.666 ns with 0.22 ns uncertainty and 5% derate. Clocks are ideal and there are no wires, so these figures show only the logic that each class keeps. Depth counts every cell from the launching register to the endpoint, ABC's buffers included. ``--at release-1.3`` gives the figures before, and the working tree those after::

    paths_timing: class hits into the combine: worst 5.279 ns, gen_slot[1].u_slot.hit_within[3] to u_trigger_combine.combined_pos[0], 6 cells deep; deepest of 8 endpoints 6 cells; 0 below 0.6 ns
    paths_timing: class drain into the writers: worst 3.482 ns, u_record_drain.above[1] to gen_slot[1].u_slot.u_record_writer.write_pointer[1], 15 cells deep; deepest of 200 endpoints 20 cells; 0 below 0.6 ns

.. list-table:: Worst slack and depth before wires, slow corner, 6.666 ns
   :header-rows: 1

   * - Class
     - Release 1.3 (ns, cells)
     - Now (ns, cells)
     - Gain (ns)
   * - Slot hits into the combine
     - 3.278, 26
     - 5.279, 6
     - 2.00
   * - Drain into the writers
     - 1.947, 36
     - 3.482, 15
     - 1.54
   * - Pending bits through the drain into the writers
     - 2.348, 30
     - 3.674, 15
     - 1.33
   * - ``rec_ready`` into the drain
     - 0.829, 13
     - 1.222, 9
     - 0.39
   * - Cells, flops
     - 35,378, 4,529
     - 35,940, 4,546
     -

If the wires and the clock tree stay as in release 1.3, these gains would leave about +1.5 ns on the trigger path and about +1.2 ns on the drain path after layout. That is an estimate from a synthesis trial and must be confirmed by a placed and routed run.

Proof and testbench
-------------------

``formal/paths_equal.sh`` proves the drain and the writer each equal at its ports to release 1.3's module. The match units and the combine exchange the new marks, so they are proved as a group by proving the whole block equal to release 1.3's at its ports, which also covers the slot and top-level wiring. Registers are matched by name, and ``equiv_simple`` and ``equiv_induct`` run at ``-seq 2``. The clock-gate cell is modelled as an AND, because the proofs step every register on each cycle whatever its clock. The SRAM macros stay boxes, and the induction leaves them out, so that a difference ends as an unproven cell rather than an error::

    paths_equal: sbd_record_drain: Of those cells 298 are proven and 0 are unproven.
    paths_equal: sbd_record_writer: Of those cells 581 are proven and 0 are unproven.
    paths_equal: sbd: Of those cells 18150 are proven and 0 are unproven.
    paths_equal: PASS, expected PASS

With ``--case`` the script applies ``tests/cases/paths_equal_wrong_bit.patch``, which decodes bit 2 of the earliest position from the wrong mark, and must fail. It did, on that bit::

    paths_equal: sbd: Unproven $equiv $auto$equiv_make.cc:295:find_same_wires$38822: \u_trigger_combine.earliest_gold [2] \u_trigger_combine.earliest_gate [2]
    paths_equal: sbd FAIL (60 s)
    paths_equal: FAIL, expected FAIL

The record writer also still passes the late change's boundary proof (``formal/boundary.sh``), and the mutant survivors' proofs (``formal/run.sh``) pass with the match unit's new port.

``tb/run.sh`` ran all 12 runs of the design file on both revisions with no mismatch, and revision B's patch applies without offsets. The workload run prints ``FIGURE words_per_cycle 1.000``, ``FIGURE trigger_latency 11`` and ``FIGURE trigger_latency_spread 0`` on both. Verilator, with the options of the testbench build, gives the same 227 warnings as on release 1.3, and none is new.

``signoff run signoff/sbd_150.toml --only lock,design,bench,coverage,mutants`` passed design, bench, coverage and mutants (2 of 2 items, 3 survivors). The lock was not compared, because this checkout has no lock folder beside it.

Not checked
-----------

No placement or routing was run on this RTL, so the routed slack of both classes, the cost of the 16 wires that the marks add across the die, and revision B's ECO on it are open. The proofs rest on matching registers by name at ``-seq 2`` with the clocks left out, as the project's boundary proof does. The keeps and the worked-out cases cost 562 cells (1.6%) in the trial, which the next synthesis counts against the specification's estimate.

Grant formed beside each writer
-------------------------------

After the changes above, the worst routed path of the block was the record grant's round trip in one cycle, at +0.004 ns at slow. It starts at a writer's ``pending`` register, crosses to the round robin in the drain at the die's centre, and returns as ``grant`` to the writer's commit, ``port_a_data``, write pointer and SRAM read enable. Of its delay, 2.35 ns is logic and 3.1 ns is repeaters on the two long wires.

Each slot now forms its own grant bit next to its writer. The four ``pending`` bits and the drain's ``space`` register are sent to every slot, and each slot keeps its own copy of ``last_grant``, which it loads with the grant vector that it forms itself, under the same condition and with the same reset value as the drain's register. The drain still forms the same grant vector for its flight and queue registers, and it no longer drives a grant port. The writer is unchanged, so the late change's boundary proof still passes without new unmatched names. ``space`` is taken from the drain and not copied, because its next value depends on ``rec_ready``, which arrives at the south pins with 3.6 ns already spent.

After the change, no path from a ``pending`` register to a writer passes through the drain, and the path from the drain's ``space`` register to a writer crosses the die once, as before. The trial cannot show the wire that was removed, so its figures show only that the logic stayed about the same::

    paths_timing: class pending into the writers: worst 3.465 ns, gen_slot[3].u_slot.pending to gen_slot[1].u_slot.u_record_writer.lost_count[8], 22 cells deep; deepest of 200 endpoints 23 cells; 0 below 0.6 ns
    paths_timing: class pending into the drain: worst 4.411 ns, gen_slot[1].u_slot.pending to u_record_drain.last_grant[1], 11 cells deep; deepest of 8 endpoints 11 cells; 0 below 0.6 ns

.. list-table:: Worst slack and depth before wires, slow corner, 6.666 ns
   :header-rows: 1

   * - Class
     - Before (ns, cells)
     - After (ns, cells)
   * - Pending bits into the writers
     - 3.628, 21 (through the drain)
     - 3.465, 22 (through the slot's own round robin)
   * - Pending bits into the drain
     - 4.493, 12
     - 4.411, 11
   * - Drain into the writers
     - 3.348, 22
     - no named path
   * - Cells, flops
     - 37,684, 4,566
     - 37,716, 4,578

The trial does not name the drain's ``space`` register in either netlist, so the class of the drain into the writers covers only ``last_grant`` before, and nothing after. Timed from that register by hand, ``space`` reaches the writers with 3.76 ns of slack. The copies add 12 flops and 32 cells.

The proof of the whole block now matches each slot's copy of ``last_grant`` to the drain's register with ``equiv_add``, besides the registers matched by name. A copy has no counterpart by name in release 1.3, and without that match the induction can start from a copy that differs from the drain's, at any depth, since the pending bits can stay low. The drain alone is proved with ``grant`` and ``space`` exposed as outputs on both sides. Every proof passes at ``-seq 2``::

    paths_equal: 4 copies of the last grant matched to u_record_drain.last_grant
    paths_equal: sbd: Of those cells 18162 are proven and 0 are unproven.
    paths_equal: PASS, expected PASS

With ``--case`` the script still fails on bit 2 of the earliest position, as it must. A trial copy of the slot that loads its ``last_grant`` without ``space`` left the 16 bits of the copies unproven, so the match is not vacuous.

The bench passed all 12 runs of the design file on both revisions with 0 mismatches, and revision B's patch applies with an offset of 2 lines in ``sbd_slot.v``. Verilator lint with ``-Wall`` over the bench's sources gives the same 389 warnings as before the change, and none is new.

The direct wire from one slot's ``pending`` to another slot's round robin is as long as the Manhattan distance between the two slots. For slots on opposite sides of the drain, that can be close to the two wires that it replaces, so the gain depends on placement. No placement or routing was run on this change.
