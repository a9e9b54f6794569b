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
