// Decode slot

module sbd_slot #(
    parameter SLOT  = 0,
    parameter SLOTS = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_upd,
    input  wire        ring_in,
    output wire        ring_out,

    input  wire        ready_allowed,
    output wire        request_low,
    output wire        swept,

    output wire [14:0] lanes,
    input  wire [23:0] sel,

    output wire        hit,
    output wire [6:0]  hit_within,

    input  wire [SLOTS-1:0] all_pending,
    input  wire        space,
    output wire        pending,
    output wire [31:0] read_data
);

    localparam  SEGMENT = SLOT + 1;

    wire        config_write;
    wire        pattern_write;
    wire        pattern_done;
    wire [7:0]  command_addr;
    wire [31:0] command_data;

    // Configuration bank
    reg         enable_q;
    reg  [1:0]  protocol;
    reg         rec_en;
    reg  [3:0]  uart_bits;
    reg  [1:0]  uart_parity;
    reg         uart_stop2;
    reg         spi_cpol;
    reg         spi_cpha;
    reg         spi_ss_high;
    reg         spi_lsb_first;
    reg  [4:0]  spi_bits;
    reg  [14:0] lanes_q;
    reg  [19:0] bit_len;
    reg  [19:0] sample_pt;

    wire        config_clk;
    wire        slot_clk;

    sbd_ring_segment #(
        .SEGMENT (SEGMENT)
    ) u_ring_segment (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_n),
        .ring_upd      (ring_upd),
        .shift_in      (ring_in),
        .shift_out     (ring_out),
        .clk           (clk),
        .rst_n         (rst_n),
        .ready_allowed (ready_allowed),
        .enabled       (enable_q),
        .pattern_done  (pattern_done),
        .request_low   (request_low),
        .config_write  (config_write),
        .pattern_write (pattern_write),
        .command_addr  (command_addr),
        .command_data  (command_data)
    );

    sbd_clock_gate u_config_gate (
        .clk       (clk),
        .enable    (config_write),
        .test_mode (test_mode),
        .gated_clk (config_clk)
    );

    // Write one register per accepted frame
    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            protocol <= 2'd0;
            rec_en <= 1'b0;
            uart_bits <= 4'd0;
            uart_parity <= 2'd0;
            uart_stop2 <= 1'b0;
            spi_cpol <= 1'b0;
            spi_cpha <= 1'b0;
            spi_ss_high <= 1'b0;
            spi_lsb_first <= 1'b0;
            spi_bits <= 5'd0;
            lanes_q <= 15'd0;
            bit_len <= 20'd0;
            sample_pt <= 20'd0;
        end else if (config_write) begin
            case (command_addr)
                8'd0: begin
                    enable_q <= command_data[0];
                end
                8'd1: begin
                    protocol <= command_data[1:0];
                    rec_en <= command_data[2];
                    uart_bits <= command_data[7:4];
                    uart_parity <= command_data[9:8];
                    uart_stop2 <= command_data[10];
                    spi_cpol <= command_data[12];
                    spi_cpha <= command_data[13];
                    spi_ss_high <= command_data[14];
                    spi_lsb_first <= command_data[15];
                    spi_bits <= command_data[20:16];
                end
                8'd2: begin
                    lanes_q <= {command_data[20:16], command_data[12:8], command_data[4:0]};
                end
                8'd3: begin
                    bit_len <= command_data[19:0];
                end
                8'd4: begin
                    sample_pt <= command_data[19:0];
                end
                // Address 5 (SJW) is accepted and has no register in revision A
                default: begin
                end
            endcase
        end
    end

    assign lanes = lanes_q;

    // Delay the enable to each word, stage 6 output last
    reg  [6:1]  word_enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_enable <= 6'd0;
        end else begin
            word_enable <= {word_enable[5:1], enable_q};
        end
    end

    wire        active = word_enable[5];

    // Copy the stage-6 enable without a reset, because it selects the pattern memory's address
    reg         word_valid;

    always @(posedge clk) begin
        word_valid <= word_enable[5];
    end

    wire        match_busy;
    wire        writer_busy;

    // Hold the slot clock open while anything is in flight
    sbd_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (enable_q | (|word_enable) | match_busy | writer_busy),
        .test_mode (test_mode),
        .gated_clk (slot_clk)
    );

    // Stage 3
    reg  [7:0]  lane_0;
    reg  [7:0]  lane_1;
    reg  [7:0]  lane_2;

    always @(posedge slot_clk) begin
        lane_0 <= sel[7:0];
        lane_1 <= sel[15:8];
        lane_2 <= sel[23:16];
    end

    // Stages 4 and 5
    wire [7:0]  filt_0;
    wire        level_0;
    wire        rise_0;
    wire [2:0]  rise_pos_0;
    wire        fall_0;
    wire [2:0]  fall_pos_0;
    wire [7:0]  filt_1;
    wire        rise_1;
    wire [2:0]  rise_pos_1;
    wire        fall_1;
    wire [2:0]  fall_pos_1;
    wire [7:0]  filt_2;
    wire        rise_2;
    wire [2:0]  rise_pos_2;
    wire        fall_2;
    wire [2:0]  fall_pos_2;

    // Only lane 0 has a phase counter, so the other lanes' levels are not used
    /* verilator lint_off PINCONNECTEMPTY */
    sbd_edge_filter u_edge_filter_0 (
        .clk      (slot_clk),
        .lane     (lane_0),
        .filt     (filt_0),
        .level    (level_0),
        .rise     (rise_0),
        .rise_pos (rise_pos_0),
        .fall     (fall_0),
        .fall_pos (fall_pos_0)
    );

    sbd_edge_filter u_edge_filter_1 (
        .clk      (slot_clk),
        .lane     (lane_1),
        .filt     (filt_1),
        .level    (),
        .rise     (rise_1),
        .rise_pos (rise_pos_1),
        .fall     (fall_1),
        .fall_pos (fall_pos_1)
    );

    sbd_edge_filter u_edge_filter_2 (
        .clk      (slot_clk),
        .lane     (lane_2),
        .filt     (filt_2),
        .level    (),
        .rise     (rise_2),
        .rise_pos (rise_pos_2),
        .fall     (fall_2),
        .fall_pos (fall_pos_2)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Stage 6
    wire        bit_valid;
    wire        bit_value;
    wire [2:0]  bit_pos;
    wire        event_start;
    wire        event_stop;
    wire        start_first;
    wire        stop_first;
    wire        stop_before_start;
    wire        select_idle;
    wire        start_after_idle;
    wire [2:0]  hard_sync_ok;
    wire [2:0]  resync_ok;

    wire        fld_valid;
    wire [15:0] fld_word;
    wire [7:0]  fld_index;
    wire        fld_past;
    wire        fld_err;
    wire [2:0]  fld_pos;
    wire        evt_valid;
    wire [1:0]  evt_kind;
    wire [15:0] evt_word;
    wire        evt_second;

    sbd_bit_timing u_bit_timing (
        .clk          (slot_clk),
        .rst_n        (rst_n),
        .active       (active),
        .protocol     (protocol),
        .spi_cpol     (spi_cpol),
        .spi_cpha     (spi_cpha),
        .spi_ss_high  (spi_ss_high),
        .bit_len      (bit_len),
        .sample_pt    (sample_pt),
        .filt_0       (filt_0),
        .level_0      (level_0),
        .rise_0       (rise_0),
        .rise_pos_0   (rise_pos_0),
        .fall_0       (fall_0),
        .fall_pos_0   (fall_pos_0),
        .filt_1       (filt_1),
        .rise_1       (rise_1),
        .rise_pos_1   (rise_pos_1),
        .fall_1       (fall_1),
        .fall_pos_1   (fall_pos_1),
        .filt_2       (filt_2),
        .rise_2       (rise_2),
        .rise_pos_2   (rise_pos_2),
        .fall_2       (fall_2),
        .fall_pos_2   (fall_pos_2),
        .hard_sync_ok (hard_sync_ok),
        .resync_ok    (resync_ok),
        .bit_valid    (bit_valid),
        .bit_value    (bit_value),
        .bit_pos      (bit_pos),
        .event_start  (event_start),
        .event_stop   (event_stop),
        .start_first  (start_first),
        .stop_first   (stop_first),
        .stop_before_start (stop_before_start),
        .select_idle  (select_idle),
        .start_after_idle (start_after_idle)
    );

    sbd_frame_decoder u_frame_decoder (
        .clk           (slot_clk),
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
        .hard_sync_ok  (hard_sync_ok),
        .resync_ok     (resync_ok),
        .fld_valid     (fld_valid),
        .fld_word      (fld_word),
        .fld_index     (fld_index),
        .fld_past      (fld_past),
        .fld_err       (fld_err),
        .fld_pos       (fld_pos),
        .evt_valid     (evt_valid),
        .evt_kind      (evt_kind),
        .evt_word      (evt_word),
        .evt_second    (evt_second)
    );

    // Stages 7 to 9
    wire        field_valid;
    wire [15:0] field_word;
    wire [7:0]  field_index;
    wire        field_past;
    wire        field_err;
    wire        event_valid;
    wire [1:0]  event_kind;
    wire [15:0] event_word;
    wire        event_second;

    sbd_match u_match (
        .clk            (clk),
        .gated_clk      (slot_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .word_valid     (word_valid),
        .fld_valid      (fld_valid),
        .fld_word       (fld_word),
        .fld_index      (fld_index),
        .fld_past       (fld_past),
        .fld_err        (fld_err),
        .fld_pos        (fld_pos),
        .evt_valid      (evt_valid),
        .evt_kind       (evt_kind),
        .evt_word       (evt_word),
        .evt_second     (evt_second),
        .pattern_write  (pattern_write),
        .command_addr   (command_addr),
        .command_data   (command_data),
        .pattern_done   (pattern_done),
        .swept          (swept),
        .hit            (hit),
        .hit_within     (hit_within),
        .field_valid    (field_valid),
        .field_word     (field_word),
        .field_index    (field_index),
        .field_past     (field_past),
        .field_err      (field_err),
        .event_valid    (event_valid),
        .event_kind     (event_kind),
        .event_word     (event_word),
        .event_second   (event_second),
        .busy           (match_busy)
    );

    // Round robin beside the writer
    // The slot forms its own grant from every slot's pending bit, the drain's space and a copy of the
    // drain's last grant, so that the grant does not cross the die again. The copy must load exactly as the
    // drain's does. Space is taken from the drain and not copied, because its next value waits for rec_ready
    // at the south pins.
    reg  [SLOTS-1:0] last_grant;
    reg  [SLOTS-1:0] above;
    reg  [SLOTS-1:0] chosen;
    reg              blocked;
    integer          s;
    integer          t;

    // Mark the slots after the last grant
    always @(*) begin
        above[0] = 1'b0;
        for (s = 1; s < SLOTS; s = s + 1) begin
            above[s] = above[s - 1] | last_grant[s - 1];
        end
    end

    // Choose the first pending slot of this round
    always @(*) begin
        for (s = 0; s < SLOTS; s = s + 1) begin
            blocked = 1'b0;
            for (t = 0; t < SLOTS; t = t + 1) begin
                if (t < s) begin
                    blocked = blocked | (all_pending[t] & (above[t] | ~above[s]));
                end
                if (t > s) begin
                    blocked = blocked | (all_pending[t] & above[t] & ~above[s]);
                end
            end
            chosen[s] = all_pending[s] & ~blocked;
        end
    end

    wire [SLOTS-1:0] grants = {SLOTS{space}} & chosen;
    wire             grant = grants[SLOT];

    // Follow the drain's last grant
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_grant <= {1'b1, {(SLOTS - 1){1'b0}}};
        end else if (space & (|all_pending)) begin
            last_grant <= grants;
        end
    end

    // Records
    sbd_record_writer #(
        .SLOT (SLOT)
    ) u_record_writer (
        .clk         (clk),
        .gated_clk   (slot_clk),
        .rst_n       (rst_n),
        .rec_en      (rec_en),
        .field_valid (field_valid),
        .field_hit   (hit),
        .field_word  (field_word),
        .field_index (field_index),
        .field_past  (field_past),
        .field_err   (field_err),
        .event_valid (event_valid),
        .event_kind  (event_kind),
        .event_word  (event_word),
        .event_second (event_second),
        .grant       (grant),
        .pending     (pending),
        .read_data   (read_data),
        .busy        (writer_busy)
    );

endmodule
