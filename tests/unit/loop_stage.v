// Stage 4 to 6 of one slot

module loop_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active,
    input  wire [23:0] lanes,

    input  wire [1:0]  protocol,
    input  wire [3:0]  uart_bits,
    input  wire [1:0]  uart_parity,
    input  wire        uart_stop2,
    input  wire        spi_cpol,
    input  wire        spi_cpha,
    input  wire        spi_ss_high,
    input  wire        spi_lsb_first,
    input  wire [4:0]  spi_bits,
    input  wire [19:0] bit_len,
    input  wire [19:0] sample_pt,

    output wire        fld_valid,
    output wire [15:0] fld_word,
    output wire [7:0]  fld_index,
    output wire        fld_past,
    output wire        fld_err,
    output wire [2:0]  fld_pos,
    output wire        evt_valid,
    output wire [1:0]  evt_kind,
    output wire [15:0] evt_word,
    output wire        evt_second
);

    wire [7:0] filt [0:2];
    wire [2:0] level;
    wire [2:0] rise;
    wire [2:0] rise_pos [0:2];
    wire [2:0] fall;
    wire [2:0] fall_pos [0:2];

    wire       bit_valid;
    wire       bit_value;
    wire [2:0] bit_pos;
    wire       event_start;
    wire       event_stop;
    wire       start_first;
    wire       stop_first;
    wire       stop_before_start;
    wire       select_idle;
    wire       start_after_idle;
    wire [2:0] hard_sync_ok;
    wire [2:0] resync_ok;

    // Filter the three lanes
    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : gen_lane
            sbd_edge_filter u_edge_filter (
                .clk      (clk),
                .lane     (lanes[8 * k +: 8]),
                .filt     (filt[k]),
                .level    (level[k]),
                .rise     (rise[k]),
                .rise_pos (rise_pos[k]),
                .fall     (fall[k]),
                .fall_pos (fall_pos[k])
            );
        end
    endgenerate

    sbd_bit_timing u_bit_timing (
        .clk          (clk),
        .rst_n        (rst_n),
        .active       (active),
        .protocol     (protocol),
        .spi_cpol     (spi_cpol),
        .spi_cpha     (spi_cpha),
        .spi_ss_high  (spi_ss_high),
        .bit_len      (bit_len),
        .sample_pt    (sample_pt),
        .filt_0       (filt[0]),
        .level_0      (level[0]),
        .rise_0       (rise[0]),
        .rise_pos_0   (rise_pos[0]),
        .fall_0       (fall[0]),
        .fall_pos_0   (fall_pos[0]),
        .filt_1       (filt[1]),
        .rise_1       (rise[1]),
        .rise_pos_1   (rise_pos[1]),
        .fall_1       (fall[1]),
        .fall_pos_1   (fall_pos[1]),
        .filt_2       (filt[2]),
        .rise_2       (rise[2]),
        .rise_pos_2   (rise_pos[2]),
        .fall_2       (fall[2]),
        .fall_pos_2   (fall_pos[2]),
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

endmodule
