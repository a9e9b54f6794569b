Design review
=============

The plan of ``sbd`` was reviewed before design work by reviewers who had no part in it and who were given only the requirements and the plan. Each finding was shown with a concrete case worked through the plan, and the plan was then fixed. A later review of the interface rules for the ring crossing, the decoder start and the field index found six more cases. Every serious finding needs a covering test or run before sign-off.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - A slot set to fire only on SPI word 0 = 0xA55A also fires on later data words, because every other index holds some pattern and mask that a field can equal ({0x0000, 0xFFFF} hits every 0x0000 word). Unloaded entries hold power-up contents and hit at random.
     - serious
     - An entry whose pattern has a 1 where its mask has a 0 never hits. Every pattern memory is swept to that encoding after ``rst_n``, before its slot can be enabled.
     - ``+test=ring`` (never-hit entries at every index but one, and a slot enabled without patterns)
   * - R2
     - Closing the slot clock gate with a hit in stage 9 releases that hit at re-enable as a trigger with a stale position. A UART decoder stopped at bit 4 emits a byte that never occurred. A disabled slot cannot take a pattern load, and its record buffer cannot drain.
     - serious
     - The gate covers only stages 3 to 9 and the input side of the record writer. The ring crossing, the 1P (with a gate of its own) and port B of the 2P stay on the free clock. On disable the words in flight complete and the decoder is cleared. On enable the decoder waits for an idle bus. Slot configuration is accepted only while the slot is disabled.
     - ``+test=enable`` (disable and enable in mid-frame and with a hit in flight, enable on a busy bus) and ``+test=ring`` (patterns loaded into a disabled slot)
   * - R3
     - With a toggle handshake, ``ring_rst_n`` alone clears a toggle that stood at 1, and ``clk`` loads an all-zero frame in mid-traffic. Two ``ring_upd`` pulses while ``rst_n`` is held cancel out, so the ring has accepted transfers that are lost.
     - serious
     - Four-phase request and acknowledge, acting on the rising edge of the request. The holding register is kept until the acknowledge returns, a synchronized main ready bit goes back, and ``ring_upd`` is refused and flagged while the segment is busy or ``clk`` is in reset.
     - ``+test=resets`` (each reset alone in mid-traffic, ``ring_upd`` during ``rst_n``, an update in the first cycle after each reset)
   * - R4
     - Stage 6 was budgeted with typical flop figures. At the slow corner the scan flop costs 0.44 to 0.53 ns from clock to output and 0.30 to 0.34 ns of setup, which leaves about 5.9 ns, not 6.3. Revision A built to the old figure keeps about 0.25 ns, and revision B's select (0.30 to 0.36 ns derated) then misses by about 0.1 ns on a frozen layout.
     - serious
     - Stage 6 is budgeted at 5.9 ns. Revision A keeps at least 0.6 ns of stage 6 slack, or the clamp's measured delay if that is more, and every run records it.
     - stage 6 of both revisions before placement, ``tests/unit/loop_timing.sh``, and every flow stage's report (``build/flow/reports/*_timing.txt``, figures ``*_stage6_slot*_slack_ns``), recorded in ``runs/stage6.rst``, ``runs/west_arm_fence.rst`` and ``runs/slew_limit.rst``, and ``scripts/stage6_slack.tcl`` on the routed design. With signal slews held to 1.0 ns in every stage and the delay lines of setup repair removed, slots 0 to 3 keep 0.725, 0.645, 0.701 and 0.749 ns after the tree and 0.548, 0.688, 0.888 and 0.287 ns routed, with sign-off's slow-corner parasitics. After the timing ECO, whose setup repair holds stage 6 to 0.6 ns plus margin (``runs/eco.rst``), they keep 0.736, 0.710, 0.879 and 0.666 ns on the final design, met in every slot
   * - R5
     - Nothing in revision A reads the reserved jump-width field, so synthesis removes its register. A clamp built as a parallel candidate (phase plus or minus 16 times the jump width) costs 130 to 170 cells per slot, 520 to 680 at 4 slots, before hold buffers and moved cells.
     - serious
     - Stage 6 forms the resynchronized phase from a shift, so revision B adds the register, one compare and one select (45 to 85 cells per slot). Free sites are left beside each stage 6, and leaf buffers keep spare fanout. Keeping the register in revision A was not taken, because the late change adds it as new flops.
     - the loop of one slot in both revisions, ``tests/unit/loop_timing.sh``. The whole-design trial against revision A is not yet run.
   * - R6
     - ``SLOTS`` = 5 wins below 6,222 cells per slot, only 1.2% under the estimate. On a 5-slot die at 53%, the middle row of a three-row plan needs 2,661 um against a core width of 2,580 um.
     - serious
     - The specification lays out the 3- and 5-slot floorplans before ``SLOTS`` is chosen, with a fourth row at 5 slots (Specification, Floorplans for 3 and 5 slots).
     - the floorplan check in CI (``make ci-flow``), which places the rows at the chosen ``SLOTS``
   * - R7
     - Both macros carry NWell and Metal3 to their side edges, so neighbours need at least 0.62 um (NW.b). The rows as first drawn left 0.45 to 0.53 um.
     - serious
     - Macros in a row stand 2 um apart.
     - the floorplan check in CI (gap between macros in a row). DRC on the first GDS is not yet run.
   * - R8
     - The locked ``cells = 62000`` lets synthesis hold up to 93,000 logic cells, twice the estimate.
     - serious
     - Not changed. The locked figure is a ceiling, because synthesis settings alone move the count by half. The specification's 31,000 is held by choosing ``SLOTS`` nearest to it and by the cell count in every run record.
     - the cell count without ABC's buffers, reported by the floorplan stage. No run record is written yet.
   * - m1
     - A CAN edge can fall 2 to 4 samples after the sample point in the same word. A sync decision taken from the state before the bit then acts on the wrong state.
     - minor
     - The sync decision in that word uses the state after the bit.
     - ``+test=can`` and ``+test=uart``. Unit test ``tests/unit/run.sh``, cases "CAN edge 3 samples after a sample point" and "UART start edge 3 samples after a stop bit"
   * - m2
     - At 16 samples per bit and a sample point 2 samples after the sync edge, an edge that resynchronizes just after one sample point brings the next one 3 samples later, into the same word.
     - minor
     - The sample point lies at least 8 samples from the sync edge and from the end of the bit.
     - every run, which fails when the model sees a slot sample two bits in one word
   * - m3
     - An I2C START or STOP, or an SPI select edge, can share a word with a sampled bit, before or after it.
     - minor
     - The decoder handles both orders within a word.
     - ``+test=spi`` and ``+test=i2c``. Unit test ``tests/unit/run.sh``, cases "SPI select edges against sampling edges", "I2C STOP and START 3 samples after a bit" and "I2C START and STOP 3 samples before a bit"
   * - m4
     - The unit estimates add up to 28,200 cells, not 31,000.
     - minor
     - The estimate is stated as 28,200, and ``SLOTS`` is chosen from the first synthesis.
     - the cell count without ABC's buffers, reported by the floorplan stage
   * - m5
     - A flop with an asynchronous reset that drives an SRAM input can change inside the SRAM's 1 ns hold window when the reset is asserted next to a clock edge, and corrupt a write.
     - minor
     - Flops that drive SRAM inputs have no asynchronous reset.
     - ``scripts/sram_inputs.tcl`` on the placed or routed database. Each slot's ``fld_valid`` had an asynchronous reset and reached the pattern memory's enables and address select; it is cleared through the slot's active flag since ``9c09a5a``, and the check passes on the clock-tree database of that RTL
   * - m6
     - A pattern write and a match read of the same index had no stated outcome.
     - minor
     - The read gets the old entry.
     - ``+test=ring``
   * - m7
     - For a few ``ring_clk`` cycles after ``ring_rst_n`` is released, the ring's flops are still in reset, and a shift in that time is lost.
     - minor
     - The interface states a wait of 3 ``ring_clk`` cycles, and the status frame shows when the ring is ready.
     - ``+test=resets``
   * - m8
     - The plan did not say that the outputs go low asynchronously when their domain's reset is asserted, so a neighbour could not allow for a change in mid-cycle.
     - minor
     - The outputs go low asynchronously when their domain's reset is asserted.
     - ``+test=resets`` and the four-state reset check ``tb/reset_x.sh``
   * - m9
     - On the first estimate of the die, slots 2 and 3 would fill their band between the middle and south rows to about 70%.
     - minor
     - Slot 2 also uses the southwest corner, and halos are set explicitly.
     - the floorplan check and global placement in CI (``make ci-flow``)
   * - m10
     - Scan flops add about 48,000 um2, so a die sized before scan starts near 55%.
     - minor
     - The core is sized after scan replacement.
     - the floorplan check in CI (utilization within 2 points of 53%)
   * - m11
     - With the SRAM clock only 0.5 ns early, the 2P's write inputs miss hold at the slow corner by about 0.17 ns.
     - minor
     - The SRAM clock pins are clocked 0.8 ns early.
     - ``scripts/clock_report.tcl`` reports each SRAM clock pin's lead on the built tree (0.50 to 0.95 ns on the tree of flow ``8182f44``, so not 0.8 ns everywhere; slot 3's pattern memory leads by 0.50 ns), and hold at the fast corner is judged by sign-off's timing

