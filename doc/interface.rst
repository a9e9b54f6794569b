Interface and behaviour
=======================

The block ``sbd`` receives one 160-bit sample word every ``clk`` cycle, decodes UART, classic CAN, SPI and I2C traffic in four decode slots, raises a trigger when a decoded field matches its programmed pattern, and writes every decoded field as a 32-bit record onto a valid/ready stream. Configuration and patterns are loaded over a daisy-chained register ring on ``ring_clk``. This page gives what you see at the ports and in the ring registers, to the cycle, so that you can verify the block from it.

``SLOTS`` is 4. Where a width depends on it, the formula is given.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 137.5 MHz (7.272 ns) in release 1.3 and 150 MHz (6.666 ns) in releases 2.0 and 2.1
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low, released through a synchronizer
   * - ``sample_data``
     - in
     - 160
     - ``clk``
     - Sample word. Bit 8L+s is line L (0 to 15 digital probes, 16 to 19 analog comparators), sample s (0 oldest)
   * - ``trig_valid``
     - out
     - 1
     - ``clk``
     - Trigger, high for one cycle
   * - ``trig_pos``
     - out
     - 3
     - ``clk``
     - Sample index within the word of the earliest hit
   * - ``trig_slot``
     - out
     - SLOTS
     - ``clk``
     - One bit per slot that hit in that word
   * - ``rec_data``
     - out
     - 32
     - ``clk``
     - Record
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - Record valid
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - Record accepted when high together with ``rec_valid`` at a rising edge
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 50 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low, released through a synchronizer
   * - ``ring_din``
     - in
     - 1
     - ``ring_clk``
     - Ring serial input
   * - ``ring_upd``
     - in
     - 1
     - ``ring_clk``
     - Ring update strobe
   * - ``ring_dout``
     - out
     - 1
     - ``ring_clk``
     - Ring serial output
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Holds clock gates open and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - SLOTS+2
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - SLOTS+2
     -
     - Scan chain outputs (tied low in the RTL, stitched by the flow)

Every input goes straight to a flop and every output comes straight from a flop. ``trig_*``, ``rec_valid`` and ``ring_dout`` go low asynchronously as soon as their domain's reset is asserted. In functional use ``scan_en`` and ``test_mode`` are held low.

Cycle numbering
---------------

A word is presented at ``sample_data`` during cycle n and captured by the rising edge that ends cycle n, which this page calls edge n. Register stage k of the pipeline holds the word after edge n+k-1, so stage 1 (``in_q``) is loaded at edge n and the trigger flops (stage 11) at edge n+10. ``trig_*`` for a field whose last bit lies in word n are therefore visible during cycle n+11, and the trigger latency is 11 cycles for every protocol and slot.

Resets
------

``rst_n`` alone returns the ``clk`` side to its defaults: every slot disabled, every configuration register at its reset value, every record buffer empty, the stream empty. The ring side keeps its contents. After ``rst_n`` is released, each pattern memory is swept to the never-hit encoding (pattern 0xFFFF, mask 0x0000) in 256 cycles. Only after the sweep, and after the ``clk`` side has seen the ring's request low, does "main ready" rise. A configuration or pattern write before that is refused with status NOT_READY.

``ring_rst_n`` alone returns the ring side to its defaults: shift registers cleared, requests low, status UNKNOWN. The ``clk`` side keeps its configuration and patterns. The holding register of each segment has no reset, so a transfer that is in flight when ``ring_rst_n`` is asserted completes with the frame that was held. Because the status is UNKNOWN afterwards, you must repeat any write whose outcome you need. The first shift or update may come at the fourth rising edge of ``ring_clk`` after the release. From then on the status frame shows the ring as ready.

No port accepts a transfer while the logic behind it is in reset. ``rec_valid`` is low during ``rst_n`` and ``ring_upd`` is ignored during ``ring_rst_n``.

The register ring
-----------------

