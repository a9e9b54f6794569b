Serial-bus decode and trigger block
===================================

``sbd`` is the serial-bus decode and trigger block of an oscilloscope acquisition ASIC. It decodes UART, classic CAN, SPI and I2C traffic from the thresholded probe lines, compares the decoded fields with programmed patterns, and raises one trigger with its sample position exactly 11 cycles after the sample word that caused it. Every decoded field is also written as a 32-bit record to a buffer in its slot and drained onto a valid/ready stream toward acquisition memory.

Each ``clk`` cycle a 160-bit sample word arrives from the front end. It carries 20 lines (16 digital probes and 4 analog comparators) with 8 samples per line at 1.1 GSa/s, so ``clk`` runs at the sample rate divided by 8. The trigger goes to the trigger interpolator and timebase, which sits in the notch of the block's outline and aligns the trigger by a fixed offset. Configuration and patterns arrive over a daisy-chained register ring on its own clock.

The block is built flat in IHP SG13G2 as one level named ``sbd`` with top module ``sbd``. It has ``SLOTS`` decode slots (4, within the accepted range of 3 to 5) and two SRAM macros per slot. The size target is about 31,000 standard cells.

What you see at the ports and in the ring registers, cycle by cycle, is specified in `Interface and behaviour`_. This document covers how the block is built and why.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 137.5 MHz (7.272 ns) in release 1.3, 150 MHz (6.666 ns) in releases 2.0 and 2.1
     - 25 MHz (40 ns)
     - 0.22 ns
     - 0.05 ns
   * - ``ring_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 25 MHz (40 ns)
     - 0.6 ns
     - 0.05 ns

In ``func`` the scan enable and ``test_mode`` are low. In ``shift`` both are held high by case analysis, and each domain shifts its own chains. ``test_mode`` opens every clock gate and bypasses the reset synchronizers, so that the reset ports reach the flops directly.

Timing is checked at two corners with 5% on-chip variation, early and late, on cells and nets.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM views
     - Parasitics
     - Binding check
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - maximum RC
     - setup
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - minimum RC
     - hold

Both modes are timed at both corners. The kit has no SRAM view at -40 C, so the fast corner uses the SRAMs' -55 C view.

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``). It is asserted asynchronously and released through an ``sbd_reset_sync`` in its domain. The outputs of a domain go low as soon as its reset is asserted. A reset of one domain alone leaves the other running and loses no ring transfer silently. What each reset clears, and when the ring takes its first shift after ``ring_rst_n``, are given in `Interface and behaviour`_ (Resets).

Every signal that crosses between the domains passes an ``sbd_sync`` (two flops). Each ring segment hands a frame to ``clk`` with a four-phase request and acknowledge, and a synchronized "main ready" bit goes back. There is no other path between the domains. The constraints bound each crossing path to one ``clk`` period and drop its hold check.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Placed
   * - ``sbd_line_select``
     - Registers the sample word and selects 3 lanes of 8 samples for each slot
     - Southwest corner, at the west pins
   * - ``sbd_slot``
     - One decode slot, holding the units below
     - Its own region
   * - ``sbd_edge_filter``
     - Majority-vote glitch filter, prefix scans for the first rising and falling edge and the end level of a lane (3 per slot)
     - Slot
   * - ``sbd_bit_timing``
     - Baud-phase accumulator with edge resynchronization for UART and CAN, clock-edge capture for SPI and I2C, START and STOP detection
     - Slot
   * - ``sbd_frame_decoder``
     - One state machine for all four protocols, CAN stuff-bit removal and CRC-15, 16-bit field words with an 8-bit field index
     - Slot
   * - ``sbd_match``
     - Reads pattern and mask for the field index from the 1P SRAM and compares under mask
     - Slot, at its 1P
   * - ``sbd_record_writer``
     - Forms 32-bit records, writes them through port A of the 2P SRAM and reads port B for the drain
     - Slot, at its 2P
   * - ``sbd_ring_segment``
     - Ring shift segment, holding register and crossing into ``clk`` (one per slot and one global)
     - Slot, or southwest corner
   * - ``sbd_trigger_combine``
     - ORs the hits of the enabled slots, the earliest sample position wins
     - Inner corner of the notch
   * - ``sbd_record_drain``
     - Round robin over the slots onto the stream, with a skid buffer
     - Southwest corner, at the south pins
   * - ``sbd_sram_sp``, ``sbd_sram_tp``
     - Wrappers of the 1P and 2P macros
     -
   * - ``sbd_sync``, ``sbd_reset_sync``, ``sbd_clock_gate``
     - Wrappers of the synchronizers and the clock-gate cell
     -

Pipeline
--------

A slot takes one word every cycle without stalling. The trigger path has 11 register stages from the sample pins to the trigger pins, for every protocol and slot.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Unit
   * - 1
     - ``in_q`` (160 bits), at the west pins
     - line select
   * - 2
     - ``sel_q`` (24 bits per slot)
     - line select
   * - 3
     - lane registers at the slot, after the transport across the die
     - slot
   * - 4
     - filtered samples
     - edge filter
   * - 5
     - edge positions and end levels
     - edge filter
   * - 6
     - phase, frame state, stuff count, CRC, field word and field index
     - bit timing, frame decoder
   * - 7
     - address latch inside the 1P SRAM
     - match
   * - 8
     - pattern and mask, captured at the SRAM pins
     - match
   * - 9
     - slot hit and position
     - match
   * - 10
     - combined trigger, after the transport to the inner corner
     - trigger combine
   * - 11
     - ``trig_*`` output flops
     - trigger combine

Records have no latency limit, but their cycles are fixed by the interface and the reference model just like the trigger, and the order of records within a slot is kept. The field index is known before its field ends, so the pattern read can move one cycle earlier if another stage needs the cycle.

Stage 6
~~~~~~~

The phase update, the resynchronization decision, the bit select, the next frame state, the stuff count and the CRC of one word all feed the next word, so stage 6 is a loop. It must close in one cycle because the phase advances every word, and a slot can neither stall nor change the fixed trigger latency.

To fit the period, stage 6 is built from candidates that are computed in parallel from registered values:

* the next phase with no edge, with a hard synchronization and with a resynchronization
* the next state, stuff count and CRC for a sampled 0, a sampled 1, no sampled bit, and a sampled bit followed by a sync edge in the same word

The late-arriving bit value and the sync decision then only select among them.

