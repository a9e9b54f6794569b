Mutant survivors
================

The mutant check of the full sign-off run on the final design passes on its thresholds (29 of 30 in ``all``, 17 of 20 in ``control``) and leaves four survivors: 25, 98, 99 and 106. ``signoff run signoff/sbd.toml --only mutants -j 2`` draws the same four with the same numbers, sites and changes, which its ``mutants/mutants.csv`` lists. Survivors 25 and 106 are proved unable to change a port, 99 is caught by a new bench check, and 98 is proved harmless through the reset, with the rest of its argument still open.

After the bench change below, ``signoff run signoff/sbd.toml --only bench,coverage,mutants -j 2`` passes with 29 of 30 in ``all`` and 18 of 20 in ``control``: mutant 99 is caught by ``test=resets``, and 25, 98 and 106 survive. Coverage is 99.87% of lines and 99.02% of branches. ``signoff run signoff/sbd.toml --only gatesim -j 2`` passes all 24 items with the new pulses on the synthesized and the final netlists.

The late change's boundary added ``rtl/sbd_sync_step.v`` at ``104d389``, and the record writer's lost-count sums changed at ``46a4f62``, and each change redrew the mutants. ``signoff run signoff/sbd.toml --only lock,design,bench,coverage,mutants`` passed on both:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``all``
     - ``control``
     - Survivors
     - Lines, branches
   * - ``9c09a5a`` (above)
     - 29 of 30
     - 18 of 20
     - 25, 98, 106
     - 99.87%, 99.02%
   * - ``104d389``
     - 28 of 30
     - 18 of 20
     - 16, 26, 98, 107
     - 99.87%, 99.02%
   * - ``46a4f62``
     - 30 of 30
     - 17 of 20
     - 94, 99, 108
     - 99.87%, 98.54%
   * - ``46a4f62``, ``test=records`` extended
     - 28 and 29 of 30
     - 18 of 20
     - 16, 26 (first run only), 99, 108
     - 99.87%, 99.27%
   * - ``46a4f62``, full sign-off run of release 1.1
     - 30 of 30
     - 18 of 20
     - 99, 108
     - 99.87%, 99.27%
   * - revision B, full sign-off run of release 1.1
     - 28 of 30
     - 18 of 20
     - 16, 26, 99, 107
     - 99.87%, 99.27%
   * - revision B, full sign-off run of release 1.2
     - 29 of 30
     - 18 of 20
     - 26, 99, 107
     - 99.87%, 99.27%

At ``46a4f62`` survivor 99 is ``s8_event_valid`` never reset (98 above, proof ``match_reset``) and 108 is ``second_valid`` stuck at 0 in ``busy`` (106 above, proof ``record_writer``). Survivor 94 is new: bit 11 of the kept sum for two dropped records stuck at 1. That sum is selected only when two records are dropped at one edge, which needs a record in the word right after a word with two (a field and an END or ERROR) while the buffer is full or a LOST record is pending. The bench gave that pair of words only with room in the buffer, so it never dropped two records at once, and branch coverage listed the same select (``rtl/sbd_record_writer.v`` line 102) as not taken. Before the change the same case went through a shared adder, which no mutant of that draw hit. The ``control`` score was therefore one below the 18 of 20 before the change, and the branch coverage 0.48 points below. An extended ``test=records`` now catches it (see `Survivor 94`_).

