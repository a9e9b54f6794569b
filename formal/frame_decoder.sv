// Frame decoder against a mutant that may change one register only while the protocol is SPI or I2C
// Mutant 25 (frame_decoder.sby): gap_return. With FREE_ALLOW (frame_decoder_allow.sby), mutant 23 of the
// 150 MHz grade's draw: resync_allow[2], which the outputs gate with timed (protocol UART or CAN).

module proof_body (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active,
    input  wire [1:0]  protocol,
    input  wire [3:0]  uart_bits,
    input  wire [1:0]  uart_parity,
    input  wire        uart_stop2,
    input  wire        spi_lsb_first,
    input  wire [4:0]  spi_bits,
    input  wire        bit_valid,
    input  wire        bit_value,
    input  wire [2:0]  bit_pos,
    input  wire        event_start,
    input  wire        event_stop,
    input  wire        start_first,
    input  wire        stop_first,
    input  wire        stop_before_start,
    input  wire        select_idle,
    input  wire        start_after_idle,

    output wire        start_allowed,
    output wire        inputs_allowed,
    output wire        invariant,
    output wire        goal
);

    localparam [1:0] SPI = 2'd2;
    localparam [1:0] I2C = 2'd3;

    wire [2:0]  hard_sync_ok_original;
    wire [2:0]  hard_sync_ok_mutant;
    wire [2:0]  resync_ok_original;
    wire [2:0]  resync_ok_mutant;
    wire        fld_valid_original;
    wire        fld_valid_mutant;
    wire [15:0] fld_word_original;
    wire [15:0] fld_word_mutant;
    wire [7:0]  fld_index_original;
    wire [7:0]  fld_index_mutant;
    wire        fld_past_original;
    wire        fld_past_mutant;
    wire        fld_err_original;
    wire        fld_err_mutant;
    wire [2:0]  fld_pos_original;
    wire [2:0]  fld_pos_mutant;
    wire        evt_valid_original;
    wire        evt_valid_mutant;
    wire [1:0]  evt_kind_original;
    wire [1:0]  evt_kind_mutant;
    wire [15:0] evt_word_original;
    wire [15:0] evt_word_mutant;
    wire        evt_second_original;
    wire        evt_second_mutant;

    sbd_frame_decoder original (
        .clk           (clk),
        .rst_n         (rst_n),
        .active        (active),
        .protocol      (protocol),
        .uart_bits     (uart_bits),
        .uart_parity   (uart_parity),
        .uart_stop2    (uart_stop2),
        .spi_lsb_first (spi_lsb_first),
        .spi_bits      (spi_bits),
        .bit_valid     (bit_valid),
        .bit_value     (bit_value),
        .bit_pos       (bit_pos),
        .event_start   (event_start),
        .event_stop    (event_stop),
        .start_first   (start_first),
        .stop_first    (stop_first),
        .stop_before_start (stop_before_start),
        .select_idle   (select_idle),
        .start_after_idle (start_after_idle),
        .hard_sync_ok  (hard_sync_ok_original),
        .resync_ok     (resync_ok_original),
        .fld_valid     (fld_valid_original),
        .fld_word      (fld_word_original),
        .fld_index     (fld_index_original),
        .fld_past      (fld_past_original),
        .fld_err       (fld_err_original),
        .fld_pos       (fld_pos_original),
        .evt_valid     (evt_valid_original),
        .evt_kind      (evt_kind_original),
        .evt_word      (evt_word_original),
        .evt_second    (evt_second_original)
    );

    sbd_frame_decoder_mutant mutant (
        .clk           (clk),
        .rst_n         (rst_n),
        .active        (active),
        .protocol      (protocol),
        .uart_bits     (uart_bits),
        .uart_parity   (uart_parity),
        .uart_stop2    (uart_stop2),
        .spi_lsb_first (spi_lsb_first),
        .spi_bits      (spi_bits),
        .bit_valid     (bit_valid),
        .bit_value     (bit_value),
        .bit_pos       (bit_pos),
        .event_start   (event_start),
        .event_stop    (event_stop),
        .start_first   (start_first),
        .stop_first    (stop_first),
        .stop_before_start (stop_before_start),
        .select_idle   (select_idle),
        .start_after_idle (start_after_idle),
        .hard_sync_ok  (hard_sync_ok_mutant),
        .resync_ok     (resync_ok_mutant),
        .fld_valid     (fld_valid_mutant),
        .fld_word      (fld_word_mutant),
        .fld_index     (fld_index_mutant),
        .fld_past      (fld_past_mutant),
        .fld_err       (fld_err_mutant),
        .fld_pos       (fld_pos_mutant),
        .evt_valid     (evt_valid_mutant),
        .evt_kind      (evt_kind_mutant),
        .evt_word      (evt_word_mutant),
        .evt_second    (evt_second_mutant)
    );

    // Keep the protocol of the tick before
    reg  [1:0]  protocol_before;

    always @(posedge clk) begin
        protocol_before <= protocol;
    end

    // Change the protocol only in a tick with active low. The ring refuses writes to addresses 1 to 5 while
    // the slot is enabled, and the proof of the ring segment spaces its writes beyond the enable's delay.
    assign inputs_allowed = !active || (protocol == protocol_before);

    // The register that may differ only while the protocol is SPI or I2C
    wire protocol_free = (original.protocol_copy == SPI) || (original.protocol_copy == I2C);
