// Frame decoder for UART, CAN, SPI and I2C

module sbd_frame_decoder (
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

    output wire [2:0]  hard_sync_ok,
    output wire [2:0]  resync_ok,

    output reg         fld_valid,
    output reg  [15:0] fld_word,
    output reg  [7:0]  fld_index,
    output reg         fld_past,
    output reg         fld_err,
    output reg  [2:0]  fld_pos,
    output reg         evt_valid,
    output reg  [1:0]  evt_kind,
    output reg  [15:0] evt_word,
    output reg         evt_second
);

    localparam [1:0] UART = 2'd0;
    localparam [1:0] CAN = 2'd1;
    localparam [1:0] SPI = 2'd2;
    localparam [1:0] I2C = 2'd3;

    // Decoder states, shared by the protocols
    localparam [3:0] WAIT = 4'd0;
    localparam [3:0] IDLE = 4'd1;
    localparam [3:0] GAP = 4'd2;
    localparam [3:0] START = 4'd3;
    localparam [3:0] BITS = 4'd4;
    localparam [3:0] PARITY = 4'd5;
    localparam [3:0] STOP = 4'd6;
    localparam [3:0] CRC_DELIM = 4'd7;
    localparam [3:0] ACK = 4'd8;
    localparam [3:0] ACK_DELIM = 4'd9;
    localparam [3:0] EOF = 4'd10;

    // CAN fields
    localparam [2:0] IDENT = 3'd0;
    localparam [2:0] CONTROL = 3'd1;
    localparam [2:0] IDENT_LOW = 3'd2;
    localparam [2:0] CONTROL_EXT = 3'd3;
    localparam [2:0] DATA = 3'd4;
    localparam [2:0] CRC = 3'd5;

    localparam [1:0] END = 2'd1;
    localparam [1:0] ERROR = 2'd2;

    localparam [14:0] CRC_POLY = 15'h4599;

    // Control state
    reg  [3:0]  state;
    reg  [3:0]  remaining;
    reg  [15:0] fields;
    reg  [2:0]  part;
    reg  [2:0]  run;
    reg         run_level;
    reg         rtr;
    reg  [3:0]  data_left;
    reg         gap_return;
    reg         parity;
    reg         stop_bad;

    // Datapath state
    reg  [15:0] word;
    reg  [14:0] crc;

    // Configuration copies
    reg  [1:0]  protocol_copy;
    reg         parity_on;
    reg         parity_odd;
    reg         lsb_first;
    reg  [3:0]  data_last;
    reg  [3:0]  stop_last;
    reg  [3:0]  char_last;
    reg  [3:0]  spi_last;
    reg  [3:0]  idle_last;
    reg  [15:0] top_mask;

    wire [3:0]  data_end;
    wire [3:0]  char_end;
    wire [3:0]  spi_end;
    wire        at_last;
    wire [15:0] fields_next;
    wire        stuff_due;
    wire        timed;
    wire        spi_start_ok;

    // Derive the configuration limits
    assign data_end = uart_bits - 4'd1;
    assign char_end = uart_bits + {3'd0, uart_parity != 2'd0} + {3'd0, uart_stop2} + 4'd1;
    assign spi_end = spi_bits[4] ? 4'd15 : spi_bits[3:0] - 4'd1;

    // Copy the configuration and its limits
    // The copies settle in the first of the inactive cycles that follow an
    // enable, and the configuration cannot change while the slot is enabled.
    // Least significant bit first words fill downward from the top bit.
    always @(posedge clk) begin
        protocol_copy <= protocol;
        parity_on <= uart_parity != 2'd0;
        parity_odd <= uart_parity[1];
        lsb_first <= spi_lsb_first;
        data_last <= data_end;
        stop_last <= {3'd0, uart_stop2};
        char_last <= char_end;
        spi_last <= spi_end;
        idle_last <= (protocol == CAN) ? 4'd10 : char_end;
        top_mask <= 16'd1 << ((protocol == SPI) ? spi_end : data_end);
    end

    assign at_last = remaining == 4'd0;
    assign stuff_due = run == 3'd5;
    assign timed = ~protocol_copy[1];
    assign spi_start_ok = state == IDLE || state == BITS || (state == WAIT && start_after_idle);

    // Count fields in blocks of 4 bits, saturating at 0xFFFF. The block sums
    // are kept, or synthesis folds the selects back into a ripple carry.
    genvar g;
    wire [4:0]  fields_carry;
    wire [15:0] fields_more;

    assign fields_carry[0] = 1'b1;

    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_count
            (* keep *) wire [3:0] more;
            (* keep *) wire       full;

            assign more = fields[4 * g +: 4] + 4'd1;
            assign full = fields[4 * g +: 4] == 4'hF;
            assign fields_more[4 * g +: 4] = fields_carry[g] ? more : fields[4 * g +: 4];
            assign fields_carry[g + 1] = fields_carry[g] & full;
        end
    endgenerate

    assign fields_next = fields_carry[4] ? fields : fields_more;

    // Split the edges into those before the bit and those after it
    wire        early_start;
    wire        early_stop;
    wire        late_start;
    wire        late_stop;

    assign early_start = event_start & start_first;
    assign early_stop = event_stop & stop_first;
    assign late_start = event_start & ~start_first;
    assign late_stop = event_stop & ~stop_first;

    // Apply the edges of a word without a bit, in their order
    reg  [3:0]  event_state;
    reg  [3:0]  event_remaining;
    reg  [15:0] event_fields;
    reg  [15:0] event_word;
    reg         event_gap_return;
    reg         event_end;
    reg  [15:0] event_end_word;
    reg         event_second;

    always @* begin
        event_state = state;
        event_remaining = remaining;
        event_fields = fields;
        event_word = word;
        event_gap_return = gap_return;
        event_end = 1'b0;
        event_end_word = fields;
        event_second = 1'b0;
        case (protocol_copy)
            UART: begin
                if (event_start && (state == IDLE || state == GAP)) begin
                    event_state = START;
                    event_gap_return = state == GAP;
                end
            end
            CAN: begin
                if (event_start && state == IDLE) begin
                    event_state = START;
                end
            end
            SPI: begin
                if (state == WAIT && select_idle) begin
                    event_state = IDLE;
                end
                if (event_stop && stop_before_start && state == BITS) begin
                    event_state = IDLE;
                    event_end = 1'b1;
                end
                if (event_start && (spi_start_ok || (event_stop && stop_before_start))) begin
                    event_state = BITS;
                    event_remaining = spi_last;
                    event_fields = 16'd0;
                    event_word = 16'd0;
                end
                if (event_stop && !stop_before_start && event_state == BITS) begin
                    event_state = IDLE;
                    event_end = 1'b1;
                    event_end_word = event_fields;
                end
            end
            I2C: begin
                if (event_stop && stop_before_start && state == BITS) begin
                    event_state = WAIT;
                    event_end = 1'b1;
                end
                if (event_start) begin
                    event_end = event_end | (event_state == BITS);
                    event_state = BITS;
                    event_remaining = 4'd8;
                    event_fields = 16'd0;
                    event_word = 16'd0;
                end
                // A STOP after a repeated START writes a second END, which has no fields
                if (event_stop && !stop_before_start && event_state == BITS) begin
                    event_state = WAIT;
                    event_second = event_end;
                    event_end = 1'b1;
                    if (!event_second) begin
                        event_end_word = event_fields;
                    end
                end
            end
        endcase
    end

    // Step the decoder for a sampled 0 and a sampled 1
    genvar v;
    generate
        for (v = 0; v < 2; v = v + 1) begin : gen_bit
            wire        b;
            reg  [3:0]  next_state;
            reg  [3:0]  next_remaining;
            reg  [15:0] next_fields;
            reg  [2:0]  next_part;
            reg  [2:0]  next_run;
            reg         next_run_level;
            reg         next_rtr;
            reg  [3:0]  next_data_left;
            reg         next_parity;
            reg         next_stop_bad;
            reg  [15:0] next_word;
            reg  [14:0] next_crc;
            reg         emit;
            reg  [15:0] emit_word;
            reg         emit_err;
            reg         flag;
            reg  [1:0]  flag_kind;
            reg  [15:0] flag_word;
            reg  [15:0] shifted;
            reg  [15:0] placed;
            reg  [14:0] crc_step;
            reg  [3:0]  dlc;
            reg         bad;

            assign b = v;

            always @* begin
                next_state = state;
                next_remaining = remaining - 4'd1;
                next_fields = fields;
                next_part = part;
                next_run = run;
                next_run_level = run_level;
                next_rtr = rtr;
                next_data_left = data_left;
                next_parity = parity;
                next_stop_bad = stop_bad;
                next_word = word;
                next_crc = crc;
                emit = 1'b0;
                emit_word = 16'd0;
                emit_err = 1'b0;
                flag = 1'b0;
                flag_kind = END;
                flag_word = fields;
                dlc = 4'd0;
                bad = 1'b0;

                // Add the bit by arrival order or from the top bit down
                shifted = {word[14:0], b};
                placed = {1'b0, word[15:1]} | (b ? top_mask : 16'd0);
                crc_step = {crc[13:0], 1'b0} ^ ((crc[14] ^ b) ? CRC_POLY : 15'd0);

                case (protocol_copy)
                    UART: begin
                        case (state)
                            WAIT, GAP: begin
                                if (!b) begin
                                    next_remaining = char_last;
                                end else if (at_last) begin
                                    next_state = IDLE;
                                    next_fields = 16'd0;
                                    flag = state == GAP;
                                end
                            end
                            START: begin
                                next_remaining = remaining;
                                if (b) begin
                                    next_state = gap_return ? GAP : IDLE;
                                end else begin
                                    next_state = BITS;
                                    next_remaining = data_last;
                                    next_word = 16'd0;
                                    next_parity = 1'b0;
                                    next_stop_bad = 1'b0;
                                end
                            end
                            BITS: begin
                                next_word = placed;
                                next_parity = parity ^ b;
                                if (at_last) begin
                                    next_state = parity_on ? PARITY : STOP;
                                    next_remaining = stop_last;
                                end
                            end
                            PARITY: begin
                                next_parity = parity ^ b ^ parity_odd;
                                next_state = STOP;
                                next_remaining = stop_last;
                            end
                            STOP: begin
                                bad = stop_bad | ~b;
                                next_stop_bad = bad;
                                if (at_last) begin
                                    emit = 1'b1;
                                    emit_word = {7'd0, word[8:0]};
                                    emit_err = bad | (parity_on & parity);
                                    next_remaining = char_last;
                                    next_state = bad ? WAIT : GAP;
                                    next_fields = bad ? 16'd0 : fields_next;
                                end
                            end
                            default: begin
                                next_remaining = remaining;
                            end
                        endcase
                    end

                    CAN: begin
                        case (state)
                            WAIT: begin
                                if (!b) begin
                                    next_remaining = 4'd10;
                                end else if (at_last) begin
                                    next_state = IDLE;
                                end
                            end
                            START: begin
                                if (b) begin
                                    next_state = IDLE;
                                end else begin
                                    next_state = BITS;
                                    next_part = IDENT;
                                    next_remaining = 4'd12;
                                    next_fields = 16'd0;
                                    next_word = 16'd0;
                                    next_crc = 15'd0;
                                    next_run = 3'd1;
                                    next_run_level = 1'b0;
                                end
                            end
                            BITS, CRC_DELIM, ACK, ACK_DELIM, EOF: begin
                                if (stuff_due && (state == BITS || state == CRC_DELIM)) begin
                                    // Drop the stuff bit
                                    next_remaining = remaining;
                                    next_run = 3'd1;
                                    next_run_level = b;
                                    if (b == run_level) begin
                                        flag = 1'b1;
                                        flag_kind = ERROR;
                                        flag_word = 16'd1;
                                    end
                                end else if (state == BITS) begin
                                    next_run = (b == run_level) ? run + 3'd1 : 3'd1;
                                    next_run_level = b;
                                    next_crc = crc_step;
                                    next_word = shifted;
                                    if (at_last) begin
                                        emit = 1'b1;
                                        emit_word = shifted;
                                        emit_err = part == CRC && crc_step != 15'd0;
                                        next_fields = fields_next;
                                        next_word = 16'd0;
                                        dlc = shifted[3:0];
                                        case (part)
                                            IDENT: begin
                                                next_rtr = word[0];
                                                next_part = b ? IDENT_LOW : CONTROL;
                                                next_remaining = b ? 4'd15 : 4'd4;
                                            end
                                            IDENT_LOW: begin
                                                next_part = CONTROL_EXT;
                                                next_remaining = 4'd8;
                                            end
                                            CONTROL, CONTROL_EXT: begin
                                                if (part == CONTROL_EXT) begin
                                                    next_rtr = word[5];
                                                end
                                                next_data_left = (next_rtr || dlc == 4'd0) ? 4'd0 : (dlc[3] ? 4'd8 : dlc);
                                                next_part = (next_data_left == 4'd0) ? CRC : DATA;
                                                next_remaining = (next_data_left == 4'd0) ? 4'd14 : 4'd7;
                                            end
                                            DATA: begin
                                                next_data_left = data_left - 4'd1;
                                                next_part = (data_left == 4'd1) ? CRC : DATA;
                                                next_remaining = (data_left == 4'd1) ? 4'd14 : 4'd7;
                                            end
                                            default: begin
                                                next_state = CRC_DELIM;
                                            end
                                        endcase
                                    end
                                end else if (state == CRC_DELIM) begin
                                    next_state = ACK;
                                    if (crc != 15'd0) begin
                                        flag = 1'b1;
                                        flag_kind = ERROR;
                                        flag_word = 16'd2;
                                    end else if (!b) begin
                                        flag = 1'b1;
                                        flag_kind = ERROR;
                                        flag_word = 16'd3;
                                    end
                                end else if (state == ACK) begin
                                    next_state = ACK_DELIM;
                                end else begin
                                    next_state = EOF;
                                    if (state == ACK_DELIM) begin
                                        next_remaining = 4'd6;
                                    end
                                    if (!b) begin
                                        flag = 1'b1;
                                        flag_kind = ERROR;
                                        flag_word = 16'd3;
                                    end else if (state == EOF && at_last) begin
                                        flag = 1'b1;
                                        next_state = IDLE;
                                        next_fields = 16'd0;
                                    end
                                end
                                if (flag && flag_kind == ERROR) begin
                                    next_state = WAIT;
                                    next_remaining = 4'd10;
                                    next_fields = 16'd0;
                                end
                            end
                            default: begin
                                next_remaining = remaining;
                            end
                        endcase
                    end

                    SPI: begin
                        next_remaining = remaining;
                        if (state == WAIT && select_idle) begin
                            next_state = IDLE;
                        end
                        if (state == BITS) begin
                            next_word = lsb_first ? placed : shifted;
                            next_remaining = remaining - 4'd1;
                            if (at_last) begin
                                emit = 1'b1;
                                emit_word = next_word;
                                next_fields = fields_next;
                                next_remaining = spi_last;
                                next_word = 16'd0;
                            end
                        end
                    end

                    I2C: begin
                        next_remaining = remaining;
                        if (state == BITS) begin
                            next_word = shifted;
                            next_remaining = remaining - 4'd1;
                            if (at_last) begin
                                emit = 1'b1;
                                emit_word = {7'd0, b, word[7:0]};
                                next_fields = fields_next;
                                next_remaining = 4'd8;
                                next_word = 16'd0;
                            end
                        end
                    end
                endcase
            end

            // Follow the bit with an edge
            reg  [3:0]  after_state;
            reg  [3:0]  after_remaining;
            reg  [15:0] after_fields;
            reg  [15:0] after_word;
            reg         after_gap_return;
            reg         after_end;
            reg  [15:0] after_end_word;
            reg         after_second;

            // The line protocols' bit leaves the state in or out of a
            // transfer, so the edges after it test the present state
            always @* begin
                after_state = next_state;
                after_remaining = next_remaining;
                after_fields = next_fields;
                after_word = next_word;
                after_gap_return = gap_return;
                after_end = 1'b0;
                after_end_word = next_fields;
                after_second = 1'b0;
                case (protocol_copy)
                    UART: begin
                        if (late_start && (next_state == IDLE || next_state == GAP)) begin
                            after_state = START;
                            after_gap_return = next_state == GAP;
                        end
                    end
                    CAN: begin
                        if (late_start && next_state == IDLE) begin
                            after_state = START;
                        end
                    end
                    SPI: begin
                        if (late_stop && stop_before_start && state == BITS) begin
                            after_state = IDLE;
                            after_end = 1'b1;
                        end
                        if (late_start && (spi_start_ok || (late_stop && stop_before_start))) begin
                            after_state = BITS;
                            after_remaining = spi_last;
                            after_fields = 16'd0;
                            after_word = 16'd0;
                        end
                        if (late_stop && !stop_before_start && after_state == BITS) begin
                            after_state = IDLE;
                            after_end = 1'b1;
                            after_end_word = after_fields;
                        end
                    end
                    I2C: begin
                        if (late_stop && stop_before_start && state == BITS) begin
                            after_state = WAIT;
                            after_end = 1'b1;
                        end
                        if (late_start) begin
                            after_end = after_end | (after_state == BITS);
                            after_state = BITS;
                            after_remaining = 4'd8;
                            after_fields = 16'd0;
                            after_word = 16'd0;
                        end
                        if (late_stop && !stop_before_start && after_state == BITS) begin
                            after_state = WAIT;
                            after_second = after_end;
                            after_end = 1'b1;
                            if (!after_second) begin
                                after_end_word = after_fields;
                            end
                        end
                    end
                endcase
            end

            // Start a transfer with this bit as its first
            wire [15:0] fresh_word;

            assign fresh_word = (protocol_copy == SPI && lsb_first) ? (b ? top_mask : 16'd0) : {15'd0, b};
        end
    endgenerate

    // Order the bit and the edges
    // A stop before the bit drops it, unless a start follows the stop ahead
    // of the bit, which then begins the new transfer.
    wire        drop_bit;
    wire        take_event;
    wire        take_fresh;
    wire        pick;

    assign drop_bit = ~timed & early_stop & ~(early_start & stop_before_start);
    assign take_event = ~bit_valid | drop_bit;
    assign take_fresh = ~timed & early_start & (protocol_copy == I2C || spi_start_ok || early_stop);
    assign pick = bit_value;

    // Select the next state
    reg  [3:0]  chosen_state;
    reg  [3:0]  chosen_remaining;
    reg  [15:0] chosen_fields;
    reg  [15:0] chosen_word;
    reg         chosen_gap_return;
    reg         chosen_emit;
    reg         chosen_flag;
    reg  [1:0]  chosen_flag_kind;
    reg  [15:0] chosen_flag_word;
    reg         chosen_second;
    wire        fresh_closes;

    // Close the open transfer ahead of a fresh bit
    assign fresh_closes = state == BITS && (protocol_copy == I2C || early_stop);

    always @* begin
        if (take_event) begin
            chosen_state = event_state;
            chosen_remaining = event_remaining;
            chosen_fields = event_fields;
            chosen_word = event_word;
            chosen_gap_return = event_gap_return;
            chosen_emit = 1'b0;
            chosen_flag = event_end;
            chosen_flag_kind = END;
            chosen_flag_word = event_end_word;
            chosen_second = event_second;
        end else if (take_fresh) begin
            chosen_state = !late_stop ? BITS : (protocol_copy == SPI) ? IDLE : WAIT;
            chosen_remaining = ((protocol_copy == SPI) ? spi_last : 4'd8) - 4'd1;
            chosen_fields = 16'd0;
            chosen_word = pick ? gen_bit[1].fresh_word : gen_bit[0].fresh_word;
            chosen_gap_return = gap_return;
            chosen_emit = 1'b0;
            chosen_flag = late_stop | fresh_closes;
            chosen_flag_kind = END;
            chosen_flag_word = fresh_closes ? fields : 16'd0;
            chosen_second = late_stop & fresh_closes;
        end else if (pick) begin
            chosen_state = gen_bit[1].after_state;
            chosen_remaining = gen_bit[1].after_remaining;
            chosen_fields = gen_bit[1].after_fields;
            chosen_word = gen_bit[1].after_word;
            chosen_gap_return = gen_bit[1].after_gap_return;
            chosen_emit = gen_bit[1].emit;
            chosen_flag = gen_bit[1].flag | gen_bit[1].after_end;
            chosen_flag_kind = gen_bit[1].flag ? gen_bit[1].flag_kind : END;
            chosen_flag_word = gen_bit[1].flag ? gen_bit[1].flag_word : gen_bit[1].after_end_word;
            chosen_second = gen_bit[1].after_second;
        end else begin
            chosen_state = gen_bit[0].after_state;
            chosen_remaining = gen_bit[0].after_remaining;
            chosen_fields = gen_bit[0].after_fields;
            chosen_word = gen_bit[0].after_word;
            chosen_gap_return = gen_bit[0].after_gap_return;
            chosen_emit = gen_bit[0].emit;
            chosen_flag = gen_bit[0].flag | gen_bit[0].after_end;
            chosen_flag_kind = gen_bit[0].flag ? gen_bit[0].flag_kind : END;
            chosen_flag_word = gen_bit[0].flag ? gen_bit[0].flag_word : gen_bit[0].after_end_word;
            chosen_second = gen_bit[0].after_second;
        end
    end

    // Tell the bit timing where an edge may synchronize: in the present
    // state, and in the state after a sampled 0 or 1. The permissions are
    // registers loaded from the next state, because decoding them from the
    // state put about ten gates in front of the sync decision.
    //
    // Each register holds the CAN permission when protocol bit 0 is set and
    // the UART one when it is clear, and the outputs gate it with the timed
    // protocols. Both permissions are equal in the reset state, so the reset
    // value does not depend on the protocol copy, which has no reset.
    function [5:0] allow;
        input       can_side;
        input [3:0] at_state;
        input       last;
        input       bad_stop;
        input       stuff;
        input       level;
        input       crc_clear;
        reg         idle_now;
        reg         gap_now;
        reg         wait_now;
        reg         start_now;
        reg         bits_now;
        reg         stop_now;
        reg         delim_now;
        reg         ack_now;
        reg         ack_delim_now;
        reg         eof_now;
        reg         other_now;
        reg  [1:0]  hard_uart;
        reg  [1:0]  hard_can;
        reg  [1:0]  resync_can;
        integer     i;
        begin
            idle_now = at_state == IDLE;
            gap_now = at_state == GAP;
            wait_now = at_state == WAIT;
            start_now = at_state == START;
            bits_now = at_state == BITS;
            stop_now = at_state == STOP;
            delim_now = at_state == CRC_DELIM;
            ack_now = at_state == ACK;
            ack_delim_now = at_state == ACK_DELIM;
            eof_now = at_state == EOF;
            other_now = ~(wait_now | idle_now | start_now | bits_now | delim_now | ack_now | ack_delim_now | eof_now);
            for (i = 0; i < 2; i = i + 1) begin
                hard_uart[i] = idle_now | gap_now | (wait_now & i[0] & last) | (start_now & i[0]) | (stop_now & last & i[0] & ~bad_stop);
                hard_can[i] = idle_now | (wait_now & i[0] & last) | (start_now & i[0]) | (eof_now & i[0] & last);
                resync_can[i] = (start_now & ~i[0])
                    | ((bits_now | delim_now) & stuff & (i[0] != level))
                    | (bits_now & ~stuff)
                    | (delim_now & ~stuff & crc_clear & i[0])
                    | ack_now
                    | (ack_delim_now & i[0])
                    | (eof_now & i[0] & ~last)
                    | other_now;
            end
            if (can_side) begin
                allow = {resync_can, ~wait_now & ~idle_now, hard_can, idle_now};
            end else begin
                allow = {5'd0, idle_now | gap_now} | {3'd0, hard_uart, 1'b0};
            end
        end
    endfunction

    genvar w;

    // Form the permissions of every next-state candidate
    // Only the bit's valid flag settles late, so each candidate is decoded on its own and that flag selects last.
    wire [3:0]  fresh_remaining;
    wire [5:0]  allow_idle;
    wire [5:0]  allow_event;
    wire [5:0]  allow_event_bit [0:1];
    wire [5:0]  allow_fresh [0:1];
    wire [5:0]  allow_after [0:1];
    wire [5:0]  allow_bit;
    wire [5:0]  allow_next;
    reg  [2:0]  hard_allow;
    reg  [2:0]  resync_allow;

    assign fresh_remaining = ((protocol_copy == SPI) ? spi_last : 4'd8) - 4'd1;
    assign allow_idle = allow(protocol[0], WAIT, idle_last == 4'd0, stop_bad, run == 3'd5, run_level, crc == 15'd0);
    assign allow_event = allow(protocol[0], event_state, event_remaining == 4'd0, stop_bad, run == 3'd5, run_level, crc == 15'd0);

    generate
        for (w = 0; w < 2; w = w + 1) begin : gen_allow
            assign allow_event_bit[w] = allow(protocol[0], event_state, event_remaining == 4'd0, gen_bit[w].next_stop_bad,
                gen_bit[w].next_run == 3'd5, gen_bit[w].next_run_level, gen_bit[w].next_crc == 15'd0);
            assign allow_fresh[w] = allow(protocol[0], BITS, fresh_remaining == 4'd0, gen_bit[w].next_stop_bad,
                gen_bit[w].next_run == 3'd5, gen_bit[w].next_run_level, gen_bit[w].next_crc == 15'd0);
            assign allow_after[w] = allow(protocol[0], gen_bit[w].after_state, gen_bit[w].after_remaining == 4'd0,
                gen_bit[w].next_stop_bad, gen_bit[w].next_run == 3'd5, gen_bit[w].next_run_level, gen_bit[w].next_crc == 15'd0);
        end
    endgenerate

    // Select the candidate, the bit's valid flag last
    assign allow_bit = drop_bit ? allow_event_bit[pick] : take_fresh ? allow_fresh[pick] : allow_after[pick];
    assign allow_next = !active ? allow_idle : bit_valid ? allow_bit : allow_event;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hard_allow <= 3'b100;
            resync_allow <= 3'b000;
        end else begin
            hard_allow <= allow_next[2:0];
            resync_allow <= allow_next[5:3];
        end
    end

    assign hard_sync_ok = hard_allow & {3{timed}};
    assign resync_ok = resync_allow & {3{timed}};

    // Control registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT;
            remaining <= 4'd0;
            fields <= 16'd0;
            gap_return <= 1'b0;
        end else if (!active) begin
            state <= WAIT;
            remaining <= idle_last;
            fields <= 16'd0;
            gap_return <= 1'b0;
        end else begin
            state <= chosen_state;
            remaining <= chosen_remaining;
            fields <= chosen_fields;
            gap_return <= chosen_gap_return;
        end
    end

    // Bit-only registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part <= IDENT;
            run <= 3'd0;
            run_level <= 1'b0;
            rtr <= 1'b0;
            data_left <= 4'd0;
            parity <= 1'b0;
            stop_bad <= 1'b0;
        end else if (bit_valid) begin
            part <= pick ? gen_bit[1].next_part : gen_bit[0].next_part;
            run <= pick ? gen_bit[1].next_run : gen_bit[0].next_run;
            run_level <= pick ? gen_bit[1].next_run_level : gen_bit[0].next_run_level;
            rtr <= pick ? gen_bit[1].next_rtr : gen_bit[0].next_rtr;
            data_left <= pick ? gen_bit[1].next_data_left : gen_bit[0].next_data_left;
            parity <= pick ? gen_bit[1].next_parity : gen_bit[0].next_parity;
            stop_bad <= pick ? gen_bit[1].next_stop_bad : gen_bit[0].next_stop_bad;
        end
    end

    // Datapath registers
    always @(posedge clk) begin
        word <= chosen_word;
        if (bit_valid) begin
            crc <= pick ? gen_bit[1].next_crc : gen_bit[0].next_crc;
        end
    end

    // Field and event outputs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_valid <= 1'b0;
            evt_second <= 1'b0;
        end else begin
            evt_valid <= active & chosen_flag;
            evt_second <= active & chosen_second;
        end
    end

    // Clear the field strobe through active, which resets, rather than by a reset of its own.
    // It selects the pattern memory's read, so it must change only on a clock edge.
    always @(posedge clk) begin
        fld_valid <= active & ~take_event & ~take_fresh & chosen_emit;
    end

    always @(posedge clk) begin
        fld_word <= pick ? gen_bit[1].emit_word : gen_bit[0].emit_word;
        fld_index <= (fields[15:8] != 8'd0) ? 8'hFF : fields[7:0];
        fld_past <= fields[15:8] != 8'd0;
        fld_err <= pick ? gen_bit[1].emit_err : gen_bit[0].emit_err;
        fld_pos <= bit_pos;
        evt_kind <= chosen_flag_kind;
        evt_word <= chosen_flag_word;
    end

endmodule