The ring is a chain of ``SLOTS+1`` segments, each a 48-bit shift register clocked by ``ring_clk``. ``ring_din`` enters the global segment, which is followed by the slots in the order 2, 3, 1, 0, and bit 0 of slot 0's segment drives ``ring_dout``. In every ``ring_clk`` cycle in which ``ring_upd`` is low, every segment shifts by one bit toward bit 0 (``shift <= {input, shift[47:1]}``). To load the whole ring you therefore shift 240 bits, the frame of slot 0 first, each frame from bit 0 to bit 47.

A cycle with ``ring_upd`` high does not shift. In it, every segment acts on the frame that it holds and loads its status frame into the shift register, so that the next 240 shifts bring all status frames out at ``ring_dout`` while new frames go in.

Frame layout
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - ``op``
     - 0 no operation, 1 configuration write, 2 pattern write, 3 no operation
   * - 45:40
     -
     - Reserved, written as 0
   * - 39:32
     - ``addr``
     - Register address (configuration write) or field index (pattern write)
   * - 31:0
     - ``data``
     - Register value, or ``{mask[15:0], pattern[15:0]}`` for a pattern write

Status frame
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``status``
     - Outcome of the segment's last transfer (table below)
   * - 3
     - ``busy``
     - A transfer is in progress, after this update's own decision
   * - 4
     - ``main_ready``
     - The ``clk`` side is out of reset, swept and ready
   * - 11:8
     - ``segment``
     - 0 for the global segment, 1+n for slot n
   * - 47:12, 7:5
     -
     - 0

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Meaning
   * - 0
     - UNKNOWN
     - After ``ring_rst_n``, nothing is known of the last transfer
   * - 1
     - DONE
     - The last transfer was carried out
   * - 2
     - PENDING
     - The update was accepted and the transfer is in progress
   * - 3
     - REFUSED_BUSY
     - An update arrived while a transfer was in progress and was dropped
   * - 4
     - NOT_READY
     - An update arrived while main ready was low and was dropped
   * - 5
     - REFUSED_ENABLED
     - A slot configuration write (address 1 to 5) arrived while the slot was enabled and was not carried out
   * - 6
     - ABORTED
     - ``rst_n`` was asserted during the transfer, which may or may not have been carried out before the reset

The status loaded by an update is the one after that update's own decision, so an accepted update reads PENDING and a refused one reads its refusal. An update with ``op`` 0 or 3 leaves the status as it is. Issue a further update with no-operation frames to read the final outcome.

Crossing to ``clk``
~~~~~~~~~~~~~~~~~~~

Each segment hands its frame to ``clk`` with a four-phase request and acknowledge:

1. At an update with ``op`` 1 or 2, a segment that is not busy and sees main ready (synchronized) copies the frame into its holding register and raises ``req``. Busy means ``req`` is high or the synchronized acknowledge is still high.
2. ``req`` passes a two-flop synchronizer into ``clk``. The ``clk`` side acts on the rising edge of the synchronized request only, using a previous-value flop that resets to 1, so a request that is already high when ``rst_n`` is released is never taken as new.
3. In the cycle after the rising edge is seen, the ``clk`` side carries out the frame (tables below). A configuration write updates the register at the same edge that raises ``ack`` and sets the ``refused`` bit. A pattern write raises ``ack`` at the edge at which the pattern memory is written. ``refused`` is stable from that edge until ``ack`` falls.
4. ``ack`` passes a two-flop synchronizer into ``ring_clk``. At its rising edge the segment records DONE, or REFUSED_ENABLED if ``refused`` is set, and drops ``req``.
5. The ``clk`` side drops ``ack`` once the synchronized request is low.

Each segment crosses on its own, so the writes of one update can take effect in different ``clk`` cycles.

Main ready is one signal for every segment. It rises at the edge of the sweep's last write, provided every segment's synchronized request is low, and falls as soon as ``rst_n`` is asserted. A rising edge of a request that is seen while main ready is low is ignored, and the segment records ABORTED when it sees main ready low. This case needs an ``rst_n`` pulse shorter than the synchronizer's delay.

When the synchronized main ready falls while ``req`` is high, the segment drops ``req`` and records ABORTED. The holding register and its address are never reset, so that the ``clk`` side always reads a stable frame.

Configuration registers
-----------------------