At ``104d389`` survivor 16 was ``test_mode`` inverted at the scan-enable pin of slot 0's pattern-memory clock gate. With that mutation the gate stays open in functional mode, so the pattern memory sees clock edges while its gate's enable (``read | write_valid | ~sweep_done``) is low. Its own enable ``A_MEN`` (``read | write_valid``) is then low too, and the kit's model does nothing on an edge without ``A_MEN``. At ``46a4f62`` the command set this mutant aside by its rule for RAM idle pins.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Site (slot)
     - Change
     - Answer
     - Result
   * - 25
     - ``rtl/sbd_frame_decoder.v`` line 570 (1)
     - ``gap_return`` stuck at 1 in the ``take_fresh`` branch of ``chosen_gap_return``
     - proofs ``frame_decoder`` and ``ring_spacing``
     - proved
   * - 98
     - ``rtl/sbd_match.v`` line 164 (1)
     - ``s8_event_valid`` never reset
     - proof ``match_reset``
     - reset phase proved, the rest open
   * - 99
     - ``rtl/sbd_match.v`` line 143 (3)
     - ``s7_field_valid`` never reset
     - ``test=resets``: a reset across one clock edge in test mode
     - caught
   * - 94 (at ``46a4f62``)
     - ``rtl/sbd_record_writer.v`` line 80 (3)
     - bit 11 of ``lost_two`` stuck at 1
     - ``test=records``: two records dropped at one edge with full buffers
     - caught
   * - 106
     - ``rtl/sbd_record_writer.v`` line 144 (0)
     - ``second_valid`` stuck at 0 in ``busy``
     - proof ``record_writer``
     - proved

Running the proofs
------------------

You run every proof with ``make proofs``, which calls ``formal/run.sh``. It needs ``sby``, ``yosys``, ``yosys-smtbmc``, ``yosys-abc`` and ``yices-smt2`` on the path. Set ``PROOF_DIR`` to keep the work folders out of the checkout (the default is ``build/proofs``). The target fails unless every proof ends in ``PASS``. ``FAIL``, ``UNKNOWN``, ``ERROR`` and the 900 s time-out of each job all fail it.

For each proof, the script copies the RTL into a stage folder, applies the survivor's patch from ``formal/mutants/`` to a copy of the one file it touches, and renames that module with the suffix ``_mutant``. The harness ``formal/NAME.sv`` instantiates the original module and the mutant side by side on the same inputs. ``formal/proof_top.v`` assumes that both copies start alike with the reset asserted, assumes the harness's conditions on the inputs in every step, and asserts the harness's invariant and its goal. The goal is that every output of the two copies agrees. Inputs that no condition constrains are free in every step. With ``multiclock on``, every clock and reset may change in any step, so the clocks have any phase and frequency relative to each other.

The SRAM macros are cut out of the model. Where both copies hold one, the harness gives both the same read data. That is sound because the invariant keeps both macros' pins equal in every earlier step, and a macro's output changes only after a clock edge. ``formal/clock_gate_model.v`` stands in for ``sg13g2_slgcp_1``: a latch that is open while the clock is low, followed by an AND gate.

.. list-table::
   :header-rows: 1

   * - Proof
     - Engine
     - Depth
     - Run time
     - Result
   * - ``record_writer`` (106)
     - smtbmc, yices
     - k-induction, 4 steps
     - 1 s
     - PASS
   * - ``frame_decoder`` (25)
     - smtbmc, yices
     - k-induction, 6 steps
     - 7 s
     - PASS
   * - ``ring_spacing`` (for 25)
     - abc pdr
     - unbounded
     - 26 s
     - PASS
   * - ``match_reset`` (98)
     - smtbmc, yices
     - k-induction, 8 steps
     - 1 s
     - PASS
   * - ``record_writer`` on ``tests/cases/mutant_observable.patch``
     - smtbmc, yices
     - k-induction, 4 steps
     - 0 s
     - FAIL at step 2, as it must

A step is one step of the multiclock model, in which any clock may rise or fall. The times come from ``make proofs PROOF_DIR=/var/cache/sbd-proofs/make`` (34 s in all) and ``make proofs-case`` with the same folder, one job at a time (smtbmc runs its base case and its induction as two processes).

The bad case shows that the machinery can fail. ``make proofs-case`` runs the record writer's proof on a mutation at the same site that does change a port (``commit_q`` stuck at 0 in ``busy``). The target passes only when that proof ends in ``FAIL``, and the base case finds the trace two steps after power-up.