Interface rules
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - S1
     - An I2C slot enabled while the bus is idle waits for a STOP before it decodes, so it misses the whole first transaction after the enable.
     - serious
     - The decoder starts at the first START after the enable and does not wait for a STOP.
     - ``+test=i2c``. Unit test ``tests/unit/run.sh``, cases "I2C write, read with repeated START, STOP" and "I2C bits before the first START"
   * - S2
     - The 8-bit field index has no rule past 255. In a long transfer it wraps, so field 256 is compared with entry 0 and can trigger falsely.
     - serious
     - The index stops at 255. Later fields are recorded with the ``past`` flag set and are not compared.
     - ``+test=spi`` (a 300-word transfer). Unit test ``tests/unit/run.sh``, case "SPI 300 fields in one frame"
   * - S3
     - ``rst_n`` asserted during a ring transfer leaves the request high. After the release ``clk`` can take it as a new request and replay the old frame, or the segment waits for an acknowledge that the reset removed.
     - serious
     - The segment drops its request when main ready falls and records ABORTED. After reset ``clk`` ignores requests and keeps main ready low until it sees the request low. The edge detector's previous-value flop resets to 1.
     - ``+test=resets``
   * - S4
     - ``ring_rst_n`` asserted during a transfer clears the holding register while ``clk`` is still reading it, so a cleared frame can be written.
     - serious
     - The holding register and its address have no reset. The status resets to UNKNOWN, so you repeat any write whose outcome you need.
     - ``+test=resets``
   * - S5
     - A pattern loaded soon after ``rst_n`` is released, while the sweep is still running, can be erased by the sweep.
     - serious
     - Main ready rises only after the sweep.
     - ``+test=resets``
   * - S6
     - A configuration write to an enabled slot is refused on the ``clk`` side, but the segment takes its outcome from the acknowledge alone and cannot report the refusal.
     - serious
     - ``clk`` decides the refusal and returns a refused bit that is stable before and during the acknowledge. The segment records REFUSED_ENABLED.
     - ``+test=ring``