Global segment:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``TRIG_MASK``
     - SLOTS-1:0
     - all ones
     - Slots that may raise the trigger
   * - 1
     - ``HOLDOFF``
     - 15:0
     - 0
     - After a trigger, the next HOLDOFF cycles raise no trigger. A write takes effect for the next trigger decision

Each slot segment:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Meaning
   * - 0
     - ``ENABLE``
     - 0
     - 0
     - Slot enable, accepted at any time
   * - 1
     - ``MODE``
     - see below
     - 0
     - Protocol and its options
   * - 2
     - ``LANES``
     - 4:0, 12:8, 20:16
     - 0
     - Line routed to lanes 0, 1 and 2 (0 to 19; codes 20 to 31 select line 0)
   * - 3
     - ``BIT_LEN``
     - 19:0
     - 0
     - Samples per bit, N (UART and CAN)
   * - 4
     - ``SAMPLE_PT``
     - 19:0
     - 0
     - Sample point, SP, in samples from the start of the bit (UART and CAN)
   * - 5
     - ``SJW``
     - 7:0
     - 0
     - CAN resynchronization jump width in steps of 16 samples (revision B; revision A accepts the write and ignores it)

``MODE`` fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``protocol``
     - 0 UART, 1 CAN, 2 SPI, 3 I2C
   * - 2
     - ``rec_en``
     - Write records for this slot
   * - 7:4
     - ``uart_bits``
     - UART data bits, 5 to 9
   * - 9:8
     - ``uart_parity``
     - 0 none, 1 even, 2 or 3 odd
   * - 10
     - ``uart_stop2``
     - Two stop bits
   * - 12
     - ``spi_cpol``
     - SPI clock polarity
   * - 13
     - ``spi_cpha``
     - SPI clock phase
   * - 14
     - ``spi_ss_high``
     - SPI select is active high
   * - 15
     - ``spi_lsb_first``
     - SPI words arrive least significant bit first
   * - 20:16
     - ``spi_bits``
     - SPI word length, 4 to 16

Registers 1 to 5 of a slot are written only while the slot is disabled. A write to one of them while the slot is enabled is not carried out and reads REFUSED_ENABLED. Bits outside a register's fields are ignored. Addresses above 5 (and above 1 in the global segment) are accepted and ignored. A pattern write to the global segment is accepted and ignored.

Lanes by protocol:

.. list-table::
   :header-rows: 1

   * - Protocol
     - Lane 0
     - Lane 1
     - Lane 2
   * - UART
     - RX
     -
     -
   * - CAN
     - RX (0 dominant)
     -
     -
   * - SPI
     - SCLK
     - data (MOSI or MISO)
     - select
   * - I2C
     - SCL
     - SDA
     -

Patterns
--------

Each slot's pattern memory holds one entry per field index 0 to 255, each a 16-bit pattern P and a 16-bit mask M. A field word F at index i hits when ``(F & M) == P``. An entry with a 1 in P where M has a 0 never hits, and after ``rst_n`` every entry holds P = 0xFFFF, M = 0x0000. A pattern write can happen at any time, enabled slot or not. It is written in the first cycle in which the slot's match issues no read, so a match read of the same index in an earlier cycle returns the old entry and one in a later cycle the new entry.

Sample processing
-----------------

Lanes
~~~~~

Each slot takes three lanes, each 8 samples of one line per word. The lane stream is continuous: the filter below sees every word, enabled or not.

Glitch filter
~~~~~~~~~~~~~

The filter takes a majority vote over three consecutive samples of a lane, as in the majority-vote sample decision of the reference "Design and FPGA implementation of a real-time PCIe 2.0 protocol parser" (section 2.2, data preprocessing). Filtered sample s of word n is ``maj(x[s-2], x[s-1], x[s])``, where x[-1] and x[-2] are samples 7 and 6 of word n-1 on the same lane. A pulse of one sample is removed and a pulse of two or more samples passes, delayed by one sample. The filtered level before sample 0 of word n is filtered sample 7 of word n-1. A slot clocks its lanes from the edge after its enable is written, so the history of the first decoded word comes from the words before it, as for any other word.