Survivor 106
------------

``second_valid`` is set only when a field and an event arrive together, and on that edge the first record either commits (``commit_q``) or is dropped with a lost count pending (``lost_pending``). The term is therefore covered by the others of ``busy``.

``record_writer`` proves it for the whole record writer with every input free, both clocks free and the reset free. The invariant is that every register of the two copies agrees, and the goal is that ``pending``, ``read_data`` and ``busy`` agree. The invariant is 1-inductive, because ``second_valid`` is loaded at exactly the edge that also loads ``commit_q`` or ``lost_pending``. Since the mutant's ports equal the original's under any inputs, the slot around it cannot tell them apart either.

Survivor 25
-----------

``take_fresh`` needs an SPI or I2C protocol, and ``gap_return`` is read only in the UART START state. The protocol cannot change while the slot is enabled, and the decoder sees at least one tick with ``active`` low before the new protocol takes effect, which clears ``gap_return``.

``frame_decoder`` proves it for the decoder with every input free but one condition: the ``protocol`` input may differ from its value at the previous tick only in a tick with ``active`` low. Under it, the two copies' ``gap_return`` differ only while ``protocol_copy`` is SPI or I2C, every other register agrees, and every output agrees. The condition is needed. A bounded run of the same harness without it, asserting only that the outputs agree (depth 30, not part of ``make proofs``), found them apart at step 8.

The condition holds in the design for three reasons:

1. A write to address 1, which holds the protocol, is carried out only while ``enable_q`` is low, because the segment refuses addresses 1 to 5 while the slot is enabled (``refuse`` in ``rtl/sbd_ring_segment.v``).
2. ``active`` is ``enable_q`` delayed by five ``clk`` edges (``word_enable`` in ``rtl/sbd_slot.v``). It is low from the fifth edge after the write that clears ``enable_q`` until the fifth edge after the next write that sets it.
3. ``ring_spacing`` proves that two configuration writes of one segment are at least 5 ``clk`` edges apart.

The protocol therefore changes at least 5 edges after ``enable_q`` fell, where ``active`` is already low, and ``active`` stays low until 5 edges after the next enable. The slot clock runs from that enable on, so the decoder's first tick after the change falls in the window. Reasons 1 and 2 are read from the RTL and are not checked by a tool.

``ring_spacing`` proves the spacing for the segment of slot 0 with its two-flop synchronizers, and every slot's segment has the same logic. Both resets are released through ``sbd_reset_sync``. It rests on two conditions. ``ready_allowed`` rises only while the segment's request is low and at least 16 ``clk`` edges after ``rst_n``, as the top's ``ready_allowed`` needs every request low and the 256-entry sweep. ``ring_clk`` rises once every 2 to 8 ``clk`` edges, where 50 MHz against 137.5 MHz gives one in 2.75. k-induction cannot close this proof without written invariants over the synchronizers, because a stopped clock keeps any state for any number of steps, so the job uses ABC's PDR engine. Earlier versions of the harness without these conditions let PDR find writes 2 and 3 edges apart: one after a ``ring_clk`` stop long enough to keep a stale synchronizer value through the sweep, and one after ``ring_rst_n`` in mid-handshake with ``ring_clk`` faster than ``clk``. With the conditions and a bound of 7 it found two writes 5 edges apart, so 5 is the least spacing.

Survivor 99
-----------

In functional mode the slots' reset is released on the second ``clk`` edge after ``rst_n`` rises, so at least two edges fall inside it. ``s7_field_valid`` keeps the slot clock running while it holds 1 and loads ``fld_valid & word_valid``, which the first edge clears, so it is 0 before the reset ends. With ``test_mode`` high the synchronizer is bypassed, and a reset across a single edge leaves the mutant's ``s7_field_valid`` holding the field that stood at stage 6, which then hits after the reset.