Clock tree plan
---------------

The tree plan in the specification (Clock trees and scan) was read before its runs by a reviewer who was given only the requirements and the specification, and who worked a gate's branch against a free branch at both corners, an SRAM pin's lead and a late-change flop joining a leaf through it. The figures in the failing cases are the reviewer's estimates, not measurements. The covering runs are the clock tree stage and ``scripts/clock_report.tcl`` on its database and on the final database, recorded in ``runs/clock_tree.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - T1
     - A region near the pin padded with delay cells to match slot 3 arrives 60 to 80 ps early at fast against a buffer trunk, on top of the builder's spread.
     - serious
     - Delay buffers are ``sg13g2_buf_4`` and ``sg13g2_buf_1``, never delay cells. The balance is made at slow and both corners are bounded by the clock report.
     - clock report after the tree and on the final database, both corners
   * - T2
     - The SRAM lead window 0.6 to 1.0 ns breaks the write-hold argument at its low end, and 5% OCV on the unshared clock path eats most of the margin even at 0.8 ns. Hold binds at fast, where the lead shrinks to about 0.4 ns.
     - serious
     - The lead stays at 0.8 ns, trimmed to within 50 ps at slow, and the fast lead is reported. Hold of every SRAM input is judged by sign-off at fast with extraction and OCV, and the flow's hold repair buffers what misses.
     - clock report (fast leads), sign-off hold at fast
   * - T3
     - A 1P behind its pattern-memory gate, 500 to 700 um from its tap, may land later than its target, and hanging a pin after the balance cannot pull it earlier.
     - serious
     - Each pin hangs on the trunk net nearest to it that arrives at least 0.5 ns before its target, and delay buffers beside the pin bring it to the target.
     - clock report, every SRAM lead within 0.8 +- 0.2 ns at slow
   * - T4
     - Twelve SRAM branches hung on the balanced trunk add load and shift the taps behind them by 20 to 50 ps.
     - serious
     - Each SRAM branch hangs through an isolation buffer beside its trunk net's driver, before the balance.
     - clock tree stage log (balance rounds after the SRAM branches)
   * - T5
     - Eight late-change flops per slot need 8 free places on the configuration leaves, not 2, and nothing puts such leaves near stage 6.
     - serious
     - The clock report counts free places per slot and fails below 8 on the configuration leaves or 2 on the stage-6 leaves.
     - clock report, ``tests/cases/clock_report_full_config_leaves.tcl``
   * - T6
     - A branch turning north at x 800 crosses the middle-west SRAM row, which no signal can cross, so the router detours it unbuffered.
     - serious
     - A chain to the west arm turns north in the west channel or the inner-corner gap, whichever is shorter.
     - clock tree stage (trunk buffers in the west channel), global route
   * - T7
     - A slot gate (X1) driving the builder's top level directly breaks the slew limit and moves from estimate to extraction.
     - minor
     - The tree builder puts its root buffer after each branch driver, and each gate drives only its own branch of about 160 flops.
     - sign-off slew check on the final database
   * - T8
     - Means within 20 ps do not bound the spread, and 20 ps is finer than one delay buffer.
     - minor
     - The clock report gives the earliest and latest register behind every gate at both corners and holds the spread. The balance stops below 60% of a buffer's measured delay, so a branch can stay up to about 70 ps early.
     - clock report
   * - T9
     - Trigger-combine flops at the inner corner join a slot region and pull its root away from its flops.
     - minor
     - Free flops are split by location into branches of about 160, each with its driver at its own centroid.
     - clock tree stage log (branch list)
   * - T10
     - Regions share only the pin, so OCV on about 3.6 ns of unshared path costs hold at region boundaries and on scan hops.
     - minor
     - Regions share the chain from the pin to the hub. The chains from the hub to each region are not shared, which leaves this partly open. Hold is judged by sign-off in both modes and repaired by the flow.
     - sign-off hold, both modes
   * - T11
     - The two trunks run side by side in the south band, and their asynchronous coupling is not removed by CRPR.
     - minor
     - None. OpenROAD has no shielding command and sign-off does not judge crosstalk. Listed as open.
     - none
   * - T12
     - Clock cells placed at centroids land on occupied sites and can be moved by later legalization, also onto the sites that the late change needs.
     - minor
     - None. The tree's cells stay movable by later legalization. The late change's free sites are judged by the revision B run.
     - revision B clock report
   * - T13
     - In scan shift ``test_mode`` opens the SRAM-only gates, so every shift cycle clocks the SRAMs with enables from shifting flops.
     - minor
     - None in revision A, whose RTL is frozen. Scan shift is simulated through every chain, and the SRAM contents are not part of any scan test.
     - ``scripts/scan_shift.sh``
   * - T14
     - Chains stitched by location cross between gated, configuration and free branches many times, which needs shift hold fixes.
     - minor
     - None. Shift hold is judged by sign-off in ``shift`` mode and repaired by the flow.
     - sign-off hold, ``shift`` mode
   * - T15
     - The port reference latency must be set per corner, or port hold at fast is off by about 0.95 ns.
     - minor
     - Already so: the constraints take the register nearest the mean at every corner.
     - sign-off port budgets
   * - T16
     - The budgets of stage 6 and the SRAM read do not count skew or OCV on the unshared clock path, and the late change's flops should not put the SJW register in revision A.
     - note
     - The budgets stand as estimates, and setup is judged by sign-off with propagated clocks and OCV. Revision A's RTL is frozen, so the register stays in the late change.
     - sign-off setup