The phase is held as the number of samples from sample 0 of the word to the next sample point. A resynchronization by the whole measured error puts the phase at 0 on the edge, so for every shift that is not clamped the counts are set directly from SP and the edge position, with no adder. Only shifts of whole 16-sample steps pass a step adder, which adds bits 11 to 4 in 4-bit blocks summed for both carries and takes bits 20 to 12 from the base or the base plus or minus 1. The counts past a sample point in the word are constants plus the point's position. Three copies of the sample point drive the base select, the shift and the sync decision, so that no select fans out to every count bit. Revision B (see `Late change`_) drives the step count from ``SJW`` and the step select from its compare, so it adds nothing in front of the adder.

An edge can fall 2 to 4 samples after a sampled bit in the same word at 16 samples per bit, so the sync decision in that word uses the state after the bit. An I2C START or STOP, or an SPI select edge, can share a word with a sampled bit, and the decoder handles both orders within the word. A start and a stop can share a word too. The bit timing gives each its place against the clock edge and the other, and the decoder applies the edges and the bit in that order, each on the state left by the one before.

Protocols
---------

.. list-table::
   :header-rows: 1

   * - Protocol
     - Options
     - Lanes
   * - UART
     - 5 to 9 data bits, parity none, even or odd, one or two stop bits
     - RX
   * - CAN
     - 11- and 29-bit identifiers, stuff-bit removal, CRC-15, stuff, CRC and form errors
     - RX
   * - SPI
     - CPOL, CPHA, select polarity, word length 4 to 16 bits, either bit order
     - SCLK, data, select
   * - I2C
     - START, repeated START, STOP, acknowledge bit per byte
     - SCL, SDA

Each slot samples at most one bit per word. A word holds 8 samples, so this holds as long as two sample points, or two active clock edges, are more than 8 samples apart. The protocol limits follow from that:

* At least 16 samples per bit, and a sample point at least 8 samples from the sync edge and from the end of the bit. Two sample points are then at least 9 samples apart, with or without a resynchronization between them, in both revisions.
* SPI and I2C clock high and low times of at least 8 samples after filtering, so that a lane shows at most one edge of each kind in a word.
* SPI select and I2C SDA levels held for at least 8 samples, for the same reason.

The exact limits that the testbench holds to are in `Interface and behaviour`_ (Bit timing). Outside them the behaviour is defined by the same rules, and the testbench drives only the short levels that its run table names.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Area (um2)
     - Count
   * - Pattern and mask per field index
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - 416.64 x 118.78
     - 49,488
     - ``SLOTS``
   * - Record buffer, port A writes, port B reads
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 96,267
     - ``SLOTS``

Both macros are read in place from the PDK's ``libs.ref/sg13g2_sram``. Their pins all lie on the bottom edge in Metal2, and their supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on Metal4. BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied high.

At the slow corner the macros are slow next to the period:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Value
   * - Clock to output
     - 5.1 to 5.4 ns, up to 5.6 ns for the 2P at its largest load
   * - Input hold
     - 0.8 to 1.0 ns
   * - 2P write input hold
     - up to 1.09 ns

Every SRAM output is therefore captured by a flop at its pins with no logic in between. The SRAM clock pins are clocked about 0.8 ns before the mean register arrival at the slow corner. A write input launched at the mean arrival must then hold until 1.09 - 0.8 + 0.05 = 0.34 ns, which a launching flop's derated clock-to-output of 0.42 ns (0.44 ns x 0.95) already meets. This removes most hold buffers on about 90 inputs per macro and gives the read path its margin (see `Budgets`_). With only 0.5 ns the requirement would be 0.64 ns and every write input would need a hold buffer.

Flops that drive SRAM inputs have no asynchronous reset, so that a reset asserted next to a clock edge cannot corrupt a write inside the hold window.

A record is not read in the cycle in which it is written. A pattern write waits for a cycle without a match read, and a match that reads the index being rewritten gets the old entry. An entry whose pattern has a 1 where its mask has a 0 never hits. After ``rst_n`` every pattern memory is swept to that encoding in 256 cycles, and main ready rises only after the sweep, so unloaded entries and power-up contents cannot trigger.

Slot enable and clock gating
----------------------------

A slot's enable is written over the ring like any setting. The rest of the slot's configuration is accepted only while the slot is disabled, and a write to it while the slot is enabled is refused and reported in the segment's status. Patterns can be written at any time.

The slot clock gate covers stages 3 to 9 and the input side of the record writer. The ring segment with its crossing, the 1P (which has a gate of its own, opened by a read or a write), and port B of the 2P with its capture flops stay on the free clock. A disabled slot can therefore still be loaded and drained.

When a slot is disabled, its gate stays open for the pipeline depth, so that words captured while the slot was enabled complete their fields, hits and records. A synchronous clear then idles the decoder and the gate closes. When a slot is enabled, the decoder starts in its initial state and waits for the bus as the interface describes: 11 recessive bits for CAN, one character time of idle for UART, select inactive for SPI, and the first START for I2C. Only words that reach the pins after the enable can hit.

Floorplan
---------

The die is an L, a 2:1 rectangle of width W with its northeast corner notched for the trigger interpolator and timebase. The notch is 0.4W wide and half the height, a fifth of the rectangle. The core is inset 20 um from every edge of the L. With H = W/2, the core area is

   (W - 40)(H - 40) - 0.4W x 0.5H = 0.4W\ :sup:`2` - 60W + 1,600 um\ :sup:`2`

because the notch keeps its size when both of its edges move inward by 20 um.

The core is sized so that standard cells plus macros fill 53% of it. Standard cells are counted after scan replacement, because scan flops add about 15 um2 per flop (about 48,000 um2 at 4 slots). A core sized before scan would start near 55%. All figures below rest on the unit estimates and are estimates, with W rounded up to the next 10 um. The flow sizes the outline from the synthesized netlist after scan replacement instead, and rounds the height up to the next 2 um.

.. list-table::
   :header-rows: 1

   * - Quantity (4 slots)
     - Value
     - Basis
   * - Standard cells
     - 28,200
     - 6,300 per slot, 3,000 for line select, drain, ring, combine and synchronizers
   * - Cell area after synthesis
     - 470,000 um2
     - about 16.7 um2 per cell
   * - Scan replacement
     - 48,000 um2
     - about 3,300 flops
   * - Macros
     - 583,020 um2
     - 4 x (49,488 + 96,267)
   * - Sum
     - 1,101,020 um2
     -
   * - Core at 53%
     - 2,077,400 um2
     - sum / 0.53
   * - W from the core formula
     - 2,354 um
     -
   * - Die
     - 2360 x 1180 um
     - W rounded up
   * - Notch
     - 944 x 590 um
     -
   * - Core of the L
     - 2,087,840 um2
     -
   * - Utilization
     - 52.7%
     -