A rising edge of a lane is at sample s when filtered sample s is 1 and filtered sample s-1 (or the previous word's sample 7 for s = 0) is 0; a falling edge is the reverse. Only the first rising and the first falling edge of each lane in each word are seen by the decoder. The protocol limits below make sure that no second edge of the same kind is needed.

Processing order within a word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder's behaviour is defined sample by sample, s = 0 to 7, within each word. At each sample, edges at that sample are handled first, then the sample point or clock edge, then the decoder's state change. The hardware evaluates a word in one cycle with the same result.

Bit timing (UART and CAN)
~~~~~~~~~~~~~~~~~~~~~~~~~

A phase counter counts samples within the current bit, 0 to N-1. At each sample:

1. If the sample carries a synchronizing edge (below), the phase is replaced: by 0 for a hard synchronization, or as for resynchronization below.
2. If the phase equals SP, the bit is sampled: its value is filtered sample s of lane 0.
3. The phase then advances by one, and wraps from N-1 to 0.

The phase runs in every state, starting from 0 at sample 0 of the first word after the slot is enabled. A hard synchronization is made on the first falling edge of lane 0 in a word while the decoder waits for a start bit (UART idle or gap, CAN idle). A CAN resynchronization is made on the first falling edge of lane 0 in a word in every state from the start of frame to the end of frame. With q the phase at that sample, the shift is -q when q <= SP and N-q when q > SP, and the new phase is q + shift, wrapped to 0 when it equals N. In revision A the shift is the whole error, so the new phase is 0. In revision B the shift is clamped to at most J = 16 x SJW samples in either direction.

Protocol limits, which keep one sampled bit per word and one edge of each kind per lane per word:

* N >= 16, 8 <= SP <= N - 8.
* Edges of lane 0 at least 8 samples apart after filtering.
* SPI and I2C: clock high and low times of at least 8 samples after filtering. SPI select and I2C SDA levels held for at least 8 samples.

Outside these limits the behaviour is defined by the rules above. The testbench drives only a few such cases (pulses of two samples, an SCL dropout after a START, a short CAN glitch after a sample point), each counted by the model.

Fields and indices
~~~~~~~~~~~~~~~~~~

The decoder emits 16-bit field words, each with a field index that counts the fields of the frame from 0. Index 255 is the last one compared with a pattern. Later fields of the same frame are recorded with index 255 and the ``past`` flag set, and never hit. Each field also carries its position, the sample index s at which its last bit was sampled, which becomes ``trig_pos``.

UART
~~~~

The decoder starts in WAIT_IDLE after enable. In WAIT_IDLE it counts consecutive sampled 1s, and after C of them, where C = 1 + ``uart_bits`` + (parity on) + (1 or 2 stop bits) is the character length, it enters IDLE. A sampled 0 restarts the count.

In IDLE, or in GAP after a character, a falling edge makes a hard synchronization and starts a character. The start bit is sampled at SP. A sampled 1 is a false start and returns to the state before (IDLE or GAP) with nothing emitted. A false start in GAP keeps the gap count, and its sampled 1 is not counted. Data bits follow least significant first, then the parity bit if configured, then one or two stop bits. At the sample of the last stop bit the character is emitted as one field with word ``{7'b0, data[8:0]}`` (data right-aligned) and the ``err`` flag set when the parity is wrong or a stop bit was 0.

After a character with all stop bits 1 the decoder enters GAP, where it counts sampled 1s. When the count reaches C, an END record is written with the number of fields in the burst, the field index returns to 0 and the decoder enters IDLE. After a stop bit of 0 the decoder returns to WAIT_IDLE, the index returns to 0 and no END record is written.

CAN
~~~

The decoder starts in WAIT_IDLE, where it counts consecutive sampled 1s (recessive). After 11 it enters IDLE. In IDLE a falling edge makes a hard synchronization, and the start of frame (SOF) is sampled at SP. A sampled 1 is a false start and returns to IDLE.

From SOF to the last bit of the CRC sequence, stuffing applies: after five equal sampled bits (counting SOF as the first), the next sampled bit is a stuff bit. A stuff bit equal to the bits before it is a stuff error. A correct stuff bit is removed and starts a new run of one. A stuff bit can follow the last CRC bit.

Destuffed bits after SOF form the fields below, each emitted at the sample of its last bit. A field word holds its bits in arrival order, the first bit as the most significant, right-aligned.

.. list-table::
   :header-rows: 1

   * - Index
     - Standard frame (IDE 0)
     - Extended frame (IDE 1)
   * - 0
     - ID[10:0], RTR, IDE (13 bits)
     - ID[28:18], SRR, IDE (13 bits)
   * - 1
     - r0, DLC[3:0] (5 bits)
     - ID[17:2] (16 bits)
   * - 2
     - data byte 0
     - ID[1:0], RTR, r1, r0, DLC[3:0] (9 bits)
   * - following
     - data bytes, then CRC[14:0]
     - data bytes, then CRC[14:0]

The number of data bytes is 0 when RTR is 1, else the smaller of DLC and 8. The CRC is the CRC-15 of polynomial 0x4599 with initial value 0 over the destuffed bits from SOF to the last data bit. The CRC field's ``err`` flag is set when the received CRC differs.

After the CRC sequence come the CRC delimiter, the ACK slot (either value), the ACK delimiter and seven end-of-frame bits. At the CRC delimiter, a CRC mismatch gives an ERROR record with code 2. Otherwise a 0 in the CRC delimiter, the ACK delimiter or an end-of-frame bit gives an ERROR record with code 3 (form error). A stuff error gives code 1. After an ERROR record the decoder returns to WAIT_IDLE and the index to 0. At the seventh end-of-frame bit an END record is written with the number of fields in the frame, and the decoder enters IDLE.

SPI
~~~

SPI uses no phase counter. The sampling edge of SCLK is rising when ``spi_cpol`` equals ``spi_cpha`` and falling otherwise. The decoder starts in WAIT_IDLE and enters IDLE at the first sample at which select is inactive.

A select edge from inactive to active at sample s starts a transfer with field index 0 and no bits. In WAIT_IDLE a select edge starts nothing, so an edge at sample 0 of the first decoded word is ignored. In a transfer, the edge starts a new one too, and the bits of the old one's unfinished word are dropped without an END record. Only a select level shorter than the protocol limits of the bit timing can leave a transfer active at such an edge, because the decoder sees only the first deactivation in a word. At a sampling edge at sample s, while a transfer is active and select is active at sample s, the data lane's filtered sample s is taken as the next bit. Bits arrive most significant first, or least significant first with ``spi_lsb_first``. After ``spi_bits`` bits the word is emitted, right-aligned, and the next word starts. A select edge from active to inactive ends the transfer: bits of an unfinished word are dropped and an END record is written with the number of fields.

I2C
~~~

A START is a falling edge of SDA at sample s while SCL is high at samples s-1 and s. A STOP is a rising edge of SDA under the same condition. A bit is a rising edge of SCL at sample s, with the SDA value at sample s. The decoder starts in WAIT_START after enable and begins decoding at the first START after the enable. It never waits for a STOP. A STOP seen in WAIT_START writes no END record.

After a START, every 9 bits form one field: ``{7'b0, ack, byte[7:0]}``, where the byte arrives most significant first and ``ack`` is the ninth bit (0 for an acknowledge). Field 0 is the address byte with its R/W bit. A START during a transfer (a repeated START) writes an END record for the transfer and starts a new one at index 0. A STOP writes an END record and returns to WAIT_START. Bits of an unfinished byte are dropped.

Match and trigger
-----------------

Each field with index 0 to 255 and ``past`` clear is compared with its pattern entry. A slot hit is that comparison's result. In each word the trigger combine takes the hits of the slots whose ``TRIG_MASK`` bit is set. If any, ``trig_valid`` rises for one cycle with ``trig_slot`` showing every such slot and ``trig_pos`` the smallest position among them, unless a trigger was raised in one of the previous ``HOLDOFF`` cycles. ``trig_pos`` and ``trig_slot`` are 0 when ``trig_valid`` is low.

Slot enable
-----------

A word is decoded by a slot when the slot's enable register was 1 before the edge that captured the word into stage 1. Enabling starts the decoder in its initial state with the phase at 0 at sample 0 of the first such word. Disabling stops decoding from the first word captured after the change. Fields, hits and records of words captured while the slot was enabled complete normally after the disable, so no trigger or record is lost or delayed, and nothing is released later. A frame in progress at the disable is dropped without an END record.

Records
-------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:29
     - ``slot``
     - Slot number
   * - 28:27
     - ``kind``
     - 0 FIELD, 1 END, 2 ERROR, 3 LOST
   * - 26
     - ``hit``
     - FIELD: the field hit its pattern, else 0
   * - 25
     - ``past``
     - FIELD: index beyond 255, else 0
   * - 24
     - ``err``
     - FIELD: UART parity or framing error or CAN CRC mismatch, else 0
   * - 23:16
     - ``index``
     - FIELD: field index, else 0
   * - 15:0
     - ``word``
     - FIELD: field word. END: number of fields in the frame (saturating). ERROR: code. LOST: number of records lost (saturating)

Records are written only when ``rec_en`` is set. A word captured at edge n gives at most two records, a FIELD or an END followed by an END. Its first record is committed to the slot's 256-entry buffer at edge n+10 and its second at edge n+11. A third record of a word (a field, a repeated START and a STOP in one word) is due with the second, so it is dropped and counted as lost. A record counts as unread until the edge at which the drain grants its read. A record is dropped when the buffer holds 256 unread records just before its commit edge. Two records can be due at one commit edge, the END of word n and the first record of word n+1 (an I2C repeated START just after the ninth bit with a STOP 8 samples later does this within the protocol limits). The older one is kept, and the newer one is dropped and counted as lost. After a drop, every later record is dropped and counted too, until a LOST record can be committed at an edge at which the buffer has room and no other record is due. The LOST record then precedes all later records.

The stream
~~~~~~~~~~

The drain reads the slots' buffers round robin onto ``rec_data``. It holds a queue of 4 entries, whose head drives ``rec_data`` and ``rec_valid``. At each edge k it grants one read when some buffer holds an unread record (counting commits before edge k) and the queue entries plus the reads in flight are fewer than 4 (counted before edge k, so a transfer at edge k does not count). The grant goes to the first slot after the last granted one, in increasing slot number, with an unread record. The first grant after ``rst_n`` searches from slot 0. A read granted at edge k enters the queue at edge k+3, and is on ``rec_data`` from edge k+3 if the queue was otherwise empty. A record committed at edge w can be granted at edge w+1 at the earliest, so it is never read in the cycle in which it is written. A transfer happens at every rising edge with ``rec_valid`` and ``rec_ready`` high. ``rec_data`` holds its value while ``rec_valid`` is high and ``rec_ready`` low. Records of one slot leave in the order in which they were committed.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Pattern write and match read of one slot in one cycle
     - The read goes first, the write waits for a cycle without a read
   * - Match read of the index being rewritten
     - Old entry before the write cycle, new entry after
   * - Record commit and drain read of one buffer
     - A record is readable from the edge after its commit
   * - Field record and END record of one word
     - Field first, END one edge later
   * - Two END records of one word (I2C repeated START and STOP)
     - In order, the second one edge later
   * - New record while a LOST record is pending
     - Dropped and counted
   * - An update with ``op`` 1 or 2 while the segment is busy
     - Dropped, status REFUSED_BUSY, also while main ready is low or when the transfer ends at that edge
   * - An update with ``op`` 1 or 2 while main ready is low (``rst_n`` asserted, sweep running)
     - Dropped, status NOT_READY
   * - ``rst_n`` during a transfer
     - Status ABORTED; repeat the write after main ready returns
   * - ``ring_rst_n`` during a transfer
     - The held frame is carried out or not; status UNKNOWN
   * - Slot configuration write while the slot is enabled
     - Not carried out, status REFUSED_ENABLED
   * - Hits of several slots in one word
     - One trigger, all hitting slots in ``trig_slot``, smallest position in ``trig_pos``
   * - Hits of several slots in one cycle on the stream
     - Round robin by slot number