``test=resets`` now ends with four short ``rst_n`` pulses in test mode, one per slot, each across exactly one clock edge with a field of the slot at stage 6. The check after each pulse is the one the functional pulses already make: no trigger and no record. The original RTL passes (``BENCH PASS``), and the bench built on the signoff run's ``mutated.v`` with ``+signoff_mutant=99`` fails with::

   MISMATCH cycle 133180 trigger: expected valid 0 pos 0 slot 0000, got valid 1 pos 011 slot 1000
   ERROR cycle 133824: trigger or record after a short rst_n pulse

Note that a pulse with no clock edge at all cannot be used. The original RTL then keeps ``fld_valid`` and ``word_valid``, which have no reset, and raises a trigger after the pulse too. The specification asks only that test mode open the clock gates and bypass the synchronizers, so a reset in test mode must span a clock edge.

Survivor 94
-----------

I2C gives two records in one word followed by a record in the next within the protocol limits. A repeated START 2 or 3 samples after the ninth bit's SCL rise ends the byte's field and the transfer in one word, and a STOP 8 samples later writes an END in the next word, as the interface's Records section states. ``test=i2c`` sends this with room in the buffer, where the older END is kept and only the newer one is dropped. The other protocols cannot give it. Every UART and CAN field, END and ERROR falls at a sampled bit, and a slot samples one bit per word, so no word holds two records. SPI gives a field and an END in one word when select goes inactive after the last sampling edge, but select must then stay inactive and then active for 8 samples each, so the next END comes two words later at the earliest.

``test=records`` now ends with two phases on all four slots, which decode one I2C bus while the stream is stopped:

* 45 transactions of 6 records fill the drain queue with one record of each slot and each buffer with 256, and two repeated STARTs after the ninth bit follow. Each slot must keep 257 records and write one LOST record that counts the other 21.
* A START and a STOP every 16 samples give 68,000 END records, and one repeated START after the ninth bit follows. Each slot must keep 257 records and write one LOST record with the saturated count 65535. This also takes the saturating selects of both sums (lines 81 and 82), which were not taken before.

The original RTL passes every run of the bench. The bench built on a copy of the RTL with bit 11 of ``lost_two`` forced to 1 in every slot fails ``test=records`` with::

   MISMATCH cycle 41385 record: expected valid 1 data 58000015, got valid 1 data 58000815
   ERROR cycle 41400: slot 0 LOST record counts 2069, expected 21