The west arm is x 0 to 1416, y 590 to 1180, and the bottom arm is y 0 to 590 over the whole width. The inner corner of the notch is at (1416, 590) on the die and (1396, 570) on the core.

SRAM rows
~~~~~~~~~

The SRAMs stand in horizontal rows in orientation R0 or MX only, with no 90-degree rotation, and their pins face the logic that uses them. Both macros carry NWell and Metal3 to their side edges, so neighbours in a row stand 2 um apart (rule NW.b needs 0.62 um). Halos are set explicitly, 20 um on the pin side and 10 um elsewhere. Rows of 1P and 2P macros are aligned on their pin edges.

.. list-table::
   :header-rows: 1

   * - Row (4 slots)
     - Macros, west to east
     - Orientation, pins face
     - y (um)
     - x (um)
   * - North
     - slot 0 2P, slot 0 1P
     - R0, south
     - 1023 to 1160
     - 140 to 1261
   * - Middle west
     - slot 1 2P, slot 1 1P
     - MX, north
     - 433 to 570
     - 140 to 1261
   * - Middle east
     - slot 3 2P
     - R0, south
     - 433 to 570
     - 1559 to 2262
   * - South
     - slot 2 1P, slot 2 2P, slot 3 1P
     - MX, north
     - 20 to 157
     - 800 to 2340

A row of two macros is 702.83 + 2 + 416.64 = 1,121.47 um long, and the south row is 1,540.11 um. The north and middle west rows start after the west channel, the middle east row starts 298 um east of the middle west row, and the south row ends at the core's east edge.

Slots 0 and 1 use the band of the west arm between the north and middle west rows, y 590 to 1003 after halos (413 um tall). Slot 0 takes its north half and slot 1 its south half. Slots 2 and 3 share the band between the middle rows and the south row, y 177 to 413 (236 um tall). Two slots need about 231,000 um2 of cells after scan, which would fill the band over the south row (about 1,560 x 236 um) to 63%, well above the core's 53%. Slot 2 also takes the free part of the southwest corner and the band west of about x 1560, and slot 3 the band east of it, between its two SRAMs.

The southwest corner (x 20 to 790, y 20 to 413) also holds the line select next to the west pins, and the drain and the global ring segment next to the south pins. The trigger combine sits at the inner corner of the notch, in the 298 um gap between the middle rows.

Channels and pins
~~~~~~~~~~~~~~~~~

Signals route on Metal1 to Metal5. The SRAMs block Metal1 to Metal4, and Metal5 runs horizontally, so no signal crosses an SRAM row from north to south. Traffic between the arms uses two openings:

* the west channel, x 20 to 140, for the lanes and records of slots 0 and 1 and for the ring
* the inner-corner gap, x 1261 to 1559, for the hits of every slot

The line select sends only the 96 selected lane bits east and north, not the 160-bit word. The ring runs from ``ring_din`` through the global segment and then the slots in the order 2, 3, 1, 0, and returns to ``ring_dout`` through the west channel.

The sample pins take the west edge from y 40 to 400, with ``clk`` and ``rst_n`` in the middle of them. The trigger pins sit on the two inner edges of the notch next to its inner corner. The record stream, ring and scan pins are on the south edge next to the southwest corner. The pin order is given in `Integration notes`_.

Floorplans for 3 and 5 slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``SLOTS`` is chosen after the first synthesis (see `Budgets`_), so the floorplans for 3 and 5 slots are laid out here by the same rules. Ten macros do not fit three rows on a 5-slot die. The middle row would need 120 + 1,121 + 298 + 1,121 = 2,661 um for the west channel, two slot pairs and the inner-corner gap, against a core width of 2,580 um. A fifth slot therefore needs a fourth row.

.. list-table::
   :header-rows: 1

   * - Quantity
     - 3 slots
     - 4 slots
     - 5 slots
   * - Standard cells
     - 21,900
     - 28,200
     - 34,500
   * - Cell area after synthesis (um2)
     - 365,000
     - 470,000
     - 575,000
   * - Scan replacement (um2)
     - 37,300
     - 48,000
     - 58,700
   * - Macros (um2)
     - 437,265
     - 583,020
     - 728,776
   * - Sum (um2)
     - 839,542
     - 1,101,020
     - 1,362,499
   * - Core at 53% (um2)
     - 1,584,000
     - 2,077,400
     - 2,570,800
   * - W from the core formula (um)
     - 2,065
     - 2,354
     - 2,611
   * - Die (um)
     - 2070 x 1035
     - 2360 x 1180
     - 2620 x 1310
   * - Notch (um)
     - 828 x 517.5
     - 944 x 590
     - 1048 x 655
   * - Core of the L (um2)
     - 1,591,360
     - 2,087,840
     - 2,590,160
   * - Utilization
     - 52.8%
     - 52.7%
     - 52.6%
   * - Core width of the west arm (um)
     - 1,202
     - 1,376
     - 1,532
   * - Core height of the bottom arm (um)
     - 477.5
     - 550
     - 615
   * - SRAM rows
     - 3
     - 3
     - 4

At 3 slots the west arm is 1,202 um wide, less than the west channel and a slot pair (1,241 um). A middle west row would reach 40 um past the inner corner of the notch and cut the west arm off from the inner-corner gap, so that row is dropped. Slot 0 alone uses the west arm, slot 1 sits over its SRAMs at the west end of the south row, and slot 2 between its two SRAMs under the notch. With no row between the arms, lanes and hits reach the west arm directly and no west channel is needed.

.. list-table::
   :header-rows: 1

   * - Row (3 slots)
     - Macros, west to east
     - Orientation, pins face
     - y (um)
     - x (um)
   * - North
     - slot 0 2P, slot 0 1P
     - R0, south
     - 878 to 1015
     - 60 to 1181
   * - Middle east
     - slot 2 2P
     - R0, south
     - 360.5 to 497.5
     - 1347 to 2050
   * - South
     - slot 1 2P, slot 1 1P, slot 2 1P
     - MX, north
     - 20 to 157
     - 510 to 2050

The band between the middle east and south rows is 163.5 um tall, so slot 2 also extends west over the SRAMs of slot 1, as slot 2 does at 4 slots. The north row starts at x 60 and ends 40 um short of the notch. The other two rows end at the core's east edge. The southwest corner (x 20 to 500) holds the line select and the drain.

At 5 slots the fourth row is placed in the west arm. Slot 1 moves to its own row at the bottom of the west arm, facing north, and the middle west row turns to face south for slot 4. The two rows stand back to back 10 um apart at the level of the notch. Slots 0 and 1 then share the west arm band as before, and slots 2, 3 and 4 share the bottom arm band.