Revision B engineering change
-----------------------------

The plan of the late change in the specification (Revision B engineering change) was read before the ECO ran on a database by a reviewer who was given only the requirements and the specification. The figures in the failing cases are the reviewer's estimates. The covering runs are ``make eco-b`` on revision A's final database and the sign-off configuration ``signoff/sbd_eco.toml``, recorded in ``runs/eco_b.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - E1
     - ``sync_before``, ``sync_after`` and ``resync_ok`` have no net of their own in revision A, so a patch of the clamp alone is not revision B.
     - serious
     - The sync decision is found by function: revision A carries ``sync``, ``sync_before`` and ``sync_after`` on nets of their own in every slot, and each carrier is driven from the patch. Count bits whose logic ignores the step select get their next state from the patch too.
     - the cut's simulation and proof (``revb_cut.py``), sign-off ``equiv`` and ``rtl``
   * - E2
     - Three of the clamp's four inputs and one of its outputs are new logic, so the 270 cells from synthesizing the patch alone do not hold.
     - serious
     - The count is taken from the proved cut mapped by ABC: 844 gates and 32 flops.
     - ``make eco-b`` (``revb_cells_stat.txt``, ``revb.txt``)
   * - E3
     - Moving the loads of the kept nets leaves their drivers, the shift size that the clamp needs, unloaded.
     - serious
     - Loads move only from carriers, whose drivers stay and are the clamp's shift-size inputs. The sweep runs after the patch is connected, to a fixed point, and spares flops, ties, clock gates, diodes and gates that were already unloaded.
     - ``make eco-b`` (``revb_removed.txt``)
   * - E4
     - A kept net driven by a constant or a duplicated cone leaves loads on the unclamped step.
     - minor
     - Every net with the kept net's response is a carrier, and a plain (near-constant) response is never matched. The proof covers what is left.
     - the cut's proof
   * - E5
     - 2,048 random states do not prove a match; rare functions match constants or wrong nets.
     - serious
     - Matches must hold on two stimuli with biased blocks and every counterexample so far, and every register that reads the patch is proved with Yosys ``sat`` before the database changes, both for the cut and for the mapped patch.
     - the cut's proof, sign-off ``equiv``
   * - E6
     - The final database has fill in every free site.
     - serious
     - The fill is removed before placement and put back after routing; the counts leave fill out.
     - ``make eco-b``, ``scripts/check_frozen_b.tcl``
   * - E7
     - Nothing reserves or measures free sites beside stage 6.
     - serious
     - Not reserved in revision A, whose flow is frozen. Legalization's displacement of each new cell is measured, and the ECO's verdict fails above 60 um. Since ``18eb4e0`` the dead gates are removed before anything is placed, and each ``sjw`` flop goes on free sites found from the rows near its leaf, its distance from the leaf's centre held to the same 60 um. On two builds of revision A of ``966a610`` new cells then moved 4.3 um on average and 19.1 um at worst, and the flops sit within 32.1 um of their leaves. Before that, flops placed at their leaves' centres moved 60.0 and 79.2 um on the same two builds.
     - ``revb.txt`` (``revb_displacement_*``)
   * - E8
     - New cells pushed tens of um away cost stage 6 its reserve.
     - serious
     - Displacement is reported and limited as in E7, and each slot's stage-6 slack is reported before and after. On revision A of ``966a610`` (release 1.2 build) stage 6 of revision B keeps +0.217, +0.032, +0.226 and +0.108 ns in slots 0 to 3, and +0.255, +0.083, +0.110 and +0.267 ns on the second, third and release 1.3 builds. The earlier attempts on ``15af7b1`` missed it in every slot.
     - ``revb.txt``, ``scripts/stage6_slack.tcl`` on revision B
   * - E9
     - Placing the clamp at the centroid of all its pins pulls it toward the ``sjw`` flops.
     - minor
     - The ``sjw`` flops are left out of the centroid. No buffers are added on the static ``sjw`` nets beyond what repair adds.
     - ``make eco-b``
   * - E10
     - Pin swaps, buffers, clones and inverter pairs from repair break load pins named in the synthesized netlist.
     - serious
     - The synthesized netlist's pins only give the kept nets' response, by a vote; the loads that move are those of every carrier of that response.
     - the cut's simulation and proof
   * - E11
     - An inverse match adds an inverter and a stage to the loop.
     - minor
     - Inverse matches are inverted inputs of the cut, which ABC absorbs; the mapped patch's inverters are counted.
     - ``revb_cells_stat.txt``
   * - E12
     - The new flops' reset is not stated.
     - minor
     - Each ``sjw`` flop takes the reset net of a configuration register of its slot, as the RTL resets it with ``rst_n``. Recovery and removal are timed by sign-off.
     - sign-off timing
   * - E13
     - The leaves' count was taken from the plan, and rerouting a whole leaf can move its other sinks' wires.
     - minor
     - Leaves and their sinks are counted from the database (16 of 5 sinks per configuration gate). The leaf nets that get a flop are routed again, as every changed net is.
     - ``scripts/clock_report.tcl`` on revision B
   * - E14
     - The clock plan asks for 2 free places on stage-6 leaves that revision B does not use.
     - note
     - Revision B adds no stage-6 flop; the requirement stands in the clock plan.
     - none
   * - E15
     - A new flop must follow any hold buffer on its chain link, and take the nearest scan enable.
     - minor
     - Each new flop takes the next flop's scan input after its hold buffers and that flop's scan enable. The scan shift simulation counts chains by slot, so chains 0 to 3 grow by 8 each.
     - ``scripts/scan_shift.sh`` on revision B
   * - E16
     - The 400 cells are not enough once repair, diodes and resized cells count.
     - serious
     - Every new cell counts as added and every resized or moved cell of revision A as moved; ``revb.txt`` and ``scripts/check_frozen_b.tcl`` fail over 400. On revision A of ``966a610`` the count is 354 added and 21 resized, 375 against 400, and 382 on a second build, since the new flops' reset and scan enable join nets with room and repair adds 28 fewer buffers. The release 1.3 build gives the second build's count: by the sign-off command's rules 350 added, 18 resized and 13 moved (resized cells that legalization then moved), and 14 antenna diodes, 382 cells touched. The attempts on ``15af7b1`` missed it (1,152 and 1,284 cells).
     - ``revb.txt``, ``scripts/check_frozen_b.tcl``
   * - E17
     - Repair may size or buffer the frozen clock tree.
     - serious
     - Every clock net and its driver are held with ``set_dont_touch`` before repair.
     - sign-off ``frozen`` (``clock_tree``)
   * - E18
     - New cells on former fill sites can sit under revision A's wires.
     - minor
     - The detailed router routes the changed nets among the kept wires and reports violations; the DRC run judges the result.
     - ``revb_drc.rpt``, sign-off ``drc``
   * - E19
     - The new flops must carry revision B's register names, and unloaded registers must stay in their chains.
     - minor
     - The flops take the patched netlist's names (``gen_slot[n].u_slot.sjw[k]`` with the type suffix). Flops are never swept.
     - sign-off ``equiv``, ``scripts/scan_shift.sh``
   * - E20
     - An SJW write to an enabled slot may need the ring segment's refusal logic to change.
     - note
     - The patch does not touch the ring segment; its registers read nothing of the patch, so they are revision A's, which the simulation of every register confirms.
     - the cut's simulation, sign-off ``equiv``

