Stage 6 at 150 MHz
==================

Release 1.3's routed databases timed at 6.666 ns leave revision A's stage 6 with 0.12 to 0.24 ns and revision B's with -0.34 to -0.52 ns. The grade needs about 1.0 ns in revision A, so the loop's RTL has to gain about 0.8 ns in both revisions.

Cause
-----

In revision A the worst routed path ran from the frame decoder's state through the decode of the sync permissions (``hard_sync_ok``, ``resync_ok``), about ten gates, into the sync decision and its fanout to the count selects. These permissions depend only on decoder registers. In both revisions the shift measure (``shift_size``) and the step base waited for a count-down of ``lag``, whose borrow chain and fanout buffers take about 1.5 ns at the start of the shift, step and count paths. Revision B's clamp compare sits after the shift measure, so it inherits that delay.

Fix
---

The frame decoder now holds the six permissions in registers (``hard_allow``, ``resync_allow``), loaded from the decoder's next state and next bit registers. Each register holds the CAN permission when protocol bit 0 is set and the UART one when it is clear, and the outputs gate it with the timed protocols. The two permissions are equal in the reset state, so the reset value does not depend on the protocol copy, which has no reset.

The bit timing holds lag less 8 (``lag_less``, the upper 18 bits) as a register, loaded from each candidate less 8. The wrap and the free count-down take their values from count-downs of registers, the direct and inactive candidates are constants, and the stepped candidate comes from a third step adder on the base less 8. The count-down of lag now runs on ``lag_less`` to form the free candidate, in parallel with the loop.

The step adders sum both directions in parallel, and the shift's sign (``shift_back``) selects between them last. In revision B the step count is the jump-width register, so the sign was the latest input of the adder and its fanout tree sat in front of the carry selects. The count selects then take the step decision (``stepped``) last, since it settles after the sync decision in both revisions.

None of these changes touches a port, the late change's boundary (``u_sync_step``) or revision B's patch.

Results
-------

``tests/unit/loop_timing.sh`` synthesizes one slot's loop as the flow does and times it at the slow corner without wires, at 6.666 ns. Release 1.3 ran from its own ``rtl``, ``tests`` and ``eco`` with the same judge. The judge now also reports the class that limited release 1.3 after routing, from the decoder's registers to the counts::

    loop_timing: revision A: worst slack, stage 6: 2.117
    loop_timing: revision A: worst slack, decoder to counts: 3.775
    loop_timing: revision B: worst slack, stage 6: 2.275
    loop_timing: revision B: worst slack, decoder to counts: 3.929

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

At ``9a302c9`` the decoder class gains 0.76 ns in revision A and 0.98 ns in revision B, and the worst stage-6 path gains 0.12 ns in revision A and 0.45 ns in revision B. ABC's area mapping moves these figures by about 0.05 ns, and the decoder class by up to 0.35 ns, between versions of the same structure. Revision A's worst path now runs from the edge position through the shift measure and the step count into the step adder and ``lag``. That path is kept because revision B's ECO redirects the step count's loads to the jump-width register. Revision B's worst runs from ``ahead[2:0]`` through the wrap's low sum and the third adder into ``lag_less``. The loop costs about 790 cells more per slot without buffers, mostly the third step adder, the second direction of each adder and the count-downs.

Checks
------

These checks ran at ``9a302c9``. ``formal/stage6_equal.sh`` proves the bit timing (with ``sbd_sync_step``) and the frame decoder equal at their ports to release 1.3's, for both revisions, with registers matched by name and ``equiv_simple`` and ``equiv_induct`` at ``-seq 4``::

    stage6_equal: revision A: sbd_bit_timing: Of those cells 970 are proven and 0 are unproven.
    stage6_equal: revision A: sbd_frame_decoder: Of those cells 768 are proven and 0 are unproven.
    stage6_equal: revision B: sbd_bit_timing: Of those cells 984 are proven and 0 are unproven.
    stage6_equal: revision B: sbd_frame_decoder: Of those cells 768 are proven and 0 are unproven.

With ``--case`` the script applies ``tests/cases/stage6_wrong_permission.patch``, which breaks one permission term, and both revisions' frame decoder proofs fail (767 of 768 proven). ``formal/boundary.sh`` passes again once lag's count-down nets, which keep their names with another meaning, are left unmatched, and its case still fails. The unit bench passes (15 steps), as do ``tb/run.sh`` and ``tb/run.sh --revision b``, 12 runs each with 0 mismatches. Verilator's lint with ``-Wall``, as the bench builds, gives no warning on the project's RTL in either revision beyond the ``TIMESCALEMOD`` warnings that release 1.3 also gives.

Not done or unchecked
---------------------

* No synthesis of the whole block and no placement ran, so the routed gain is not measured. The judge has no wires, so it cannot show what the sync and step selects' fanout costs after placement.
* The gain in the worst stage-6 path at synthesis is well short of 0.8 ns in revision A. Ahead less 8 is still counted down in the loop, and revision B's clamp compare is unchanged. A compare split into its upper, middle and lower parts read 0.15 ns worse at synthesis and was not kept.
* The selects ``sync``, ``stepped`` and ``shift_back`` still fan out to every count bit. Copies of a select held on kept wires are merged again by Yosys and ABC, as a small trial showed, so real copies need kept cells or registers. ``sync`` and ``stepped`` leave ``u_sync_step``, whose ports the ECO relies on, so they cannot be copied outside it without changing revision B's patch flow.
* ``make signoff`` and the mutant run were not repeated.