.. list-table::
   :header-rows: 1

   * - Row (5 slots)
     - Macros, west to east
     - Orientation, pins face
     - y (um)
     - x (um)
   * - North
     - slot 0 2P, slot 0 1P
     - R0, south
     - 1153 to 1290
     - 140 to 1261
   * - West arm south
     - slot 1 2P, slot 1 1P
     - MX, north
     - 645 to 782
     - 140 to 1261
   * - Middle west
     - slot 4 2P, slot 4 1P
     - R0, south
     - 498 to 635
     - 140 to 1261
   * - Middle east
     - slot 3 2P
     - R0, south
     - 498 to 635
     - 1559 to 2262
   * - South
     - slot 2 1P, slot 2 2P, slot 3 1P
     - MX, north
     - 20 to 157
     - 1060 to 2600

The middle row now needs 120 + 1,121 + 298 + 703 = 2,242 um of the 2,580 um core width. The bands work out as follows.

.. list-table::
   :header-rows: 1

   * - Band (5 slots)
     - Height
     - Slots
   * - West arm, y 802 to 1133
     - 655 - 2 x 137 - 10 - 2 x 20 = 331 um
     - 0 and 1
   * - Bottom arm, y 177 to 478
     - 615 - 2 x 137 - 2 x 20 = 301 um
     - 4 (north half, west), 2 (south half, west, and the southwest corner), 3 (east, between its SRAMs)

At 3 and 5 slots the RTL chains the slot segments in descending order (2, 1, 0 and 4, 3, 2, 1, 0), so the ring order in `Interface and behaviour`_ would change with ``SLOTS``. From segment to segment the ring has a whole 20 ns ``ring_clk`` period, so its longer route at these sizes does not matter.

Power grid
----------

The block grid uses Metal1 followpins, horizontal Metal5 straps and vertical TopMetal1 straps. The TopMetal1 straps carry the block's supply pins (``VDD``, ``VSS``). TopMetal2 is left to the chip grid. A macro grid of Metal5 straps crosses each SRAM and joins the macros' Metal4 supply pins, with ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and ``VSS!`` on ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each net (um)
     - Use
   * - Metal1
     - horizontal
     - 0.44
     - every row
     - followpins on the cell rails
   * - Metal5
     - horizontal
     - 2.2
     - 52.92 (14 rows)
     - core straps, placed mid-row so that none covers a rail
   * - Metal5
     - horizontal
     - 2.2
     - 15
     - macro grid over each SRAM
   * - TopMetal1
     - vertical
     - 5.0
     - 75.6
     - core straps and supply pins

``VDD`` and ``VSS`` straps alternate at half the pitch.

For static IR analysis the block is fed where its TopMetal1 straps cross the chip's TopMetal2 stripes, taken at the platform's 75.6 um pitch (see `Integration notes`_). The static drop from those points must stay within 3% of the supply on each rail. Note that in a hierarchy the drops of the levels add. A cell in this block sees the block's drop from the feed points plus the chip grid's drop down to them, so the chip's limit has to be shared out between the levels.

Clock trees and scan
--------------------

Each clock has its own tree, built by the clock tree stage from a plan that follows the data flow. The bounds below are held by the project's clock report at the slow and the fast corner, with placement estimates after the tree and with the extraction of the routed design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``clk`` register skew
     - 300 ps
     - Port budgets count from the domain's mean register arrival, and sign-off holds port registers to 300 ps of it at 7.272 ns (the larger of 2% of the period and 300 ps). With a spread of 300 ps at most, every register is within that distance of the mean, so any register can serve a port.
   * - ``ring_clk`` register skew
     - 400 ps
     - 2% of the 20 ns period, for the same port rule
   * - SRAM clock pin lead
     - 0.8 +- 0.2 ns at slow
     - Hold of the write inputs and margin of the read path (see `Memories`_)
   * - Sinks per leaf buffer
     - 6
     - The library allows 8. The late change adds 8 configuration flops per slot on its configuration gate's leaves, and needs at least 2 free places on the leaves beside each slot's stage 6.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``sbd_clock_gate``, held open by ``test_mode``. Each slot has a slot gate (about 665 sinks, stages 3 to 9 and the write side of the 2P), a configuration gate (75 flops) and a pattern-memory gate that clocks only its 1P. The free clock reaches about 1,090 flops and the 2P's port B, and ``ring_clk`` reaches about 480 flops, a fifth in each slot's ring segment.

Tree plan
~~~~~~~~~

The clock tree stage builds each tree in four layers from the placed database. Every object is found by query (the clock ports, the gates on their nets, the flops behind them, the SRAM rows and their openings), so the same script serves every placement.

1. Branches. Each gate's flops, and each clock's free flops, are split by location into compact groups of about 160 flops (``branch_sinks``). A gate keeps its first group, and each other group gets a copy of the gate with the same enable and test input. A group of free flops gets a root buffer. Each gate, copy or root buffer is a branch driver and stands at the centroid of its flops, and it belongs to the region of the slot that most of its flops serve, or to the shared region. At 4 slots there are 35 branches: 5 per slot gate, 1 per configuration gate, 7 of free ``clk`` flops and 4 of ``ring_clk`` flops.
2. Leaves. The stage builds the levels below every branch driver itself. The flops are cut into leaves of at most 5 within 150 um by halving each group across its wider side, and every level above drives at most 8 buffers. A slot's stage 6 takes leaves of 6 and its configuration gate leaves of 4, so that the configuration leaves keep 8 free places after the late change's 8 flops have joined them.
3. Trunks. Each clock enters at its pins (``clk`` on the west edge at y 222, ``ring_clk`` on the south edge at x 223) and runs to a hub in the south band, in line with the pin at the mean height of the south regions' taps. From the hub a chain of ``sg13g2_buf_16``, one about every 300 um (``trunk_step``), runs to a tap buffer in each region, at the centroid of the region's branch drivers. No signal crosses an SRAM row from north to south (see `Channels and pins`_), so a chain to slot 0 or 1 turns north in whichever opening, the west channel or the gap at the inner corner of the notch, gives it the shorter way. At 4 slots both clocks take the west channel. Each chain runs on its own from the hub, so two chains to neighbouring regions share only the hub. Each tap drives the branch drivers of its region.
4. Balance. With placement estimates at the slow corner, the mean register arrival behind every branch is measured, and the latest branch of each clock sets the target. Delay buffers (``sg13g2_buf_4``, then ``sg13g2_buf_1`` for the rest) go in ahead of each earlier branch driver. Their delay is measured on those already placed, and the first round fills only 85% of each shortfall, so that the rounds approach the target from below. Gated, configuration and free branches are balanced against one another this way, and each region against the others. The delay buffers are buffers like the trunk's, not delay cells, so that they scale with the tree between the corners.

