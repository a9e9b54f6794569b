// Stage 4 to 6 unit testbench

`timescale 1ns / 1ps

module tb_loop;

    localparam LATENCY = 3;
    localparam MAX_SAMPLES = 1 << 20;
    localparam MAX_RECORDS = 1024;

    localparam [1:0] UART = 2'd0;
    localparam [1:0] CAN = 2'd1;
    localparam [1:0] SPI = 2'd2;
    localparam [1:0] I2C = 2'd3;

    // Record kinds
    localparam FIELD = 0;
    localparam END = 1;
    localparam ERROR = 2;

    reg         clk;
    reg         rst_n;
    reg         active;
    reg  [23:0] lanes;
    reg  [1:0]  protocol;
    reg  [3:0]  uart_bits;
    reg  [1:0]  uart_parity;
    reg         uart_stop2;
    reg         spi_cpol;
    reg         spi_cpha;
    reg         spi_ss_high;
    reg         spi_lsb_first;
    reg  [4:0]  spi_bits;
    reg  [19:0] bit_len;
    reg  [19:0] sample_pt;

    wire        fld_valid;
    wire [15:0] fld_word;
    wire [7:0]  fld_index;
    wire        fld_past;
    wire        fld_err;
    wire [2:0]  fld_pos;
    wire        evt_valid;
    wire [1:0]  evt_kind;
    wire [15:0] evt_word;

    loop_stage dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .active        (active),
        .lanes         (lanes),
        .protocol      (protocol),
        .uart_bits     (uart_bits),
        .uart_parity   (uart_parity),
        .uart_stop2    (uart_stop2),
        .spi_cpol      (spi_cpol),
        .spi_cpha      (spi_cpha),
        .spi_ss_high   (spi_ss_high),
        .spi_lsb_first (spi_lsb_first),
        .spi_bits      (spi_bits),
        .bit_len       (bit_len),
        .sample_pt     (sample_pt),
        .fld_valid     (fld_valid),
        .fld_word      (fld_word),
        .fld_index     (fld_index),
        .fld_past      (fld_past),
        .fld_err       (fld_err),
        .fld_pos       (fld_pos),
        .evt_valid     (evt_valid),
        .evt_kind      (evt_kind),
        .evt_word      (evt_word)
    );

    initial begin
        clk = 1'b0;
        forever #3.636 clk = ~clk;
    end

    integer errors;
    integer checks;
    integer word_count;
    integer case_errors;
    integer cases;

    // Report a mismatch
    task fail;
        input [8 * 80 - 1:0] what;
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("  FAIL word %0d: %0s", word_count, what);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Waveform store and generators
    // ------------------------------------------------------------------

    reg  [2:0]  wave [0:MAX_SAMPLES - 1];
    integer     cursor;
    reg         line_0;
    reg         line_1;
    reg         line_2;

    // Append samples at the present levels
    task hold;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                wave[cursor] = {line_2, line_1, line_0};
                cursor = cursor + 1;
            end
        end
    endtask

    // Move the cursor to a given offset within a word
    task align;
        input integer offset;
        begin
            while (cursor % 8 != offset) begin
                hold(1);
            end
        end
    endtask

    // Expected records of the running case
    integer     expect_count;
    integer     expect_kind [0:MAX_RECORDS - 1];
    reg  [15:0] expect_word [0:MAX_RECORDS - 1];
    reg         expect_err [0:MAX_RECORDS - 1];

    task expect_record;
        input integer kind;
        input [15:0] value;
        input err;
        begin
            if (expect_count < MAX_RECORDS) begin
                expect_kind[expect_count] = kind;
                expect_word[expect_count] = value;
                expect_err[expect_count] = err;
            end
            expect_count = expect_count + 1;
        end
    endtask

    // Send one UART character, bits of the given length
    task uart_char;
        input [8:0] data;
        input integer length;
        input flip_parity;
        input [1:0] stop_value;
        integer i;
        reg     ones;
        begin
            line_0 = 1'b0;
            hold(length);
            ones = 1'b0;
            for (i = 0; i < uart_bits; i = i + 1) begin
                line_0 = data[i];
                ones = ones ^ data[i];
                hold(length);
            end
            if (uart_parity != 2'd0) begin
                line_0 = ones ^ uart_parity[1] ^ flip_parity;
                hold(length);
            end
            line_0 = stop_value[0];
            hold(length);
            if (uart_stop2) begin
                line_0 = stop_value[1];
                hold(length);
            end
            line_0 = 1'b1;
        end
    endtask

    // CAN CRC-15 step
    function [14:0] crc15;
        input [14:0] crc;
        input bit_in;
        begin
            crc15 = {crc[13:0], 1'b0} ^ ((crc[14] ^ bit_in) ? 15'h4599 : 15'd0);
        end
    endfunction

    reg         frame_bits [0:255];
    integer     frame_length;

    task frame_add;
        input value;
        begin
            frame_bits[frame_length] = value;
            frame_length = frame_length + 1;
        end
    endtask

    task frame_add_bits;
        input [31:0] value;
        input integer count;
        integer i;
        begin
            for (i = count - 1; i >= 0; i = i - 1) begin
                frame_add(value[i]);
            end
        end
    endtask

    // Send one CAN frame. Bit lengths alternate between length and
    // length + stretch; damage selects 0 none, 1 CRC bit flipped, 2 stuff
    // bit inverted, 3 CRC delimiter low, 4 last end-of-frame bit low.
    reg  [7:0]  can_data [0:7];
    integer     can_jump;
    integer     can_jump_at;

    task can_frame;
        input [28:0] ident;
        input extended;
        input remote;
        input [3:0] dlc;
        input integer length;
        input integer stretch;
        input integer damage;
        integer     i;
        integer     bytes;
        integer     run;
        reg         last;
        reg  [14:0] crc;
        reg  [15:0] field;
        integer     sent;
        reg         stuffed_one;
        reg         jumped;
        begin
            frame_length = 0;
            frame_add(1'b0);
            bytes = remote ? 0 : (dlc > 8 ? 8 : dlc);
            if (!extended) begin
                frame_add_bits(ident[10:0], 11);
                frame_add(remote);
                frame_add(1'b0);
                expect_record(FIELD, {ident[10:0], remote, 1'b0}, 1'b0);
                frame_add(1'b0);
                frame_add_bits(dlc, 4);
                expect_record(FIELD, {11'd0, 1'b0, dlc}, 1'b0);
            end else begin
                frame_add_bits(ident[28:18], 11);
                frame_add(1'b1);
                frame_add(1'b1);
                expect_record(FIELD, {ident[28:18], 2'b11}, 1'b0);
                frame_add_bits(ident[17:2], 16);
                expect_record(FIELD, ident[17:2], 1'b0);
                frame_add_bits(ident[1:0], 2);
                frame_add(remote);
                frame_add(1'b0);
                frame_add(1'b0);
                frame_add_bits(dlc, 4);
                expect_record(FIELD, {7'd0, ident[1:0], remote, 2'b00, dlc}, 1'b0);
            end
            for (i = 0; i < bytes; i = i + 1) begin
                frame_add_bits(can_data[i], 8);
                expect_record(FIELD, {8'd0, can_data[i]}, 1'b0);
            end
            crc = 15'd0;
            for (i = 0; i < frame_length; i = i + 1) begin
                crc = crc15(crc, frame_bits[i]);
            end
            if (damage == 1) begin
                crc[3] = ~crc[3];
            end
            frame_add_bits(crc, 15);
            expect_record(FIELD, {1'b0, crc}, damage == 1);

            // Send with stuff bits
            run = 0;
            last = 1'b1;
            sent = 0;
            stuffed_one = 1'b0;
            jumped = 1'b0;
            for (i = 0; i < frame_length; i = i + 1) begin
                // Stretch or shorten one recessive bit before a falling edge
                if (can_jump != 0 && !jumped && i >= can_jump_at && run < 5 && last && !frame_bits[i]) begin
                    if (can_jump > 0) begin
                        hold(can_jump);
                    end else begin
                        cursor = cursor + can_jump;
                    end
                    jumped = 1'b1;
                end
                if (run == 5) begin
                    line_0 = ~last;
                    if (damage == 2 && !stuffed_one) begin
                        line_0 = last;
                        stuffed_one = 1'b1;
                    end
                    hold(sent % 2 ? length + stretch : length);
                    sent = sent + 1;
                    run = 1;
                    last = ~last;
                end
                line_0 = frame_bits[i];
                hold(sent % 2 ? length + stretch : length);
                sent = sent + 1;
                run = (frame_bits[i] == last) ? run + 1 : 1;
                last = frame_bits[i];
                if (damage == 2 && stuffed_one) begin
                    i = frame_length;
                end
            end
            if (run == 5 && damage != 2) begin
                line_0 = ~last;
                hold(sent % 2 ? length + stretch : length);
                sent = sent + 1;
            end

            // Delimiters, acknowledge and end of frame
            if (damage == 2) begin
                expect_count = expect_count - 1;
                line_0 = 1'b1;
                hold(16 * length);
            end else begin
                line_0 = (damage == 3) ? 1'b0 : 1'b1;
                hold(length);
                line_0 = 1'b0;
                hold(length);
                line_0 = 1'b1;
                hold(7 * length);
                if (damage == 4) begin
                    line_0 = 1'b0;
                end
                hold(length);
                line_0 = 1'b1;
                hold(3 * length);
            end
        end
    endtask

    // Drive the SPI select active or inactive
    task spi_select;
        input on;
        begin
            line_2 = on ? spi_ss_high : ~spi_ss_high;
        end
    endtask

    // Send SPI words with half period half; setup and tail are the
    // samples between the select edges and the nearest clock edge.
    reg  [15:0] spi_words [0:511];

    task spi_transfer;
        input integer words;
        input integer extra;
        input integer half;
        input integer setup;
        input integer tail;
        integer w;
        integer i;
        integer n;
        integer count;
        reg     value;
        begin
            line_0 = spi_cpol;
            spi_select(1'b1);
            n = spi_bits == 5'd0 ? 16 : spi_bits;
            for (w = 0; w < words + (extra > 0); w = w + 1) begin
                count = (w == words) ? extra : n;
                for (i = 0; i < count; i = i + 1) begin
                    value = spi_lsb_first ? spi_words[w][i] : spi_words[w][n - 1 - i];
                    if (!spi_cpha) begin
                        line_1 = value;
                        hold((w == 0 && i == 0) ? setup : half);
                        line_0 = ~spi_cpol;
                        hold(half);
                        line_0 = spi_cpol;
                    end else begin
                        if (w == 0 && i == 0) begin
                            hold(setup);
                        end
                        line_0 = ~spi_cpol;
                        line_1 = value;
                        hold(half);
                        line_0 = spi_cpol;
                        if (w == words - (extra == 0) && i == count - 1) begin
                            hold(tail);
                        end else begin
                            hold(half);
                        end
                    end
                end
                if (w < words) begin
                    expect_record(FIELD, spi_words[w], 1'b0);
                end
            end
            if (!spi_cpha) begin
                hold(tail);
            end
            spi_select(1'b0);
            expect_record(END, words, 1'b0);
        end
    endtask

    // I2C pieces, SCL high and low for half samples
    task i2c_start;
        input integer half;
        begin
            line_0 = 1'b1;
            line_1 = 1'b0;
            hold(half);
            line_0 = 1'b0;
            hold(half / 2);
        end
    endtask

    task i2c_bit;
        input value;
        input integer half;
        begin
            line_1 = value;
            hold(half - half / 2);
            line_0 = 1'b1;
            hold(half);
            line_0 = 1'b0;
            hold(half / 2);
        end
    endtask

    task i2c_byte;
        input [7:0] data;
        input ack;
        input integer half;
        integer i;
        begin
            for (i = 7; i >= 0; i = i - 1) begin
                i2c_bit(data[i], half);
            end
            i2c_bit(ack, half);
            expect_record(FIELD, {7'd0, ack, data}, 1'b0);
        end
    endtask

    task i2c_stop;
        input integer half;
        begin
            line_1 = 1'b0;
            hold(half - half / 2);
            line_0 = 1'b1;
            hold(half);
            line_1 = 1'b1;
            hold(2 * half);
        end
    endtask

    task i2c_restart;
        input integer half;
        begin
            line_1 = 1'b1;
            hold(half - half / 2);
            line_0 = 1'b1;
            hold(half);
            line_1 = 1'b0;
            hold(half);
            line_0 = 1'b0;
            hold(half / 2);
        end
    endtask

    // ------------------------------------------------------------------
    // Reference model, sample by sample
    // ------------------------------------------------------------------

    // Filter history per lane
    reg  [1:0]  model_raw [0:2];
    reg         model_last [0:2];

    // Decoder state
    localparam M_WAIT = 0;
    localparam M_IDLE = 1;
    localparam M_GAP = 2;
    localparam M_START = 3;
    localparam M_DATA = 4;
    localparam M_PARITY = 5;
    localparam M_STOP = 6;
    localparam M_FRAME = 7;
    localparam M_CRC_DELIM = 8;
    localparam M_ACK = 9;
    localparam M_ACK_DELIM = 10;
    localparam M_EOF = 11;

    integer     m_phase;
    integer     m_state;
    integer     m_count;
    integer     m_fields;
    integer     m_bits;
    reg  [15:0] m_value;
    reg         m_gap;
    reg         m_parity_bad;
    reg         m_stop_bad;
    integer     m_stops;
    integer     m_run;
    reg         m_run_level;
    reg         m_stuffing;
    reg         m_frame [0:127];
    integer     m_length;
    integer     m_field_start;
    integer     m_field_length;
    integer     m_field_number;
    integer     m_data_bytes;
    integer     m_crc_start;
    reg         m_crc_bad;

    // Model outputs for one word
    reg         m_fld_valid;
    reg  [15:0] m_fld_word;
    reg  [7:0]  m_fld_index;
    reg         m_fld_past;
    reg         m_fld_err;
    reg  [2:0]  m_fld_pos;
    reg         m_evt_valid;
    reg  [1:0]  m_evt_kind;
    reg  [15:0] m_evt_word;

    task model_reset;
        begin
            m_phase = 0;
            m_state = M_WAIT;
            m_count = 0;
            m_fields = 0;
            m_bits = 0;
            m_value = 16'd0;
            m_gap = 1'b0;
            m_stuffing = 1'b0;
        end
    endtask

    task model_field;
        input [15:0] value;
        input err;
        input integer pos;
        begin
            if (m_fld_valid || m_evt_valid) begin
                fail("reference model: second record in one word");
            end
            m_fld_valid = 1'b1;
            m_fld_word = value;
            m_fld_index = (m_fields > 255) ? 8'd255 : m_fields;
            m_fld_past = m_fields > 255;
            m_fld_err = err;
            m_fld_pos = pos;
            if (m_fields < 65535) begin
                m_fields = m_fields + 1;
            end
        end
    endtask

    task model_event;
        input [1:0] kind;
        input integer value;
        begin
            if (m_evt_valid) begin
                fail("reference model: second event in one word");
            end
            m_evt_valid = 1'b1;
            m_evt_kind = kind;
            m_evt_word = value;
        end
    endtask

    function integer character_length;
        input dummy;
        begin
            character_length = 1 + uart_bits + (uart_parity != 2'd0) + (uart_stop2 ? 2 : 1);
        end
    endfunction

    // UART bit
    task model_uart_bit;
        input b;
        input integer pos;
        integer ones;
        integer i;
        begin
            case (m_state)
                M_WAIT, M_GAP: begin
                    if (b) begin
                        m_count = m_count + 1;
                        if (m_count == character_length(0)) begin
                            if (m_state == M_GAP) begin
                                model_event(END, m_fields);
                            end
                            m_fields = 0;
                            m_count = 0;
                            m_state = M_IDLE;
                        end
                    end else begin
                        m_count = 0;
                    end
                end
                M_START: begin
                    if (b) begin
                        m_state = m_gap ? M_GAP : M_IDLE;
                    end else begin
                        m_state = M_DATA;
                        m_bits = 0;
                        m_value = 16'd0;
                        m_parity_bad = 1'b0;
                        m_stop_bad = 1'b0;
                        m_stops = 0;
                    end
                end
                M_DATA: begin
                    m_value[m_bits] = b;
                    m_bits = m_bits + 1;
                    if (m_bits == uart_bits) begin
                        m_state = (uart_parity != 2'd0) ? M_PARITY : M_STOP;
                    end
                end
                M_PARITY: begin
                    ones = b;
                    for (i = 0; i < uart_bits; i = i + 1) begin
                        ones = ones + m_value[i];
                    end
                    m_parity_bad = (uart_parity == 2'd1) ? (ones % 2 == 1) : (ones % 2 == 0);
                    m_state = M_STOP;
                end
                M_STOP: begin
                    if (!b) begin
                        m_stop_bad = 1'b1;
                    end
                    m_stops = m_stops + 1;
                    if (m_stops == (uart_stop2 ? 2 : 1)) begin
                        model_field(m_value, m_parity_bad | m_stop_bad, pos);
                        m_count = 0;
                        if (m_stop_bad) begin
                            m_state = M_WAIT;
                            m_fields = 0;
                        end else begin
                            m_state = M_GAP;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    endtask

    task model_can_error;
        input integer code;
        begin
            model_event(ERROR, code);
            m_state = M_WAIT;
            m_count = 0;
            m_fields = 0;
            m_stuffing = 1'b0;
        end
    endtask

    // CAN bit
    task model_can_bit;
        input b;
        input integer pos;
        integer     i;
        reg  [15:0] word;
        reg  [14:0] crc;
        reg  [14:0] received;
        integer     dlc;
        reg         remote;
        begin
            if (m_stuffing && m_run == 5) begin
                if (b == m_run_level) begin
                    model_can_error(1);
                end else begin
                    m_run = 1;
                    m_run_level = b;
                end
            end else begin
                if (m_stuffing) begin
                    if (b == m_run_level) begin
                        m_run = m_run + 1;
                    end else begin
                        m_run = 1;
                        m_run_level = b;
                    end
                end
                case (m_state)
                    M_WAIT: begin
                        m_count = b ? m_count + 1 : 0;
                        if (m_count == 11) begin
                            m_state = M_IDLE;
                        end
                    end
                    M_START: begin
                        if (b) begin
                            m_state = M_IDLE;
                        end else begin
                            m_state = M_FRAME;
                            m_stuffing = 1'b1;
                            m_run = 1;
                            m_run_level = 1'b0;
                            m_length = 0;
                            m_fields = 0;
                            m_field_start = 0;
                            m_field_length = 13;
                            m_field_number = 0;
                        end
                    end
                    M_FRAME: begin
                        m_frame[m_length] = b;
                        m_length = m_length + 1;
                        if (m_length - m_field_start == m_field_length) begin
                            word = 16'd0;
                            for (i = m_field_start; i < m_length; i = i + 1) begin
                                word = {word[14:0], m_frame[i]};
                            end
                            if (m_field_length == 15 && m_field_number >= 2 && m_field_start == m_crc_start) begin
                                crc = crc15(15'd0, 1'b0);
                                for (i = 0; i < m_crc_start; i = i + 1) begin
                                    crc = crc15(crc, m_frame[i]);
                                end
                                received = word[14:0];
                                m_crc_bad = crc != received;
                                model_field(word, m_crc_bad, pos);
                                m_state = M_CRC_DELIM;
                            end else begin
                                model_field(word, 1'b0, pos);
                                m_field_number = m_field_number + 1;
                                m_field_start = m_length;
                                m_data_bytes = -1;
                                if (m_field_number == 1) begin
                                    m_field_length = m_frame[12] ? 16 : 5;
                                end else if (m_field_number == 2 && m_frame[12]) begin
                                    m_field_length = 9;
                                end else begin
                                    m_field_length = 8;
                                end
                                if ((m_field_number == 2 && !m_frame[12]) || (m_field_number == 3 && m_frame[12])) begin
                                    remote = m_frame[12] ? m_frame[31] : m_frame[11];
                                    dlc = m_frame[12] ? {m_frame[34], m_frame[35], m_frame[36], m_frame[37]} : {m_frame[14], m_frame[15], m_frame[16], m_frame[17]};
                                    m_data_bytes = remote ? 0 : (dlc > 8 ? 8 : dlc);
                                    m_crc_start = m_length + 8 * m_data_bytes;
                                end
                                if (m_field_number >= 2 && m_length == m_crc_start && (m_data_bytes >= 0 || m_field_length == 8)) begin
                                    m_field_length = 15;
                                end
                            end
                        end
                    end
                    M_CRC_DELIM: begin
                        m_stuffing = 1'b0;
                        if (m_crc_bad) begin
                            model_can_error(2);
                        end else if (!b) begin
                            model_can_error(3);
                        end else begin
                            m_state = M_ACK;
                        end
                    end
                    M_ACK: begin
                        m_state = M_ACK_DELIM;
                    end
                    M_ACK_DELIM: begin
                        if (!b) begin
                            model_can_error(3);
                        end else begin
                            m_state = M_EOF;
                            m_count = 0;
                        end
                    end
                    M_EOF: begin
                        if (!b) begin
                            model_can_error(3);
                        end else begin
                            m_count = m_count + 1;
                            if (m_count == 7) begin
                                model_event(END, m_fields);
                                m_fields = 0;
                                m_state = M_IDLE;
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    endtask

    // SPI and I2C bits
    task model_spi_bit;
        input b;
        input integer pos;
        integer n;
        begin
            n = spi_bits == 5'd0 ? 16 : spi_bits;
            if (spi_lsb_first) begin
                m_value[m_bits] = b;
            end else begin
                m_value = {m_value[14:0], b};
            end
            m_bits = m_bits + 1;
            if (m_bits == n) begin
                model_field(m_value, 1'b0, pos);
                m_bits = 0;
                m_value = 16'd0;
            end
        end
    endtask

    task model_i2c_bit;
        input b;
        input integer pos;
        begin
            if (m_bits == 8) begin
                model_field({7'd0, b, m_value[7:0]}, 1'b0, pos);
                m_bits = 0;
                m_value = 16'd0;
            end else begin
                m_value = {m_value[14:0], b};
                m_bits = m_bits + 1;
            end
        end
    endtask

    // Filter one lane word
    task model_filter;
        input integer lane;
        input [7:0] raw;
        output [7:0] filtered;
        output level;
        output integer rise;
        output integer fall;
        reg [9:0] x;
        reg       previous;
        integer   s;
        begin
            x = {raw, model_raw[lane]};
            level = model_last[lane];
            previous = level;
            rise = -1;
            fall = -1;
            for (s = 0; s < 8; s = s + 1) begin
                filtered[s] = (x[s] & x[s + 1]) | (x[s] & x[s + 2]) | (x[s + 1] & x[s + 2]);
                if (filtered[s] && !previous && rise < 0) begin
                    rise = s;
                end
                if (!filtered[s] && previous && fall < 0) begin
                    fall = s;
                end
                previous = filtered[s];
            end
            model_raw[lane] = raw[7:6];
            model_last[lane] = filtered[7];
        end
    endtask

    // Filter outputs of the word, kept for the filter check
    reg  [7:0]  f_0;
    reg  [7:0]  f_1;
    reg  [7:0]  f_2;
    reg         level_0;
    reg         level_1;
    reg         level_2;
    integer     rise_0;
    integer     rise_1;
    integer     rise_2;
    integer     fall_0;
    integer     fall_1;
    integer     fall_2;

    // Run the decoder rules over one word
    task model_word;
        input [23:0] raw;
        input enabled;
        integer s;
        integer q;
        integer shift;
        integer clock_pos;
        integer select_on_pos;
        integer select_off_pos;
        reg     scl_before;
        reg     select_active;
        begin
            model_filter(0, raw[7:0], f_0, level_0, rise_0, fall_0);
            model_filter(1, raw[15:8], f_1, level_1, rise_1, fall_1);
            model_filter(2, raw[23:16], f_2, level_2, rise_2, fall_2);
            m_fld_valid = 1'b0;
            m_evt_valid = 1'b0;
            if (!enabled) begin
                model_reset;
            end else begin
                clock_pos = (protocol == I2C || spi_cpol == spi_cpha) ? rise_0 : fall_0;
                select_on_pos = spi_ss_high ? rise_2 : fall_2;
                select_off_pos = spi_ss_high ? fall_2 : rise_2;
                for (s = 0; s < 8; s = s + 1) begin
                    case (protocol)
                        UART: begin
                            if (s == fall_0 && (m_state == M_IDLE || m_state == M_GAP)) begin
                                m_phase = 0;
                                m_gap = m_state == M_GAP;
                                m_state = M_START;
                            end
                            if (m_phase == sample_pt) begin
                                model_uart_bit(f_0[s], s);
                            end
                        end
                        CAN: begin
                            if (s == fall_0 && m_state == M_IDLE) begin
                                m_phase = 0;
                                m_state = M_START;
                            end else if (s == fall_0 && m_state != M_WAIT) begin
                                q = m_phase;
                                shift = (q <= sample_pt) ? -q : bit_len - q;
                                m_phase = q + shift;
                                if (m_phase == bit_len) begin
                                    m_phase = 0;
                                end
                            end
                            if (m_phase == sample_pt) begin
                                model_can_bit(f_0[s], s);
                            end
                        end
                        SPI: begin
                            select_active = f_2[s] == spi_ss_high;
                            if (m_state == M_WAIT && !select_active) begin
                                m_state = M_IDLE;
                            end
                            if (s == select_on_pos && m_state == M_IDLE) begin
                                m_state = M_DATA;
                                m_fields = 0;
                                m_bits = 0;
                                m_value = 16'd0;
                            end
                            if (s == select_off_pos && m_state == M_DATA) begin
                                model_event(END, m_fields);
                                m_state = M_IDLE;
                            end
                            if (s == clock_pos && m_state == M_DATA && select_active) begin
                                model_spi_bit(f_1[s], s);
                            end
                        end
                        I2C: begin
                            scl_before = (s == 0) ? level_0 : f_0[s - 1];
                            if (s == fall_1 && scl_before && f_0[s]) begin
                                if (m_state == M_DATA) begin
                                    model_event(END, m_fields);
                                end
                                m_state = M_DATA;
                                m_fields = 0;
                                m_bits = 0;
                                m_value = 16'd0;
                            end
                            if (s == rise_1 && scl_before && f_0[s] && m_state == M_DATA) begin
                                model_event(END, m_fields);
                                m_state = M_WAIT;
                            end
                            if (s == clock_pos && m_state == M_DATA) begin
                                model_i2c_bit(f_1[s], s);
                            end
                        end
                    endcase
                    m_phase = m_phase + 1;
                    if (m_phase == bit_len) begin
                        m_phase = 0;
                    end
                end
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Word loop and checks
    // ------------------------------------------------------------------

    integer     played;
    reg         enable_pipe [0:3];
    reg         expect_fld_valid [0:7];
    reg  [15:0] expect_fld_word [0:7];
    reg  [7:0]  expect_fld_index [0:7];
    reg         expect_fld_past [0:7];
    reg         expect_fld_err [0:7];
    reg  [2:0]  expect_fld_pos [0:7];
    reg         expect_evt_valid [0:7];
    reg  [1:0]  expect_evt_kind [0:7];
    reg  [15:0] expect_evt_word [0:7];
    reg  [7:0]  expect_filt [0:23];
    reg         expect_level [0:23];
    integer     expect_rise [0:23];
    integer     expect_fall [0:23];

    // Records seen from the unit in the running case
    integer     seen_count;
    integer     seen_kind [0:MAX_RECORDS - 1];
    reg  [15:0] seen_word [0:MAX_RECORDS - 1];
    reg         seen_err [0:MAX_RECORDS - 1];
    reg  [7:0]  seen_index [0:MAX_RECORDS - 1];
    reg         seen_past [0:MAX_RECORDS - 1];

    task seen_record;
        input integer kind;
        input [15:0] value;
        input err;
        input [7:0] index;
        input past;
        begin
            if (seen_count < MAX_RECORDS) begin
                seen_kind[seen_count] = kind;
                seen_word[seen_count] = value;
                seen_err[seen_count] = err;
                seen_index[seen_count] = index;
                seen_past[seen_count] = past;
            end
            seen_count = seen_count + 1;
        end
    endtask

    // Compare a filter output with the model
    task check_filter;
        input integer lane;
        input [7:0] filt;
        input level;
        input rise;
        input [2:0] rise_pos;
        input fall;
        input [2:0] fall_pos;
        integer k;
        begin
            k = 3 * ((word_count + 8 - LATENCY + 1) % 8) + lane;
            checks = checks + 1;
            if (filt !== expect_filt[k] || level !== expect_level[k]) begin
                fail("filtered samples or level");
            end
            if (rise !== (expect_rise[k] >= 0) || (rise && rise_pos !== expect_rise[k])) begin
                fail("first rising edge");
            end
            if (fall !== (expect_fall[k] >= 0) || (fall && fall_pos !== expect_fall[k])) begin
                fail("first falling edge");
            end
        end
    endtask

    // Play one word: drive it, run the model, compare earlier words
    task play_word;
        input [23:0] raw;
        input enabled;
        integer slot;
        integer late;
        begin
            @(negedge clk);
            slot = word_count % 8;
            late = (word_count + 8 - LATENCY) % 8;

            // Compare stage 6 with the word three cycles back
            if (word_count >= LATENCY) begin
                checks = checks + 1;
                if (fld_valid !== expect_fld_valid[late]) begin
                    fail("field valid");
                end else if (fld_valid) begin
                    if (fld_word !== expect_fld_word[late]) fail("field word");
                    if (fld_index !== expect_fld_index[late]) fail("field index");
                    if (fld_past !== expect_fld_past[late]) fail("field past flag");
                    if (fld_err !== expect_fld_err[late]) fail("field error flag");
                    if (fld_pos !== expect_fld_pos[late]) fail("field position");
                    seen_record(FIELD, fld_word, fld_err, fld_index, fld_past);
                end
                if (evt_valid !== expect_evt_valid[late]) begin
                    fail("event valid");
                end else if (evt_valid) begin
                    if (evt_kind !== expect_evt_kind[late]) fail("event kind");
                    if (evt_word !== expect_evt_word[late]) fail("event word");
                    seen_record(evt_kind, evt_word, 1'b0, 8'd0, 1'b0);
                end
            end

            // Compare stage 5 with the word two cycles back
            if (word_count >= LATENCY - 1) begin
                check_filter(0, dut.filt[0], dut.level[0], dut.rise[0], dut.rise_pos[0], dut.fall[0], dut.fall_pos[0]);
                check_filter(1, dut.filt[1], dut.level[1], dut.rise[1], dut.rise_pos[1], dut.fall[1], dut.fall_pos[1]);
                check_filter(2, dut.filt[2], dut.level[2], dut.rise[2], dut.rise_pos[2], dut.fall[2], dut.fall_pos[2]);
            end

            // Run the model on this word
            model_word(raw, enabled);
            expect_filt[3 * slot] = f_0;
            expect_filt[3 * slot + 1] = f_1;
            expect_filt[3 * slot + 2] = f_2;
            expect_level[3 * slot] = level_0;
            expect_level[3 * slot + 1] = level_1;
            expect_level[3 * slot + 2] = level_2;
            expect_rise[3 * slot] = rise_0;
            expect_rise[3 * slot + 1] = rise_1;
            expect_rise[3 * slot + 2] = rise_2;
            expect_fall[3 * slot] = fall_0;
            expect_fall[3 * slot + 1] = fall_1;
            expect_fall[3 * slot + 2] = fall_2;
            expect_fld_valid[slot] = m_fld_valid;
            expect_fld_word[slot] = m_fld_word;
            expect_fld_index[slot] = m_fld_index;
            expect_fld_past[slot] = m_fld_past;
            expect_fld_err[slot] = m_fld_err;
            expect_fld_pos[slot] = m_fld_pos;
            expect_evt_valid[slot] = m_evt_valid;
            expect_evt_kind[slot] = m_evt_kind;
            expect_evt_word[slot] = m_evt_word;

            // Drive the word, and the enable two cycles later
            lanes = raw;
            enable_pipe[word_count % 4] = enabled;
            active = (word_count >= 2) ? enable_pipe[(word_count + 2) % 4] : 1'b0;
            word_count = word_count + 1;
        end
    endtask

    // Play the stored waveform up to the cursor, then flush
    task play;
        input enabled;
        integer i;
        begin
            while (played + 8 <= cursor) begin
                play_word({wave[played + 7][2], wave[played + 6][2], wave[played + 5][2], wave[played + 4][2],
                           wave[played + 3][2], wave[played + 2][2], wave[played + 1][2], wave[played][2],
                           wave[played + 7][1], wave[played + 6][1], wave[played + 5][1], wave[played + 4][1],
                           wave[played + 3][1], wave[played + 2][1], wave[played + 1][1], wave[played][1],
                           wave[played + 7][0], wave[played + 6][0], wave[played + 5][0], wave[played + 4][0],
                           wave[played + 3][0], wave[played + 2][0], wave[played + 1][0], wave[played][0]}, enabled);
                played = played + 8;
            end
            for (i = 0; i < LATENCY; i = i + 1) begin
                play_word(lanes, enabled);
            end
        end
    endtask

    // Start a case: disable the unit for a few words, then enable it
    task begin_case;
        input [8 * 64 - 1:0] name;
        begin
            $display("case: %0s", name);
            play_idle(4, 1'b0);
            expect_count = 0;
            seen_count = 0;
            case_errors = errors;
        end
    endtask

    // Play idle words at the present levels
    task play_idle;
        input integer words;
        input enabled;
        integer i;
        begin
            cursor = played;
            for (i = 0; i < words; i = i + 1) begin
                hold(8);
            end
            while (played + 8 <= cursor) begin
                play_word({{8{line_2}}, {8{line_1}}, {8{line_0}}}, enabled);
                played = played + 8;
            end
        end
    endtask

    // Compare the records of the case with those the generator expected
    task end_case;
        input check_records;
        integer i;
        begin
            play(1'b1);
            if (check_records) begin
                if (seen_count != expect_count) begin
                    fail("number of records");
                    $display("    expected %0d records, saw %0d", expect_count, seen_count);
                end
                for (i = 0; i < seen_count && i < expect_count && i < MAX_RECORDS; i = i + 1) begin
                    if (seen_kind[i] != expect_kind[i] || seen_word[i] !== expect_word[i] || (seen_kind[i] == FIELD && seen_err[i] !== expect_err[i])) begin
                        fail("record differs from the generator");
                        $display("    record %0d: kind %0d word %h err %b, expected kind %0d word %h err %b", i, seen_kind[i], seen_word[i], seen_err[i], expect_kind[i], expect_word[i], expect_err[i]);
                    end
                end
            end
            cases = cases + 1;
            $display("  %0d records, %0s", seen_count, (errors == case_errors) ? "pass" : "FAIL");
        end
    endtask

    // Check the last record of the case
    task expect_last;
        input integer kind;
        input [15:0] value;
        begin
            if (seen_count == 0 || seen_count > MAX_RECORDS) begin
                fail("no last record to check");
            end else if (seen_kind[seen_count - 1] != kind || seen_word[seen_count - 1] !== value) begin
                fail("last record");
                $display("    last record kind %0d word %h, expected kind %0d word %h", seen_kind[seen_count - 1], seen_word[seen_count - 1], kind, value);
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------

    integer i;
    integer k;
    integer seed;

    task set_uart;
        input [3:0] bits;
        input [1:0] parity;
        input stop2;
        input integer length;
        input integer point;
        begin
            protocol = UART;
            uart_bits = bits;
            uart_parity = parity;
            uart_stop2 = stop2;
            bit_len = length;
            sample_pt = point;
        end
    endtask

    task set_can;
        input integer length;
        input integer point;
        begin
            protocol = CAN;
            bit_len = length;
            sample_pt = point;
        end
    endtask

    task set_spi;
        input cpol;
        input cpha;
        input ss_high;
        input lsb_first;
        input [4:0] bits;
        begin
            protocol = SPI;
            spi_cpol = cpol;
            spi_cpha = cpha;
            spi_ss_high = ss_high;
            spi_lsb_first = lsb_first;
            spi_bits = bits;
            line_0 = cpol;
            line_1 = 1'b0;
            line_2 = ~ss_high;
        end
    endtask

    task set_i2c;
        begin
            protocol = I2C;
            line_0 = 1'b1;
            line_1 = 1'b1;
        end
    endtask

    // Fill the CAN data bytes
    task can_fill;
        input [63:0] bytes;
        integer j;
        begin
            for (j = 0; j < 8; j = j + 1) begin
                can_data[j] = bytes[63 - 8 * j -: 8];
            end
        end
    endtask

    // Fill the SPI words
    task spi_fill;
        input integer words;
        input integer start;
        integer j;
        begin
            for (j = 0; j < words; j = j + 1) begin
                spi_words[j] = (start + 40503 * j) & ((1 << (spi_bits == 5'd0 ? 16 : spi_bits)) - 1);
            end
        end
    endtask

    initial begin
        errors = 0;
        checks = 0;
        cases = 0;
        word_count = 0;
        played = 0;
        cursor = 0;
        seed = 7;
        can_jump = 0;
        can_jump_at = 9;
        rst_n = 1'b0;
        active = 1'b0;
        lanes = 24'd0;
        line_0 = 1'b1;
        line_1 = 1'b1;
        line_2 = 1'b1;
        set_uart(4'd8, 2'd0, 1'b0, 16, 8);
        spi_cpol = 1'b0;
        spi_cpha = 1'b0;
        spi_ss_high = 1'b0;
        spi_lsb_first = 1'b0;
        spi_bits = 5'd8;
        model_raw[0] = 2'b11;
        model_raw[1] = 2'b11;
        model_raw[2] = 2'b11;
        model_last[0] = 1'b1;
        model_last[1] = 1'b1;
        model_last[2] = 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
            enable_pipe[i] = 1'b0;
        end
        for (i = 0; i < 8; i = i + 1) begin
            expect_fld_valid[i] = 1'b0;
            expect_evt_valid[i] = 1'b0;
        end

        // Settle the filter history on idle lines, then release reset
        lanes = 24'hFFFFFF;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Random lanes through the filter, with the decoder disabled
        $display("case: glitch filter on random lanes");
        case_errors = errors;
        for (i = 0; i < 3000; i = i + 1) begin
            play_word({$random(seed)} & 24'hFFFFFF, 1'b0);
        end
        for (i = 0; i < 3000; i = i + 1) begin
            k = $random(seed);
            play_word(k[0] ? 24'hFFFFFF : 24'h000000, 1'b0);
            play_word({$random(seed)} | {$random(seed)} | {$random(seed)}, 1'b0);
        end
        cases = cases + 1;
        $display("  %0s", (errors == case_errors) ? "pass" : "FAIL");
        line_0 = 1'b1;
        line_1 = 1'b1;
        line_2 = 1'b1;
        played = 0;
        cursor = 0;
        play_idle(4, 1'b0);

        // UART 8N1
        set_uart(4'd8, 2'd0, 1'b0, 16, 8);
        begin_case("UART 8N1, 16 samples per bit");
        hold(24 * 16);
        for (i = 0; i < 6; i = i + 1) begin
            uart_char(8'h41 + 37 * i, 16, 1'b0, 2'b11);
            expect_record(FIELD, (8'h41 + 37 * i) & 8'hFF, 1'b0);
            hold(i * 3);
        end
        hold(12 * 16);
        expect_record(END, 6, 1'b0);
        end_case(1'b1);

        // UART 9 bits with parity and two stop bits
        set_uart(4'd9, 2'd2, 1'b1, 19, 9);
        begin_case("UART 9 bits, odd parity, two stop bits");
        hold(16 * 19);
        uart_char(9'h1A5, 19, 1'b0, 2'b11);
        expect_record(FIELD, 16'h01A5, 1'b0);
        uart_char(9'h0F0, 19, 1'b1, 2'b11);
        expect_record(FIELD, 16'h00F0, 1'b1);
        uart_char(9'h155, 19, 1'b0, 2'b11);
        expect_record(FIELD, 16'h0155, 1'b0);
        hold(14 * 19);
        expect_record(END, 3, 1'b0);
        end_case(1'b1);

        // UART even parity, false start and a glitch in the gap
        set_uart(4'd7, 2'd1, 1'b0, 24, 12);
        begin_case("UART 7E1, false start, glitch");
        hold(12 * 24);
        uart_char(7'h5A, 24, 1'b0, 2'b11);
        expect_record(FIELD, 16'h005A, 1'b0);
        hold(30);
        line_0 = 1'b0;
        hold(5);
        line_0 = 1'b1;
        hold(40);
        line_0 = 1'b0;
        hold(1);
        line_0 = 1'b1;
        hold(30);
        uart_char(7'h33, 24, 1'b0, 2'b11);
        expect_record(FIELD, 16'h0033, 1'b0);
        hold(12 * 24);
        expect_record(END, 2, 1'b0);
        end_case(1'b1);

        // A false start in the gap keeps the gap count, so the burst still
        // ends with an END record
        set_uart(4'd8, 2'd0, 1'b0, 16, 8);
        begin_case("UART false start in the gap");
        hold(11 * 16);
        uart_char(8'h6B, 16, 1'b0, 2'b11);
        expect_record(FIELD, 16'h006B, 1'b0);
        hold(20);
        line_0 = 1'b0;
        hold(4);
        line_0 = 1'b1;
        hold(12 * 16);
        expect_record(END, 1, 1'b0);
        end_case(1'b1);

        // UART framing error
        set_uart(4'd8, 2'd0, 1'b1, 17, 8);
        begin_case("UART framing error");
        hold(14 * 17);
        uart_char(8'hC3, 17, 1'b0, 2'b11);
        expect_record(FIELD, 16'h00C3, 1'b0);
        uart_char(8'h3C, 17, 1'b0, 2'b01);
        expect_record(FIELD, 16'h003C, 1'b1);
        line_0 = 1'b1;
        hold(2 * 17);
        uart_char(8'h99, 17, 1'b0, 2'b11);
        hold(14 * 17);
        uart_char(8'h77, 17, 1'b0, 2'b11);
        expect_record(FIELD, 16'h0077, 1'b0);
        hold(14 * 17);
        expect_record(END, 1, 1'b0);
        end_case(1'b1);

        // UART 5 bits, late sample point, slow bit clock
        set_uart(4'd5, 2'd0, 1'b0, 40, 31);
        begin_case("UART 5N1, 40 samples per bit");
        hold(8 * 40);
        for (i = 0; i < 5; i = i + 1) begin
            uart_char(5'd3 + 7 * i, 40, 1'b0, 2'b11);
            expect_record(FIELD, (5'd3 + 7 * i) & 5'h1F, 1'b0);
            hold(i);
        end
        hold(8 * 40);
        expect_record(END, 5, 1'b0);
        end_case(1'b1);

        // UART disabled in the middle of a character
        set_uart(4'd8, 2'd0, 1'b0, 16, 8);
        begin_case("UART disable mid-character");
        hold(11 * 16);
        line_0 = 1'b0;
        hold(16);
        line_0 = 1'b1;
        hold(16);
        line_0 = 1'b0;
        hold(16 + 5);
        play(1'b1);
        play_idle(3, 1'b0);
        line_0 = 1'b1;
        hold(11 * 16);
        uart_char(8'h34, 16, 1'b0, 2'b11);
        expect_record(FIELD, 16'h0034, 1'b0);
        hold(11 * 16);
        expect_record(END, 1, 1'b0);
        end_case(1'b1);

        // UART back to back with the sample point 3 samples before the
        // next start edge
        set_uart(4'd8, 2'd0, 1'b0, 16, 13);
        begin_case("UART start edge 3 samples after a stop bit");
        hold(11 * 16);
        for (k = 0; k < 8; k = k + 1) begin
            align(k);
            for (i = 0; i < 3; i = i + 1) begin
                uart_char(8'hA0 + 16 * i + k, 16, 1'b0, 2'b11);
                expect_record(FIELD, 8'hA0 + 16 * i + k, 1'b0);
            end
            hold(11 * 16);
            expect_record(END, 3, 1'b0);
        end
        end_case(1'b1);

        // CAN standard frames
        set_can(16, 11);
        begin_case("CAN standard frames, 16 samples per bit");
        line_0 = 1'b1;
        hold(12 * 16);
        can_fill(64'h12_34_56_78_9A_BC_DE_F0);
        can_frame(29'h123, 1'b0, 1'b0, 4'd2, 16, 0, 0);
        expect_record(END, 5, 1'b0);
        can_frame(29'h7FF, 1'b0, 1'b0, 4'd8, 16, 0, 0);
        expect_record(END, 11, 1'b0);
        can_frame(29'h5A5, 1'b0, 1'b1, 4'd3, 16, 0, 0);
        expect_record(END, 3, 1'b0);
        can_frame(29'h000, 1'b0, 1'b0, 4'd12, 16, 0, 0);
        expect_record(END, 11, 1'b0);
        can_fill(64'h00_00_FF_FF_00_FF_00_FF);
        can_frame(29'h001, 1'b0, 1'b0, 4'd0, 16, 0, 0);
        expect_record(END, 3, 1'b0);
        hold(16 * 4);
        end_case(1'b1);

        // CAN extended frames with heavy stuffing
        set_can(24, 14);
        begin_case("CAN extended frames, stuffing");
        line_0 = 1'b1;
        hold(12 * 24);
        can_fill(64'h00_00_FF_FF_00_FF_00_FF);
        can_frame(29'h1FFFFFFF, 1'b1, 1'b0, 4'd8, 24, 0, 0);
        expect_record(END, 12, 1'b0);
        can_frame(29'h00000000, 1'b1, 1'b0, 4'd4, 24, 0, 0);
        expect_record(END, 8, 1'b0);
        can_frame(29'h0ABCDEF1, 1'b1, 1'b1, 4'd5, 24, 0, 0);
        expect_record(END, 4, 1'b0);
        end_case(1'b1);

        // CAN resynchronization on late and early edges
        set_can(24, 14);
        begin_case("CAN resync, late edges (negative shift)");
        line_0 = 1'b1;
        hold(12 * 24);
        can_fill(64'h0F_F0_33_CC_55_AA_01_80);
        can_frame(29'h2AA, 1'b0, 1'b0, 4'd8, 24, 2, 0);
        expect_record(END, 11, 1'b0);
        can_frame(29'h12345678, 1'b1, 1'b0, 4'd3, 24, 3, 0);
        expect_record(END, 7, 1'b0);
        end_case(1'b1);

        begin_case("CAN resync, early edges (positive shift)");
        line_0 = 1'b1;
        hold(12 * 24);
        can_frame(29'h2AA, 1'b0, 1'b0, 4'd8, 24, -2, 0);
        expect_record(END, 11, 1'b0);
        can_frame(29'h12345678, 1'b1, 1'b0, 4'd3, 24, -1, 0);
        expect_record(END, 7, 1'b0);
        end_case(1'b1);

        // CAN with the sample point 3 samples before each bit edge, at
        // every offset in the word
        set_can(16, 13);
        begin_case("CAN edge 3 samples after a sample point");
        line_0 = 1'b1;
        hold(12 * 16);
        can_fill(64'hC3_3C_A5_5A_0F_F0_99_66);
        for (k = 0; k < 8; k = k + 1) begin
            align(k);
            can_frame(29'h3C5 + k, 1'b0, 1'b0, 4'd2, 16, 0, 0);
            expect_record(END, 5, 1'b0);
        end
        can_frame(29'h0F0F0F0F, 1'b1, 1'b0, 4'd8, 16, 1, 0);
        expect_record(END, 12, 1'b0);
        end_case(1'b1);

        set_can(17, 14);
        begin_case("CAN 17 samples per bit, back-to-back frames");
        line_0 = 1'b1;
        hold(12 * 17);
        for (k = 0; k < 4; k = k + 1) begin
            can_frame(29'h100 + 77 * k, 1'b0, 1'b0, 4'd1 + k, 17, 0, 0);
            expect_record(END, 4 + k, 1'b0);
        end
        end_case(1'b1);

        // CAN errors
        set_can(20, 12);
        begin_case("CAN CRC error");
        line_0 = 1'b1;
        hold(12 * 20);
        can_fill(64'hDE_AD_BE_EF_00_00_00_00);
        can_frame(29'h321, 1'b0, 1'b0, 4'd4, 20, 0, 1);
        expect_record(ERROR, 2, 1'b0);
        line_0 = 1'b1;
        hold(12 * 20);
        can_frame(29'h322, 1'b0, 1'b0, 4'd1, 20, 0, 0);
        expect_record(END, 4, 1'b0);
        end_case(1'b1);

        begin_case("CAN form errors");
        line_0 = 1'b1;
        hold(12 * 20);
        can_frame(29'h111, 1'b0, 1'b0, 4'd1, 20, 0, 3);
        expect_record(ERROR, 3, 1'b0);
        line_0 = 1'b1;
        hold(12 * 20);
        can_frame(29'h112, 1'b0, 1'b0, 4'd1, 20, 0, 4);
        expect_record(ERROR, 3, 1'b0);
        line_0 = 1'b1;
        hold(12 * 20);
        can_frame(29'h113, 1'b0, 1'b0, 4'd1, 20, 0, 0);
        expect_record(END, 4, 1'b0);
        end_case(1'b1);

        begin_case("CAN stuff error");
        line_0 = 1'b1;
        hold(12 * 20);
        can_fill(64'h00_00_00_00_00_00_00_00);
        can_frame(29'h400, 1'b0, 1'b0, 4'd4, 20, 0, 2);
        end_case(1'b0);
        expect_last(ERROR, 1);

        // One phase jump per frame; the jump of 12 puts the edge on the
        // sample point, where the edge must be handled first
        set_can(20, 12);
        begin_case("CAN resync on a single phase jump");
        line_0 = 1'b1;
        hold(12 * 20);
        can_fill(64'h5A_A5_00_FF_12_34_56_78);
        for (k = 0; k < 6; k = k + 1) begin
            can_jump = (k == 0) ? 12 : (k == 1) ? 11 : (k == 2) ? 5 : (k == 3) ? -3 : (k == 4) ? -7 : 1;
            can_frame(29'h1A5 + 3 * k, 1'b0, 1'b0, 4'd3, 20, 0, 0);
            expect_record(END, 6, 1'b0);
        end
        can_jump = 0;
        end_case(1'b1);

        // Shifts of whole multiples of 8, where the 3-bit subtraction has no
        // borrow, and an early edge 7 samples after the sample point. The
        // jump is put on the last bit of data byte 0, so that a phase error
        // would move that field's word.
        set_can(32, 9);
        begin_case("CAN resync by multiples of 8 samples");
        line_0 = 1'b1;
        hold(12 * 32);
        can_fill(64'h02_5A_A5_00_00_00_00_00);
        can_jump_at = 26;
        for (k = 0; k < 8; k = k + 1) begin
            align(k);
            can_jump = (k % 2 == 0) ? -16 : (k % 4 == 1) ? 8 : -8;
            can_frame(29'h3A5 + k, 1'b0, 1'b0, 4'd3, 32, 0, 0);
            expect_record(END, 6, 1'b0);
        end
        can_jump = 0;
        can_jump_at = 9;
        end_case(1'b1);

        set_can(20, 12);
        begin_case("CAN false start and recovery");
        line_0 = 1'b1;
        hold(12 * 20);
        line_0 = 1'b0;
        hold(4);
        line_0 = 1'b1;
        hold(40);
        can_frame(29'h555, 1'b0, 1'b0, 4'd1, 20, 0, 0);
        expect_record(END, 4, 1'b0);
        end_case(1'b1);

        // SPI, every mode
        for (k = 0; k < 8; k = k + 1) begin
            set_spi(k[0], k[1], k[2], 1'b0, 5'd8);
            begin_case("SPI mode, 8 bits, most significant first");
            $display("  cpol %0d cpha %0d select active %0s", k[0], k[1], k[2] ? "high" : "low");
            hold(3 * 8 + k);
            spi_fill(5, 8'h5A + k);
            spi_transfer(5, 0, 8 + k, 3 + k, 9);
            hold(40);
            spi_fill(3, 8'hC3);
            spi_transfer(3, 0, 9, 9, 3);
            hold(24);
            end_case(1'b1);
        end

        set_spi(1'b0, 1'b0, 1'b0, 1'b1, 5'd12);
        begin_case("SPI 12 bits, least significant first");
        hold(20);
        spi_fill(4, 12'hABC);
        spi_transfer(4, 0, 8, 10, 10);
        hold(20);
        end_case(1'b1);

        set_spi(1'b1, 1'b1, 1'b0, 1'b1, 5'd16);
        begin_case("SPI 16 bits, least significant first");
        hold(20);
        spi_fill(2, 16'h8001);
        spi_transfer(2, 0, 11, 3, 3);
        hold(20);
        end_case(1'b1);

        set_spi(1'b0, 1'b0, 1'b0, 1'b0, 5'd4);
        begin_case("SPI select edges against sampling edges");
        hold(20);
        for (k = 0; k < 8; k = k + 1) begin
            // Select 3 samples before the first sampling edge
            align(k);
            spi_fill(2, 3 + k);
            spi_transfer(2, 0, 8, 3, 5);

            // Stray sampling edge 3 samples after the select is dropped
            hold(3);
            line_0 = 1'b1;
            hold(8);
            line_0 = 1'b0;
            hold(12);

            // Stray sampling edge 3 samples before the select
            line_0 = 1'b1;
            hold(3);
            spi_select(1'b1);
            hold(5);
            line_0 = 1'b0;
            hold(8);
            spi_fill(1, 9 + k);
            spi_transfer(1, 0, 8, 0, 8);

            // Select dropped after 2 bits of a word
            hold(16);
            spi_fill(2, k);
            spi_transfer(1, 2, 8, 8, 8);
            hold(16);
        end
        end_case(1'b1);

        set_spi(1'b0, 1'b0, 1'b1, 1'b0, 5'd6);
        begin_case("SPI select on the first sampling edge");
        hold(20);
        for (k = 0; k < 4; k = k + 1) begin
            align(2 * k);
            spi_fill(2, 6'h2D + k);
            spi_transfer(2, 0, 8, 0, 8);
            hold(16);
        end
        end_case(1'b1);

        set_spi(1'b1, 1'b1, 1'b0, 1'b0, 5'd6);
        begin_case("SPI select dropped on the last sampling edge");
        hold(20);
        for (k = 0; k < 4; k = k + 1) begin
            align(2 * k + 1);
            spi_fill(3, 6'h11 + k);
            spi_transfer(3, 0, 8, 8, 0);
            expect_count = expect_count - 2;
            expect_record(END, 2, 1'b0);
            hold(16);
        end
        end_case(1'b1);

        set_spi(1'b0, 1'b1, 1'b1, 1'b0, 5'd8);
        begin_case("SPI last sampling edge 3 samples before the select");
        hold(20);
        for (k = 0; k < 8; k = k + 1) begin
            align(k);
            spi_fill(2, 8'h81 + k);
            spi_transfer(2, 0, 8, 8, 3);
            hold(16);
        end
        end_case(1'b1);

        // SPI field index beyond 255
        set_spi(1'b0, 1'b0, 1'b0, 1'b0, 5'd4);
        begin_case("SPI 300 fields in one frame");
        hold(20);
        spi_fill(300, 5);
        spi_transfer(300, 0, 8, 8, 8);
        hold(16);
        end_case(1'b1);
        for (i = 0; i < 300 && i < seen_count; i = i + 1) begin
            if (seen_kind[i] != FIELD || seen_index[i] !== ((i > 255) ? 8'd255 : i) || seen_past[i] !== (i > 255)) begin
                fail("field index or past flag beyond 255");
            end
        end

        // I2C
        set_i2c;
        begin_case("I2C write, read with repeated START, STOP");
        hold(20);
        i2c_start(10);
        i2c_byte(8'hA0, 1'b0, 10);
        i2c_byte(8'h3C, 1'b0, 10);
        i2c_byte(8'h00, 1'b0, 10);
        i2c_stop(10);
        expect_record(END, 3, 1'b0);
        i2c_start(12);
        i2c_byte(8'hA0, 1'b0, 12);
        i2c_byte(8'h10, 1'b0, 12);
        i2c_restart(12);
        expect_record(END, 2, 1'b0);
        i2c_byte(8'hA1, 1'b0, 12);
        i2c_byte(8'hFF, 1'b1, 12);
        i2c_stop(12);
        expect_record(END, 2, 1'b0);
        end_case(1'b1);

        begin_case("I2C bits before the first START");
        line_0 = 1'b0;
        line_1 = 1'b0;
        hold(9);
        i2c_byte(8'h55, 1'b1, 9);
        expect_count = 0;
        i2c_stop(9);
        i2c_start(9);
        i2c_byte(8'h5A, 1'b0, 9);
        i2c_stop(9);
        expect_record(END, 1, 1'b0);
        end_case(1'b1);

        begin_case("I2C STOP and START 3 samples after a bit");
        hold(20);
        for (k = 0; k < 8; k = k + 1) begin
            i2c_start(10);
            i2c_byte(8'h40 + k, 1'b0, 10);
            for (i = 7; i >= 0; i = i - 1) begin
                i2c_bit(k[i], 10);
            end
            line_1 = 1'b0;
            hold(5);
            align((k + 5) % 8);
            line_0 = 1'b1;
            hold(3);
            line_1 = 1'b1;
            hold(20);
            expect_record(FIELD, k, 1'b0);
            expect_record(END, 2, 1'b0);

            i2c_start(10);
            for (i = 7; i >= 0; i = i - 1) begin
                i2c_bit(k[i], 10);
            end
            line_1 = 1'b1;
            hold(5);
            align((k + 3) % 8);
            line_0 = 1'b1;
            hold(3);
            line_1 = 1'b0;
            hold(10);
            line_0 = 1'b0;
            hold(5);
            expect_record(FIELD, {7'd0, 1'b1, k[7:0]}, 1'b0);
            expect_record(END, 1, 1'b0);
            i2c_byte(8'h11, 1'b0, 10);
            i2c_stop(10);
            expect_record(END, 1, 1'b0);
        end
        end_case(1'b1);

        // Short SCL low times are outside the protocol limits, but put a
        // START or STOP and a bit in one word in that order
        begin_case("I2C repeated START 3 samples before a bit");
        hold(20);
        for (k = 0; k < 8; k = k + 1) begin
            i2c_start(10);
            i2c_byte(8'hB0 + k, 1'b0, 10);
            line_1 = 1'b1;
            hold(5);
            line_0 = 1'b1;
            hold(10);
            align(k);
            line_1 = 1'b0;
            hold(2);
            line_0 = 1'b0;
            line_1 = 1'b1;
            hold(3);
            line_0 = 1'b1;
            hold(10);
            line_0 = 1'b0;
            hold(5);
            expect_record(END, 1, 1'b0);
            for (i = 6; i >= 0; i = i - 1) begin
                i2c_bit(i[1], 10);
            end
            i2c_bit(1'b1, 10);
            expect_record(FIELD, {7'd0, 1'b1, 8'hCC}, 1'b0);
            i2c_stop(10);
            expect_record(END, 1, 1'b0);
        end
        end_case(1'b1);

        begin_case("I2C START and STOP 3 samples before a bit");
        hold(20);
        for (k = 0; k < 8; k = k + 1) begin
            align(k);
            line_1 = 1'b0;
            hold(2);
            line_0 = 1'b0;
            line_1 = 1'b1;
            hold(3);
            line_0 = 1'b1;
            hold(10);
            line_0 = 1'b0;
            hold(5);
            for (i = 6; i >= 0; i = i - 1) begin
                i2c_bit(i[0], 10);
            end
            i2c_bit(1'b0, 10);
            expect_record(FIELD, {7'd0, 1'b0, 8'hAA}, 1'b0);
            line_1 = 1'b0;
            hold(5);
            line_0 = 1'b1;
            hold(10);
            align((k + 2) % 8);
            line_1 = 1'b1;
            hold(2);
            line_0 = 1'b0;
            hold(3);
            line_0 = 1'b1;
            hold(12);
            expect_record(END, 1, 1'b0);
        end
        end_case(1'b1);

        $display("unit test: %0d cases, %0d checks, %0d errors", cases, checks, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL");
        end
        $finish;
    end

endmodule