``signoff run signoff/sbd.toml --only lock,design,bench,coverage,mutants -j 2`` passed twice on the extended bench. Mutant 94 (slot 3) is caught by ``test=records`` in both, and ``control`` is 18 of 20 with survivors 99 and 108 as above. Lines are 99.87% (760 of 761) and branches 99.27% (409 of 412). The ``all`` score was 28 of 30 in the first run and 29 of 30 in the second. Mutant 16 (``test_mode`` at slot 0's pattern-memory gate, as at ``104d389``) survived both, and mutant 26 (``gap_return``, 25 above) the first, because the command neither set them aside nor proved them in those runs. Both runs shared the machine with a layout run, and whether that load kept the command's proofs from ending is not shown. The bench takes no part in those verdicts. An earlier run with only the first phase gave 30 of 30, with 16 set aside, and 18 of 20. The twelve runs take 5.3 s together, 1.2 s of it in ``test=records``. The full sign-off run of revision A on the release build set 15 and 16 aside and gave 30 of 30. Revision B's draw left 16 and 26 as survivors: 26 is ``gap_return``, which the proofs cover as 25, and 16 is the pattern-memory gate's ``test_mode``, which is argued above from the kit's model and not proved. In revision B's full sign-off run of release 1.2 (``18eb4e0``, on the same patched RTL and bench) the command set 15 and 16 aside by its rule and drew again, which left 26 as the only survivor of ``all`` (29 of 30); ``control`` kept 99 and 107.

Survivor 98
-----------

In functional mode, ``s8_event_valid`` keeps the slot clock running while it holds 1, so on the first edge inside the reset it loads the reset ``s7_event_valid``. It is 0 before the reset ends. In test mode a reset across one edge clears it in the same way, and after a reset with no edge the stale ``event_valid`` meets ``rec_en``, which the reset cleared, so no bench run can catch the mutant.

``match_reset`` proves the reset phase for ``sbd_match`` behind ``sbd_reset_sync`` in functional mode, with each copy's slot clock gated by its own ``busy`` through the gate model and the slot's other gate terms held low in reset. The mutant's ``s8_event_valid`` differs from the original's only while the reset is asserted and before its first ``clk`` edge. At every step outside reset the valid bits, ``busy`` and the slot clock agree, and so does the data that a match reads behind a valid bit. The same harness with the synchronizer bypassed fails at step 1 of the base case.

What stays open is the one extra slot-clock edge that the mutant gives inside a reset when ``s8_event_valid`` was 1 as the reset began. It clocks every register of the slot that has no reset and the record memory's write port. The argument that none of this reaches a port is not proved:

- After the reset the slot clock stays off in both designs until ``enable_q`` is written, and the first five slot-clock edges after that have ``active`` low, which reload the line registers, the edge filters, the bit timing's copies and every stage register.
- The decoder's ``word``, ``crc`` and the registers that change only with a bit (``part``, ``run``, ``parity`` and the others) are loaded when a frame starts, before any field uses them.
- The record memory entry that the extra edge may write lies outside the unread range, and every address is written again by a commit before it is read.

The mutant therefore stays a survivor without a test, and the argument above is the only answer to the part that the proof leaves out.

Release 1.3
-----------

The release 1.3 build (``make signoff`` of ``93b94c0``) drew the same mutants for revision A as the third build. In the full runs of revision A, that of the release 1.3 build's ``scripts/signoff.sh`` and that of the third build, the command proved mutant 26 (``gap_return`` stuck at 1, ``rtl/sbd_frame_decoder.v`` line 570) equivalent and gave 30 of 30 in ``all``; in the ``--release`` run of revision A of the release 1.3 build, made at 4 cores while revision B's ECO ran on the same machine, 26 survived and ``all`` was 29 of 30 (``build/signoff/release_a/mutants/mutants.csv``). Both pass the bar of 85%. ``control`` was 18 of 20 in both, with survivors 99 and 108 as above. Revision B's release run: 29 of 30 in ``all`` (survivor 26, with 15 and 16 set aside by the command's rule and redrawn) and 18 of 20 in ``control`` (survivors 99 and 107).


The 150 MHz grade
-----------------

The grade's RTL gives the command another draw. In every full, record and release run of build ``m1`` (revision A: ``build/signoff/full``, ``release_a``; revision B: ``full_b``, ``release_b``, ``rec_b_best``) ``all`` is 27 of 30 (9 and 22 proved equivalent by the command, 15 set aside) with survivors 16, 23 and 26, and ``control`` 18 of 20 (96 proved equivalent) with survivors 99 and 107 in revision A, 99 and 108 in revision B. 16 is the pattern-memory gate's ``test_mode`` (argued above), 26 is ``gap_return`` (the proof of 25), 99 is ``s8_event_valid`` never reset (the proof of 98), and 107 and 108 are the record writer's ``second_valid`` (the proof of 106); each of those patches still applies to the grade's RTL and ``make proofs`` passes on it.