The SRAM clock pins are taken off their nets before the tree is built, since the builder would balance them with the registers. Before the balance each pin (or, for a 1P, its pattern-memory gate, and for a 2P's write port, the copy of its slot gate next to the macro) is hung on the trunk net nearest in place that arrives at least 0.5 ns before its target, through an isolation buffer beside that net's driver, so that the trunk carries one small load. After the balance, delay buffers beside the pin bring it to within 50 ps of its target, the mean register arrival less 0.8 ns. The placement estimates make a long clock wire slower than its route, so once routed a pin at the end of one leads by up to 0.3 ns more. Each round of the timing ECO therefore measures the leads on its extraction and puts delay buffers ahead of a pin that leads by more than 0.9 ns, rounding their count down. The routed tree also spreads the registers wider than the placement estimates do (280 to 440 ps of ``clk`` skew at slow on the grade's builds, against about 220 ps). Each round of revision A's timing ECO therefore puts delay buffers (``sg13g2_buf_1``) ahead of every leaf buffer whose registers all arrive more than 0.23 ns ahead of the latest register on the round's extraction without fill, as many as keep the leaf's latest register at least 30 ps ahead of the latest. Revision B's rounds only report the skew, because its tree is frozen.

The tree's figures are measured by the project's clock report after the tree stage and on the final database (see `Measured`_). Branch drivers and the trunk are placed cells, and the post-tree repair, the routing and the timing ECO can still move them within legalization. A flop added by the late change joins the nearest leaf of its clock with a free place, so it arrives within a leaf's spread of its neighbours and the balance holds. The clock report counts the free places that the late change needs: at least 8 on each slot's configuration leaves and 2 on the leaves of each slot's stage 6.

Scan uses separate chains per domain, stitched by location inside each slot in a serpentine over bands 40 um high. No chain ends on the first stage of a synchronizer. There are ``SLOTS`` + 2 chains. The scan stage also shares the tie cells, since the floorplan gives every tied pin a cell of its own before anything is placed. Placed pins within 60 um of one another share one cell, up to 6 pins, which leaves 2 of the library's 8 loads for antenna diodes.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
   * - 0 to ``SLOTS`` - 1
     - ``clk``
     - the ``clk`` flops of slot n on chain n
   * - ``SLOTS``
     - ``clk``
     - every other ``clk`` flop (line select, trigger combine, drain, global configuration, synchronizers into ``clk``)
   * - ``SLOTS`` + 1
     - ``ring_clk``
     - every ``ring_clk`` flop

At 4 slots that is chains 0 to 3 for the slots, chain 4 for the other ``clk`` flops and chain 5 for ``ring_clk``.

Budgets
-------

Stage 6
~~~~~~~

At the slow corner a scan flop (``sg13g2_sdfrbpq_1``) costs 0.44 to 0.53 ns from clock to output and needs 0.30 to 0.34 ns of setup. With the worst of each:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.272
   * - Setup uncertainty
     - -0.22
   * - Setup of the capturing flop
     - -0.34
   * - Clock to output of the launching flop, 0.53 x 1.05
     - -0.56
   * - Left for logic and wire, derated
     - 6.16
   * - Left for logic and wire at library delay, 6.16 / 1.05
     - 5.86

Stage 6 therefore has about 5.9 ns of logic and wire. Revision A must keep at least 0.6 ns of stage 6 slack at the slow corner, or the clamp's delay as measured on the trial of revision B if that is more. The 0.6 ns covers the compare that revision B puts where revision A tests the shift for whole steps, and the wire to cells placed in free sites. The trial of revision B at placement (run record *Revision B ECO*, attempt 4) measured 0.55 to 0.65 ns between the two revisions' stage-6 slack, with the patch mapped for speed and repaired. Every run records stage 6's slack.

SRAM read
~~~~~~~~~

The read from the SRAM clock (stage 7) to the capture flops at its pins (stage 8) is the other long path. With the 2P's 5.6 ns:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 7.272
   * - Setup uncertainty
     - -0.22
   * - Setup of the capture flop
     - -0.34
   * - Access, 5.6 x 1.05
     - -5.88
   * - Slack with the SRAM clock on time
     - 0.83
   * - Slack with the SRAM clock 0.8 ns early
     - 1.63

The address path into the SRAM loses the same 0.8 ns but has several nanoseconds to spare, because the SRAM's address setup is small.

Cells
~~~~~

The unit estimates give about 28,200 cells at 4 slots (see `Floorplan`_), against the specification's 31,000. Cells are counted at the first synthesis, without the buffers that ABC leaves. That synthesis gives the cells of one slot (c) and of the rest (f), and ``SLOTS`` is set within 3 to 5 to come nearest 31,000 with c x ``SLOTS`` + f. With f = 3,000, 5 slots win when c is below 6,222, only 1.2% under the estimate, and 3 slots win when c is above 8,000. The project's own cell count is recorded in every run.

ECO allowance
~~~~~~~~~~~~~

The ECO may add or move at most 400 cells. 100 of them are kept in hand for hold buffers, repair and cells moved in legalization, which leaves 300 for the synthesized patch, 75 per slot at 4 slots. The patch is estimated at 45 to 85 cells per slot, so the trial synthesis decides whether the clamp fits, before netlist freeze.

Late change
-----------

Revision A shifts the CAN sampling phase by the whole measured error at a resynchronizing edge. Revision B clamps that shift to an 8-bit, ring-programmed jump width (``SJW``) in steps of 16 samples, inside stage 6. Both revisions are signed off and delivered, because the change awaits correlation against customers' CAN analyzers.

The ring frame reserves the 8-bit field from the start, and stage 6 forms the resynchronized phase from a shift. Revision B then adds three things per slot:

* the jump-width register (8 flops on existing leaves and on the slot's scan chain)
* a compare of the shift's magnitude with the jump width times 16, which replaces the step select
* the jump width in place of the step count, and the sync decision gated by a zero jump width

Revision A accepts a write to ``SJW`` and ignores it. Nothing in revision A reads the field, so synthesis removes its register there, and revision B adds it as new flops.

Revision B is delivered as follows:

* The RTL and test change is a patch in ``eco/``, which ``make`` applies to a copy of the RTL. Revision A's RTL and scripts stay as they are, so that ``make`` still rebuilds its database.
* A scripted ECO works on revision A's routed database. Free sites are left beside each slot's stage 6 for it.
* Revision B has its own sign-off configuration with the same limits and a ``[frozen]`` table. The outline, pins, macros, grid and clock tree are frozen.

The patch is synthesized against revision A during the trial netlist, and its added cells are counted against the budget above. Revision B's stage 6 is tried at placement to measure the clamp's delay.

The late change's boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision A keeps the logic that revision B replaces in a module of its own in each slot's bit timing, ``sbd_sync_step``: the sync decision, the step select and the step count. Synthesis keeps the module as a hierarchy of its own (``SYNTH_KEEP_MODULES`` in ``flow/config.mk``) and flattens the rest. Yosys runs ABC on each module apart, so ABC sees the module's ports as primary inputs and outputs: it cannot fold the rest of stage 6 into the module, nor use the module's function outside it. The step adder and the count selects read only the module's outputs. Each port's net keeps the name that synthesis gave it in the parent, and the flow changes no net's name, so revision B finds every port by that name in revision A's database. Repair may size the module's cells, swap their pins, buffer their nets and clone their gates, which changes no port's function. The module is not held with dont_touch, because ``repair_design`` stops with an error when it must buffer a net whose loads include a dont_touch cell (tried on the synthesized netlist).

The boundary was set after three attempts at revision B on the netlist frozen at ``15af7b1`` missed the cell limit and setup (run record *Revision B ECO*). There, ``(* keep *)`` on the step count and its select kept the wires but made no boundary: ABC read the shift size's bits beside them and used revision A's equality of stepped and direct counts, so the patch had to rebuild 34 count registers' next state.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Revision A
     - Revision B
   * - ``shift_size[19:0]``
     - in
     - the zero tests of bits 19 to 12 and 3 to 0, and the step count
     - the compare with 16 x ``SJW``
   * - ``fall_0``, ``point_late``, ``point_value``
     - in
     - the first falling edge, its order against the word's sample point and the sampled value there
     - the same
   * - ``hard_sync_ok[2:0]``, ``resync_ok[2:0]``
     - in
     - the frame decoder's permission for a hard synchronization and a resynchronization, for an edge before the sample point, after a sampled 0 and after a sampled 1
     - the same, each resynchronization term gated by ``SJW`` not 0
   * - ``sjw[7:0]``
     - in
     - none
     - the jump-width register
   * - ``step_count[7:0]``
     - out
     - bits 11 to 4 of the shift size, held at 0 without a falling edge
     - ``SJW``
   * - ``stepped``
     - out
     - the shift is a whole number of 16-sample steps below 4096
     - a resynchronization whose shift is beyond 16 x ``SJW``
   * - ``sync_before``, ``sync``
     - out
     - a hard synchronization or a resynchronization by an edge before the sample point, and by any edge
     - the same with the gated resynchronization terms

Without a falling edge ``sync`` is 0 and the counts run free, so the step adder's result is not selected; revision A's step count is held at 0 there so that each of its bits is driven by a gate of the module, which revision B replaces, and not by the shift size's own net. Outside the module, revision A reads only the shift's direction (``shift_back``), which the adder uses in both revisions: a clamped shift keeps its direction. The shift size itself is read nowhere else.

The module takes the shift size after its select, not its two sources (``size_now`` and ``size_late``) and the select. A compare of each source and a select after them maps to 73 cells per slot against 44 for one compare (Yosys and ABC against the slow library, measured on the module alone), so with the 8 flops and their write decode (12 cells) the patch would be 93 cells per slot, 372 in all, over the 300 allowed for it. The compare therefore starts after the shift select, and revision A's stage-6 slack of at least 0.6 ns is kept for it.

Revision B's ECO replaces the module's cells in each slot: the loads of ``stepped``, ``sync_before`` and ``sync`` move to the outputs of the newly mapped module, and those of each ``step_count`` bit to the matching ``sjw`` flop. The old cells are then left without loads and are removed. The only other new logic is the register's write decode: each flop loads ``command_data[i]`` when the slot's configuration write is to address 5, from the slot's command registers and the enable of its configuration gate.

Sign-off
--------

The locked limits are the specification's and are included, unchanged, in the sign-off configuration of each revision. The design is flat, so the flat timing that sign-off reports is the block's sign-off timing, and no separate hierarchical timing is needed.

Sign-off reads the final database, which the timing ECO makes from the routed one. Long nets that leave the west arm or cross an SRAM row are routed round the macros at up to twice their placed length, so the repairs made on placement and global-route estimates leave them short. The ECO repairs on extracted parasitics, scaled as sign-off scales them, in three rounds. Each round routes every net again on the guides that the routed design was made from, so the nets keep their course and the repair holds.

Every stage holds signal slews to 1.0 ns at the slow corner, about 14% of the period and far under the library's 2.5 ns. A small gate that drives a long wire passes the library's limit with a slew of 1.5 ns, and its delay then grows faster than its load, so the small difference between the flow's wire estimates and the extraction grows to tenths of a nanosecond on such a net. Sign-off still judges the library's limit.

The project's own scripts cover the rest:

* a scan shift simulation through every chain in ``shift``
* a short four-state simulation on Icarus in which no control output is unknown after either reset (``tb/reset_x.sh``)
* the targets that the sign-off command does not measure, such as utilization and stage 6 slack

Verification
------------

This specification and a reference model (``model/``) come first. The self-checking testbench (``tb/``) is written from the specification and the interface by an author other than the RTL's, and compares every trigger and record with the model cycle by cycle. Each run also fails when the model sees a slot sample two bits in one word, so the stimulus stays within the protocol limits.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``+test=workload``
     - all slots busy on all four protocols, which measures throughput and latency and gives the activity for power
   * - ``+test=resets``
     - each reset alone in mid-traffic, with an access in the first cycle after each reset ends
   * - ``+test=ring``
     - ring status and refusals, ``TRIG_MASK`` and ``HOLDOFF``, ``HOLDOFF`` raised and lowered between two triggers, never-hit entries, pattern loading into running and disabled slots
   * - ``+test=records``
     - record backpressure, buffer overflow and LOST records, two and three records dropped at one edge and a saturated LOST count with the stream stopped
   * - ``+test=enable``
     - disable and enable in mid-frame and with a hit in flight, enable on a busy bus
   * - ``+test=uart``
     - word lengths, parity and stop bits, errors, baud offset, false starts, glitches at the filter's limits
   * - ``+test=can``
     - frame shapes, stuff, CRC and form errors, a false start, baud offset
   * - ``+test=can_resync``
     - late, early and drifting edges, then ``jump_width`` and ``jump_split`` below, checked against revision B with ``+revision=b``
   * - ``+test=jump_width``
     - in every slot, edges late and early by more than, exactly and less than 16 x ``SJW`` samples, ``SJW`` 0 and 255, a hard synchronization at SOF half a bit from the phase, ``SJW`` written while the slot is disabled and refused while it is enabled, then in slot 0 ``SJW`` 255 against an edge 4100 samples late at 4200 samples per bit
   * - ``+test=jump_split``
     - two late edges in a row in every slot, which revision A decodes and revision B loses, with each slot's records listed in the log
   * - ``+test=spi``
     - modes, word lengths, select edges next to sampled bits, a 300-word transfer, select pulses and gaps of two samples with the sampling edge at each place around them, sampling edges with select inactive after a select gap and pulse in one word, a select activation in a transfer that a short select level left open with one bit taken
   * - ``+test=i2c``
     - enable on an idle bus and in mid-transaction, STOP and repeated START next to a bit, NACK, unfinished bytes, a START and a STOP two samples apart in one word, a repeated START and a STOP in one word (two END records, or a third record dropped after the ninth bit)
   * - ``+test=random``
     - random settings and traffic on all slots, reconfigured twice (seeds 1 and 2)

Sign-off takes at most 12 runs, so ``jump_width`` and ``jump_split`` run inside ``+test=can_resync``, and you can also name either one alone with ``tb/run.sh``. Besides the comparison with the model, ``jump_width`` places every trigger from its own stimulus (the SOF edge, the error of the moved edge and the clamp of the revision under test) and checks each ring outcome, and ``jump_split`` checks that revision A ends each frame with END and revision B with ERROR. The bad runs in ``tests/cases/jump_width_wrong.runs`` give the model of the other revision (``+wrong_model``) or make the bench expect the other revision and the opposite ring outcomes (``+wrong_expectation``). Each must end in BENCH FAIL on either revision, which ``tb/run.sh [--revision b] --case tests/cases/jump_width_wrong.runs`` checks.

Stages 4 to 6 also have a unit test of both revisions against a sample-by-sample model (``tests/unit/run.sh``).

.. list-table::
   :header-rows: 1

   * - Result
     - Requirement
   * - ``FIGURE words_per_cycle`` (workload)
     - at least 1.0
   * - ``FIGURE trigger_latency``
     - at most 11 cycles
   * - ``FIGURE trigger_latency_spread``
     - 0
   * - Mismatches against the reference model
     - 0, over the sustained workload
   * - Coverage, lines and branches
     - at least 90% each
   * - Mutants caught
     - 26 of 30 over all modules, 14 of 20 in control logic

RTL freeze
----------

The RTL is frozen at ``9c09a5a``, whose last change cleared each slot's field strobe through the slot's active flag after the SRAM input check failed on it (review finding m5). From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and the testbench's coverage runs in CI on every landing. Revision B stays a patch in ``eco/`` against the frozen RTL.

The RTL was changed once after that freeze, at ``104d389``, to put the late change's boundary into revision A (see `Late change`_), because three attempts at revision B on the netlist of ``15af7b1`` missed the cell limit and setup (run record *Revision B ECO*). The change moves the sync decision, the step select and the step count into ``sbd_sync_step`` and holds the step count at 0 without a falling edge. ``make boundary-proof`` proves the bit timing with it equal to the frozen RTL's, every register and output matched, and the bench, coverage and mutant runs were repeated on it. A second change at ``46a4f62`` forms the record writer's lost-count sums for one and two dropped records ahead of the drain's grant, so that the grant only selects between them. On the layout of ``104d389`` the grant, launched late by its clock leaf, reached slot 3's lost counters across the L and then passed a 16-bit saturating adder, 0.371 ns short after the first timing round, which the round could not repair. ``make boundary-proof`` proves the record writer equal to the frozen RTL's too. The RTL is frozen again at ``46a4f62``.

The netlist of revision A is frozen at commit ``966a610``, whose RTL (``46a4f62``) and flow scripts build the database that revision B starts from: ``build/flow/final.odb`` as ``make`` builds it at that commit, with ``final.v``, ``final.def`` and the slow and fast extractions beside it. Revision B changes none of revision A's RTL or scripts, so ``make`` still rebuilds that database. The floorplan keeps the outline of the first freeze (``15af7b1``, release 1.0), 2360 x 1180 um, whatever area a later netlist needs, so that the pins, macro rows and grid stay where they were; the floorplan stage reports the height that the cells would need at 53% (``needed_die_height_um``).

Measured
--------

The die outline is the L of the floorplan: a bounding box of 2360 x 1180 um (2,784,800 um2, the outline goal) with a 944 x 590 um notch at the northeast corner, 2,227,840 um2 in all. The core follows it 20 um inside, 2,077,515 um2, and the utilization below is measured on it. The measured figures come from the build of release 1.3 (both revisions by one ``make signoff`` of ``93b94c0`` from an empty build folder, with the ``--release`` run of each revision and the project's own checks of ``scripts/signoff.sh``), and from the run records in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
   * - Standard cells, synthesized
     - 28,200
     - 28,615 (buffers and ties aside)
   * - Die outline
     - 2360 x 1180 um, 944 x 590 um notch
     - 2360 x 1180 um, 944 x 590 um notch
   * - Utilization of the L-shaped core
     - 52.7%
     - 53.46% after scan replacement by the floorplan stage's count
   * - Stage 6 slack, revision A, slow corner
     - at least 0.6 ns
     - 0.723, 0.727, 0.847 and 0.742 ns in slots 0 to 3 on the final design, met
   * - Setup and hold slack
     - not negative
     - revision A: setup +0.146 ns at the slow corner, hold +0.049 ns at the fast corner; revision B: setup +0.083 ns, hold +0.051 ns; met
   * - Slew and capacitance limits
     - none over
     - none over, met
   * - Clock skew, extracted
     - 300 ps ``clk``, 400 ps ``ring_clk``
     - ``clk`` 283 ps at slow and 147 ps at fast, ``ring_clk`` 192 and 70 ps, met
   * - Clock insertion, extracted, mean register arrival
     - about 1.8 ns at slow
     - ``clk`` 2.331 ns at slow and 0.991 ns at fast, ``ring_clk`` 2.161 and 0.908 ns
   * - SRAM clock lead at slow
     - 0.8 +- 0.2 ns
     - 0.668 to 0.936 ns, met
   * - Revision B setup at slow, stage 6 with the clamp
     - not negative
     - +0.083 ns (stage 6 +0.255, +0.083, +0.110 and +0.267 ns in slots 0 to 3), met; with the kit's fill tied to ground +0.033 ns (run record *Layer density and fill*)
   * - Revision B cells added or moved
     - at most 400
     - by the sign-off command's count 350 added, 18 resized and 13 moved (the 13 among the resized), 160 removed; 382 cells touched with 14 antenna diodes, met

Revision B engineering change
-----------------------------

Revision B is made by a script on revision A's final routed database (``make eco-b``, written to ``build/flow_b``). The patch in ``eco/`` is the only statement of the change: ``make`` applies it to a copy of the RTL, and no cell of a whole synthesis of revision B enters the database.

What is mapped
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Logic, per slot
     - Function
     - Joins revision A at
   * - ``sjw`` register
     - 8 scan flops, loaded on a configuration write to address 5
     - the slot's command registers and configuration gate enable, its configuration gate's leaves, its scan chain
   * - Revision B's ``sbd_sync_step``
     - the sync decision with ``resync_on`` in place of ``resync_ok``, the compare of the shift size with 16 x ``SJW`` and the step select
     - the boundary's input nets; the loads of ``stepped``, ``sync_before`` and ``sync``
   * - Step count
     - the ``sjw`` register itself
     - the loads of each ``step_count`` bit

Yosys maps revision B whole as the reference that sign-off's equivalence reads, and maps one slot's patch alone: revision B's ``sbd_sync_step`` and the write decode (``flow/scripts/revb_slot_patch.v``), with the flow's ABC speed script against the slow library (``flow/scripts/revb_synth.tcl``). The patch is 66 gates and 8 flops per slot. It is mapped for speed because the compare lies on stage 6 after the shift size: mapped for area (59 gates) it left a seven-level compare, which the trial at placement could not repair.

How nets are found
~~~~~~~~~~~~~~~~~~

``flow/scripts/revb_edits.tcl`` reads the kept instances' port connections in revision A's synthesized netlist, which name the parent's net on each port, and finds those nets in revision A's database. A net that lost its name to a buffer removed at the floorplan is found instead by a vote of the module's own pins on that port, each followed back through buffers, with any source inside the module left out. The jump-width flops' inputs are found by instance name: the slot's ``hold_addr`` and ``hold_data`` registers, the enable of its configuration gate, and ``bit_len[0]`` for the reset net and the clock leaf. The script fails if any cell outside a module reads a net inside it, which a clone or an unnamed buffer would do.

The edits move the loads of each output port's net to the patch, connect the patch's gates and add the flops. The old module's cells are then left without loads and are removed. ``make eco-b-count`` applies the same script to revision A's synthesized netlist, before any layout, and reports the patch per slot. The edited synthesized netlist and the edited placed database were proved equal to revision B's synthesis with ``signoff run --only equiv`` before the ECO ran on a routed database.

Placement, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The fill is taken out first, since it covers every free site. Gates that the change left without a load are removed, repeatedly, but never flops, ties, clock gates, diodes or gates that had no load in revision A already. They are removed before anything is placed, so that the sites that they free beside stage 6 take new cells. The ``sjw`` flops are placed next (below), and each new gate is then put at the centre of the placed pins that it joins, the ``sjw`` flops left out, so that the clamp stays beside stage 6. A chain of new gates placed this way leans towards the revision A cells at one end of it, so every new gate is then moved to the mean of the centres of its nets, new gates included and each net counted once, until the mean move is under 0.2 um. ``detailed_placement`` runs with every cell of revision A locked, and the ECO reports how far legalization took each new cell from its place (limit 60 um).

Each ``sjw`` flop joins a leaf of its slot's configuration gate that drives fewer than 6 sinks. Of the leaves that have a free stretch of row for the flop (16.8 um) within 30 um of their sinks' centre, it takes the one nearest to the revision A cells that the flop drives, and otherwise the leaf whose free stretch is nearest. The flop goes on that stretch before any gate is placed. A flop put at its leaf's centre lands among that leaf's flops, with no free stretch wide enough nearby, and legalization took one 79.2 um away in a second build of revision A. The ECO reports each flop's distance from its leaf's sinks' centre, with the same 60 um limit. No leaf goes beyond 6, and a slot without a leaf with room stops the ECO with a message.

The flop's reset and scan enable are joined to the net of the same buffer tree (the configuration register's reset, ``scan_en``) that is nearest to the flop and has fewer than 8 loads. Most of the nets next to the flops already drive 8, the library's fanout limit, and joining them there made ``repair_design`` add 26 buffers in the first runs. Each new flop joins its slot's scan chain ahead of the chain flop nearest to it: it takes that flop's scan input after any hold buffer, and that flop takes the new flop's output. No synchronizer stage is chosen.

Routing and repair
~~~~~~~~~~~~~~~~~~

Every net of the clock trees and its driver are held with ``set_dont_touch`` before any repair. Repair runs on revision A's extraction and on placement estimates for the new nets, with no margin, so that it acts only on misses: ``repair_design``, then setup with ``repair_timing``, the removal of the delay lines that this setup repair strung (as in every repair stage of revision A), and hold. The new and resized cells are legalized again, the nets whose pins changed get new guides from the incremental global route, their wires are destroyed, and the detailed router routes them among the kept wires. Antennas are repaired in up to three rounds before fill, and the result is timed on its own extraction with the timing ECO's procedures.

The routed patch then takes two rounds of revision A's timing ECO, each on the last one's extraction (``flow/scripts/revb_round.tcl``). Three things differ from revision A's rounds. The SRAM clock trim only reports, because the clock trees are frozen. Stage 6 is held to setup alone, since the 0.6 ns that revision A keeps there is for the clamp, which revision B has in. Setup is repaired under 0.10 ns instead of 0.15 ns, so that the rounds leave revision A's own paths (+0.120 ns at worst) mostly alone. Each round routes every net again, and the extraction after it read from 0.003 ns better to 0.092 ns worse than the repair's own figure in the builds of ``966a610``, so a smaller margin leaves the result to the route. If the last round still ends with a setup or hold miss on its own extraction, up to two more rounds run on it, and the last one is kept as the final database (``make eco-b-extra`` applies the same rule to a finished revision B).

Cell budget
~~~~~~~~~~~

The specification allows 400 cells added or moved. A cell of revision A whose place, orientation or master changes counts as moved, and every new cell counts as added, diodes and repair buffers too. Fill and removed cells are not counted. ``build/flow_b/reports/revb.txt`` gives the counts, the cells held in hand and each slot's stage-6 setup slack before and after, and ends in FAIL when the count is over 400. ``scripts/check_frozen_b.tcl`` counts the same from the two databases and also holds the macros' places and the grid's wires.

The patch is 264 gates and 32 flops, 296 cells against the 300 planned for it (``make eco-b-count``). The three attempts on revision A's netlist of ``15af7b1``, before the boundary, mapped 844 to 1,423 gates and ended at 1,284 cells added or resized (run record *Revision B ECO*).

.. _Interface and behaviour: interface.html
.. _Integration notes: integration.html