The late change's boundary
--------------------------

The boundary in the specification (Late change, The late change's boundary) was read before revision A was laid out again by a reviewer who was given only the requirements, the plan and the specification, and who worked an edge beyond 16 x ``SJW`` after a sample point, ``SJW`` 0 and 255, a hard synchronization, and revision A's logic outside the boundary through it. The reviewer read an earlier wording, in which the flow held the module with dont_touch. The figures in the findings are the reviewer's estimates. The covering runs are recorded in ``runs/eco_b.rst`` (attempt 4).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - B1
     - The 0.6 ns of stage-6 slack kept in revision A was sized for one select, but revision B now puts a compare where revision A has a zero test, about 0.3 to 0.5 ns more.
     - serious
     - The specification's basis is restated for the compare. The trial of revision B at placement measured the clamp: revision A's stage 6 less revision B's after repair is 0.55 to 0.65 ns per slot, so revision A keeps at least 0.6 ns and both revisions' stage 6 are recorded at placement and on the final databases.
     - ``flow/scripts/revb_trial.tcl``, ``scripts/stage6_slack.tcl`` on both final databases
   * - B2
     - The boundary changes revision A's RTL and netlist after both were frozen.
     - serious
     - New freezes are declared with their reason. Revision A's bit timing with the boundary is proved equal to the frozen RTL's by Yosys, registers and outputs matched by name, and revision A is signed off again.
     - ``make boundary-proof`` (1,026 of 1,026 equivalences; ``make boundary-proof-case`` fails), ``make signoff``
   * - B3
     - A hard synchronization and a resynchronization permitted for the same edge would be clamped in revision B.
     - minor
     - The decoder never permits both: for each order they come from exclusive states of its one-hot state (``in_idle``, ``in_wait``, ``in_start`` with the sampled bit, ``in_eof`` with ``at_last``) in ``sbd_frame_decoder``. This is read from the RTL and not asserted. The bench's hard synchronization at SOF runs with ``SJW`` 0 and 255.
     - ``+test=jump_width`` on both revisions
   * - B4
     - An edge beyond 16 x ``SJW`` after a sample point.
     - note
     - Worked through by the reviewer: the bit at the point is sampled and the clamped point cannot fall back into the word.
     - ``+test=jump_width`` (late and early by more than, exactly and less than 16 x ``SJW``)
   * - B5
     - ``SJW`` 0 clears ``sync`` and ``sync_before`` as well as the step; ``SJW`` 255 is beyond by three routes, of which the bench's 4100-sample edge takes one.
     - minor
     - ``SJW`` 0 is meant to make no resynchronization at all (specification, Late change). No run drives shifts of 4080, 4081, 4095 or 4096 samples, so the other two routes at ``SJW`` 255 are covered only by the equivalence of revision B's netlist with its RTL, not by a directed run.
     - sign-off ``equiv`` on revision B; directed runs not added
   * - B6
     - Whether the module's replacement alone, with the register and its decode, is revision B.
     - serious
     - Before any layout, revision A's synthesized netlist with the edits applied, and revision A's placed database with the edits applied, were both proved equal to revision B's synthesis.
     - ``signoff run --only equiv`` on both (6 of 6 each), sign-off ``equiv`` on revision B's final database
   * - B7
     - Whether the count covers the sync decision, and the choice of the muxed shift size.
     - note
     - The patch per slot is revision B's whole module (sync decision, compare, step select) and the write decode: 59 gates mapped for area, 66 mapped for speed, and 8 flops. Two compares on the sources would need 93 per slot.
     - ``make eco-b-count``, ``revb_cells_stat.txt``
   * - B8
     - The ``fall_0`` gating of revision A's step count must not change its function.
     - note
     - Covered by the equivalence proof of B2, which matches every register.
     - ``make boundary-proof``
   * - B9
     - dont_touch blocks sizing, and the boundary should be checked for being intact.
     - minor
     - The module is not held with dont_touch, because ``repair_design`` stopped with an error on a dont_touch load when tried on the synthesized netlist. Revision B finds each port by its parent net's name or, where a removed buffer took the name, by a vote of the module's pins, and fails if any cell outside the module reads a net inside it.
     - ``flow/scripts/revb_edits.tcl`` (``revb_edits.txt`` report: cells, ports found by pins, leaks per slot)
   * - B10
     - The two free places on the stage-6 leaves are no longer used, and a new scan link may need a hold buffer.
     - note
     - The jump-width flops sit on the configuration leaves, so the stage-6 reserve stays unused by revision B. Hold buffers count in the cell budget.
     - ``revb.txt``, ``scripts/check_frozen_b.tcl``

Speed grade: 150 MHz
--------------------

The plan of the 150 MHz grade in the specification was read against the requirements, the grade's locked limits and release 1.3's figures. The covering runs are listed as they stand on the main line; a finding whose covering run has not yet passed is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - G1
     - Revision A's stage-6 reserve was set below what the ECO costs (0.47 to 0.74 ns on release 1.3), so slot 2 would end near -0.14 ns.
     - serious
     - Revision A aims at about 1.0 ns per slot (the ECO rounds' stage-6 repair aims 0.25 ns above the reserve) and is frozen only when ``make eco-b`` on its routed trial closes revision B. Revision B keeps its best ECO round (``57ed287``). Release 2.3 (build ``f1``): revision A keeps 0.718, 0.933, 0.953, 0.988 ns, and revision B meets setup at +0.176 ns and 0.176 to 0.304 ns in stage 6, 46 cells in hand. Open: the 50 cells in hand, so revision A is not frozen by the grade's rule.
     - ``scripts/stage6_slack.tcl`` and ``make eco-b`` on each routed trial (runs/trials_150.rst); build ``f1`` (runs/mends_2_3.rst)
   * - G2
     - Fill came last and was in no budget.
     - serious
     - The budget timed release 1.3's databases with and without the 1.0 um fill and gives each class its fill cost (0.06 to 0.13 ns). Since ``37f2279`` every ECO round repairs on the extraction of a copy with the chip's fill tied to ground, since ``c927a99`` the integration notes' fill with 0.7 um between Metal2 fill shapes. Release 2.3 keeps +0.317 and +0.047 ns setup and hold with that fill in revision A and +0.090 and +0.053 ns in revision B (the command's timing group on each filled copy), and revision A's stage 6 keeps 0.645 to 0.926 ns with the fill.
     - runs/budget_150.rst; ``FILL_SPACING_UM='1.0 Metal2=0.7' scripts/fill_trial.sh a|b`` on each routed build
   * - G3
     - Revision B's rounds would spend the 400-cell limit on revision A's other paths, and a compacted loop could take B's free sites.
     - serious
     - The trigger and drain classes were restructured in the RTL (routed ``t3``: every class but the grant's round trip above 0.4 ns), and placed timing of both revisions is within 5% of the period (``r4``: -0.055 ns, ``pb``: -0.058 ns after detailed placement). The spine tree at the tree stage of ``r6``: ``clk`` insertion mean 1.940 ns at slow, skew 226 ps, SRAM leads 0.712 to 0.897 ns, no leaf over 6 sinks, 12 to 45 free places per slot (``scripts/clock_report.tcl`` PASS). Release 2.2: the command counts 341 added, 15 resized, 8 moved and 11 diodes, 367 touched, and ``frozen`` and ``scripts/check_frozen_b.tcl`` pass. Open: 33 cells in hand where the grade asks 50, ``clk`` skew at slow of 367 ps on the routed tree with its extraction, and slot 3's configuration leaves with 7 free places left after revision B.
     - ``signoff run signoff/sbd_150_eco.toml`` (``frozen``) and ``scripts/check_frozen_b.tcl`` on the ECO trial; ``scripts/clock_report.tcl``
   * - G4
     - The draft limits scaled the port budgets with the period.
     - serious
     - The locked limits keep 2.9, 2.6 and 3.6 ns. The ports keep +0.25 ns on release 1.3's layout at 6.666 ns.
     - the command's port budgets in every timing run of the grade (runs/budget_150.rst)
   * - G5
     - Placement and tree work came before the RTL changes that are certainly needed.
     - serious
     - The RTL changes were decided by synthesis and placement trials and proved before the tree was reworked; the tree rework was judged on the same RTL.
     - runs/trials_150.rst (``t0`` to ``t3``), runs/stage6_150.rst, runs/paths_150.rst, ``make grade-proofs``