`ifdef FREE_ALLOW
    wire free_equal = original.resync_allow[2] == mutant.resync_allow[2];
    wire kept_equal = (original.gap_return == mutant.gap_return)
        && (original.hard_allow == mutant.hard_allow)
        && (original.resync_allow[1:0] == mutant.resync_allow[1:0]);
`else
    wire free_equal = original.gap_return == mutant.gap_return;
    wire kept_equal = 1'b1;
`endif

    // Compare every other register
    wire others_equal = kept_equal
        && (original.state == mutant.state)
        && (original.remaining == mutant.remaining)
        && (original.fields == mutant.fields)
        && (original.part == mutant.part)
        && (original.run == mutant.run)
        && (original.run_level == mutant.run_level)
        && (original.rtr == mutant.rtr)
        && (original.data_left == mutant.data_left)
        && (original.parity == mutant.parity)
        && (original.stop_bad == mutant.stop_bad)
        && (original.word == mutant.word)
        && (original.crc == mutant.crc)
        && (original.protocol_copy == mutant.protocol_copy)
        && (original.parity_on == mutant.parity_on)
        && (original.parity_odd == mutant.parity_odd)
        && (original.lsb_first == mutant.lsb_first)
        && (original.data_last == mutant.data_last)
        && (original.stop_last == mutant.stop_last)
        && (original.char_last == mutant.char_last)
        && (original.spi_last == mutant.spi_last)
        && (original.idle_last == mutant.idle_last)
        && (original.top_mask == mutant.top_mask)
        && (original.fld_valid == mutant.fld_valid)
        && (original.fld_word == mutant.fld_word)
        && (original.fld_index == mutant.fld_index)
        && (original.fld_past == mutant.fld_past)
        && (original.fld_err == mutant.fld_err)
        && (original.fld_pos == mutant.fld_pos)
        && (original.evt_valid == mutant.evt_valid)
        && (original.evt_kind == mutant.evt_kind)
        && (original.evt_word == mutant.evt_word)
        && (original.evt_second == mutant.evt_second)
        && (original.protocol_copy == protocol_before);

    assign invariant = others_equal && (free_equal || protocol_free);

    // Start from power-up, with the reset asserted and both copies alike
    assign start_allowed = others_equal && free_equal && !rst_n;

    assign goal = (hard_sync_ok_original == hard_sync_ok_mutant)
        && (resync_ok_original == resync_ok_mutant)
        && (fld_valid_original == fld_valid_mutant)
        && (fld_word_original == fld_word_mutant)
        && (fld_index_original == fld_index_mutant)
        && (fld_past_original == fld_past_mutant)
        && (fld_err_original == fld_err_mutant)
        && (fld_pos_original == fld_pos_mutant)
        && (evt_valid_original == evt_valid_mutant)
        && (evt_kind_original == evt_kind_mutant)
        && (evt_word_original == evt_word_mutant)
        && (evt_second_original == evt_second_mutant);

endmodule
