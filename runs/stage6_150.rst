Stage 6 at 150 MHz
==================

Release 1.3's routed databases timed at 6.666 ns leave revision A's stage 6 with 0.12 to 0.24 ns and revision B's with -0.34 to -0.52 ns. The grade needs about 1.0 ns in revision A, so the loop's RTL has to gain about 0.8 ns in both revisions.

Cause
-----

In revision A the worst routed path ran from the frame decoder's state through the decode of the sync permissions (``hard_sync_ok``, ``resync_ok``), about ten gates, into the sync decision and its fanout to the count selects. These permissions depend only on decoder registers. In both revisions the shift measure (``shift_size``) and the step base waited for a count-down of ``lag``, whose borrow chain and fanout buffers take about 1.5 ns at the start of the shift, step and count paths. Revision B's clamp compare sits after the shift measure, so it inherits that delay.

Fix
---

The frame decoder now holds the six permissions in registers (``hard_allow``, ``resync_allow``). Each next-state candidate of the decoder (inactive, an edge without a bit, an edge after the bit, a fresh transfer, the bit followed by its edge) gets its own decode of the permissions, and the bit's valid flag, which settles last, selects among them in the final mux. A first version decoded the chosen next state instead, which put the whole decode behind the valid flag and made the paths into the new registers the block's worst at placement (-0.464 ns on slot 1, trial ``t1`` in the trials record). Each register holds the CAN permission when protocol bit 0 is set and the UART one when it is clear, and the outputs gate it with the timed protocols. The two permissions are equal in the reset state, so the reset value does not depend on the protocol copy, which has no reset.

Three changes to the bit timing were tried and withdrawn: lag less 8 as a register loaded from each candidate less 8 (with a third step adder on the base less 8), step adders that sum both directions with the shift's sign selecting last, and the step decision selecting last in the count muxes. At synthesis without wires they gained 0.12 ns in revision A and 0.45 ns in revision B, but they cost about 790 cells per slot, and at global placement before repair slot 1's stage 6 fell from -0.89 ns (release 1.3's RTL) to -2.26 ns, with the new paths through a long wire inside the west arm. The bit timing is therefore release 1.3's, and the judge figures of these versions are kept below as the record of the attempt.

None of the kept changes touches a port, the late change's boundary (``u_sync_step``) or revision B's patch.

Results
-------

``tests/unit/loop_timing.sh`` synthesizes one slot's loop as the flow does and times it at the slow corner without wires, at 6.666 ns. Release 1.3 ran from its own ``rtl``, ``tests`` and ``eco`` with the same judge. The judge also reports the class that limited release 1.3 after routing, from the decoder's registers to the counts.

.. list-table:: One slot's loop at synthesis, slow corner, 6.666 ns
   :header-rows: 1

   * - Revision
     - RTL
     - Stage 6 (ns)
     - Decoder to counts (ns)
     - Cells
     - Without buffers
     - Flops
   * - A
     - release 1.3
     - 2.000
     - 3.011
     - 4,810
     - 3,808
     - 377
   * - A
     - ``45d3a2c``, lag less 8
     - 2.083
     - 3.907
     - 5,607
     - 4,496
     - 400
   * - A
     - ``b996c70``, both directions
     - 2.040
     - 4.039
     - 5,731
     - 4,518
     - 400
   * - A
     - ``9a302c9``, step decision last
     - 2.117
     - 3.775
     - 5,793
     - 4,602
     - 400
   * - B
     - release 1.3
     - 1.828
     - 2.954
     - 4,798
     - 3,800
     - 377
   * - B
     - ``45d3a2c``, lag less 8
     - 2.238
     - 4.012
     - 5,481
     - 4,374
     - 400
   * - B
     - ``b996c70``, both directions
     - 2.275
     - 3.656
     - 5,839
     - 4,660
     - 400
   * - B
     - ``9a302c9``, step decision last
     - 2.275
     - 3.929
     - 5,823
     - 4,602
     - 400

The kept RTL (release 1.3's bit timing with the candidate permissions) is measured in the block's placement trials, where it gave the best global placement of the four trials.

Checks
------

At ``b06996b``, ``formal/stage6_equal.sh`` (``make grade-proofs``) proves the bit timing (with ``sbd_sync_step``) and the frame decoder equal at their ports to release 1.3's, for both revisions, with registers matched by name and ``equiv_simple`` and ``equiv_induct`` at ``-seq 4``::

    stage6_equal: revision A: sbd_bit_timing: Of those cells 1130 are proven and 0 are unproven.
    stage6_equal: revision A: sbd_frame_decoder: Of those cells 768 are proven and 0 are unproven.
    stage6_equal: revision B: sbd_bit_timing: Of those cells 1144 are proven and 0 are unproven.
    stage6_equal: revision B: sbd_frame_decoder: Of those cells 768 are proven and 0 are unproven.

With ``--case`` (``make grade-proofs-case``) the script applies ``tests/cases/stage6_wrong_permission.patch``, which breaks one permission term, and both revisions' frame decoder proofs fail (767 of 768 proven). ``formal/boundary.sh`` passes unchanged. ``tb/run.sh`` and ``tb/run.sh --revision b`` pass all 12 runs with 0 mismatches each. Verilator's lint with ``-Wall``, as the bench builds, gave no new warning on the earlier version of the decoder; the candidate version was not linted separately beyond the bench's own build.

Not done or unchecked
---------------------

* Revision B's clamp compare is unchanged, and the selects ``sync`` and ``stepped`` still fan out to every count bit. Copies of a select held on kept wires are merged again by Yosys and ABC, as a small trial showed, so real copies need kept cells or registers. ``sync`` and ``stepped`` leave ``u_sync_step``, whose ports the ECO relies on, so they cannot be copied outside it without changing revision B's patch flow.
* Ahead less 8 is still counted down inside the loop.