Mutant 23 is new with the grade: bit 5 of ``allow_event_bit[pick]`` stuck at 0 where ``allow_bit`` selects it (``rtl/sbd_frame_decoder.v`` line 698, slot 3). That candidate is taken only with ``timed`` low (SPI or I2C), and bit 5 lands in ``resync_allow[2]``, which the outputs gate with ``timed`` on the next tick; the protocol changes only in a tick with ``active`` low, where ``allow_next`` takes ``allow_idle``. ``frame_decoder_allow`` (``formal/frame_decoder_allow.sby``: the frame decoder's harness with ``FREE_ALLOW``, ``formal/mutants/23.patch``) proves it under the same condition on the protocol as the proof of 25: every register of the two copies agrees, ``gap_return``, ``hard_allow`` and ``resync_allow[1:0]`` included, but ``resync_allow[2]``, which may differ only while ``protocol_copy`` is SPI or I2C, and every output agrees. ``make proofs PROOF_DIR=/var/cache/sbd-150/proofs2``: PASS by k-induction in 9 s (106, 25, 98 and the ring spacing PASS as before). ``make proofs-case`` must see two new cases fail, and does: the same harness on bit 5 of ``allow_after[pick]`` stuck at 0 (``tests/cases/mutant_allow_timed.patch``, which changes ``resync_ok`` under CAN) fails the goal at step 4 of the base case, and on mutant 25 it fails the invariant at step 2, since that harness holds ``gap_return`` equal, which shows that ``FREE_ALLOW`` takes effect.

Release 2.1
-----------

The mended RTL (``bbac499``, ``2f6ea5e``) gives the command a new draw. In the full runs of build ``d1`` (``build/signoff/full``, ``full_b``) ``all`` is 27 of 30 (9 and 24 proved equivalent by the command, 15 set aside) with survivors 16, 25 and 27, and ``control`` 18 of 20 (96 proved equivalent) with survivors 98 and 106 in revision A, 98 and 107 in revision B. 16 is the pattern-memory gate's ``test_mode`` (argued above). 25 is bit 5 of ``allow_event_bit[pick]`` stuck at 0 where ``allow_bit`` selects it, now under ``drop_bit``: the change of release 2.0's mutant 23, proved by ``frame_decoder_allow`` with ``formal/mutants/23.patch``. 27 is ``gap_return`` stuck at 1 in the ``take_fresh`` branch, proved by ``frame_decoder`` with ``formal/mutants/25.patch``. 98 is ``s8_event_valid`` never reset (``match_reset``), and 106 and 107 are the record writer's ``second_valid`` (``record_writer``). The two decoder patches were moved to the new name of the select (``drop_bit``) and the harness to the decoder's new ports (``start_first``, ``stop_first``, ``stop_before_start``). ``make proofs`` on the mended RTL: 106, 25, 23, 98 and the ring spacing PASS (``frame_decoder_allow`` 8 s); ``make proofs-case``: the three bad cases FAIL as they must.

Release 2.2
-----------

The second mends (``9aea0de``, ``117af57``) give the command another draw. Before the bench's ``records`` extension, ``signoff run signoff/sbd_150.toml --only mutants -j 3`` on the mended RTL passed its thresholds with survivor 110 besides the known sites: bit 4 of ``lost_count`` inverted in ``lost_three``, the new sum for three dropped records (slot 2). No case dropped three records at one edge. ``test=records`` now does so in both of its stream-stopped I2C phases (``a0c8b27``, runs/mends_2_2.rst), and a copy of the RTL with that mutation fails it.

In the full runs of build ``e1`` (``build/signoff/full``, ``full_b``) ``all`` is 27 of 30 in revision A (9 and 24 proved equivalent by the command, 15 set aside) with survivors 16, 25 and 27, and 28 of 30 in revision B, where the command also proved 27 equivalent. ``control`` is 18 of 20 (97 proved equivalent) with survivors 100 and 108 in revision A, 100 and 109 in revision B. The sites are those of release 2.1's draw under new numbers: 25 is bit 5 of ``allow_event_bit[pick]`` (``formal/mutants/23.patch``), 27 is ``gap_return`` in the ``take_fresh`` branch (``25.patch``), 100 is ``s8_event_valid`` never reset (``98.patch``), and 108 and 109 are the record writer's ``second_valid`` in ``busy`` (``106.patch``). The four patches were redrawn on the mended RTL, so that each applies without offset or fuzz (``0965fe7``). The harnesses connect and compare the new flags (``evt_second``, ``s7_event_second``, ``s8_event_second``, ``event_second``, ``third_valid``). ``make proofs``: 106, 25, 23, 98 and the ring spacing PASS; ``make proofs-case``: the three bad cases FAIL as they must. 16 is the pattern-memory gate's ``test_mode``, argued above and not proved.

Release 2.3
-----------

The SPI mend (``850a223``) leaves the draw's sites and numbers as they were. ``signoff run signoff/sbd_150.toml --only lock,design,bench,coverage,mutants -j 3`` on the mended RTL with the new ``spi`` case passed, with survivors 25, 100 and 108.

In the full runs of build ``f1`` (``build/signoff/full``, ``full_b``) ``all`` is 28 of 30 in revision A (9, 24 and 27 proved equivalent by the command, 15 set aside) with survivors 16 and 25, and 28 of 30 in revision B (9 and 24 proved equivalent, 15 and 16 set aside) with survivors 25 and 27. ``control`` is 18 of 20 (97 proved equivalent) with survivors 100 and 108 in revision A, 100 and 109 in revision B. The sites are those of release 2.2: 25 is bit 5 of ``allow_event_bit[pick]`` (``formal/mutants/23.patch``), 27 is ``gap_return`` in the ``take_fresh`` branch (``25.patch``), 100 is ``s8_event_valid`` never reset (``98.patch``), and 108 and 109 are the record writer's ``second_valid`` in ``busy`` (``106.patch``). The four patches apply to the mended RTL without offset or fuzz. ``make proofs``: 106, 25, 23, 98 and the ring spacing PASS; ``make proofs-case``: the three bad cases FAIL as they must. 16 is the pattern-memory gate's ``test_mode``, argued above and not proved.

Release 2.4
-----------

Release 2.4 changes only the flow, so the draw is release 2.3's. In the full runs of build ``g1`` (``build/signoff/full``, ``full_b``) the command gives the same verdicts as in ``f1``: ``all`` 28 of 30 in revision A (9, 24 and 27 proved equivalent, 15 set aside) with survivors 16 and 25, and 28 of 30 in revision B (9 and 24 proved equivalent, 15 and 16 set aside) with survivors 25 and 27; ``control`` 18 of 20 (97 proved equivalent) with survivors 100 and 108 in revision A, 100 and 109 in revision B. ``make proofs`` at ``db18018``: 106, 25, 23, 98 and the ring spacing PASS; ``make proofs-case``: the three bad cases FAIL as they must.

Release 2.5
-----------

The WAIT_IDLE mend (``934e83a``) adds a port to the frame decoder, which moves its later lines down by one, and leaves the draw's sites and numbers as they were. In the full runs of build ``h1`` (``build/signoff/full``, ``full_b``) ``all`` is 28 of 30 in both revisions (9 and 24 proved equivalent by the command, 15 and 16 set aside) with survivors 25 and 27, and ``control`` 18 of 20 (97 proved equivalent) with survivors 100 and 108 in revision A, 100 and 109 in revision B. 25 is bit 5 of ``allow_event_bit[pick]`` (``rtl/sbd_frame_decoder.v`` line 761, ``formal/mutants/23.patch``), 27 is ``gap_return`` in the ``take_fresh`` branch (line 630, ``25.patch``), 100 is ``s8_event_valid`` never reset (``98.patch``), and 108 and 109 are the record writer's ``second_valid`` in ``busy`` (``106.patch``). The two decoder patches were redrawn on the new lines and apply without offset (``64d96f8``). ``make proofs``: 106, 25, 23, 98 and the ring spacing PASS; ``make proofs-case``: the three bad cases FAIL as they must. Mutant 16, argued above and not proved, is set aside by the command's rule in both full runs of this build.
