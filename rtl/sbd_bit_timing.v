// Bit timing and clock-edge capture

module sbd_bit_timing (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        active,

    input  wire [1:0]  protocol,
    input  wire        spi_cpol,
    input  wire        spi_cpha,
    input  wire        spi_ss_high,
    input  wire [19:0] bit_len,
    input  wire [19:0] sample_pt,

    input  wire [7:0]  filt_0,
    input  wire        level_0,
    input  wire        rise_0,
    input  wire [2:0]  rise_pos_0,
    input  wire        fall_0,
    input  wire [2:0]  fall_pos_0,
    input  wire [7:0]  filt_1,
    input  wire        rise_1,
    input  wire [2:0]  rise_pos_1,
    input  wire        fall_1,
    input  wire [2:0]  fall_pos_1,
    input  wire [7:0]  filt_2,
    input  wire        rise_2,
    input  wire [2:0]  rise_pos_2,
    input  wire        fall_2,
    input  wire [2:0]  fall_pos_2,

    input  wire [2:0]  hard_sync_ok,
    input  wire [2:0]  resync_ok,

    output wire        bit_valid,
    output wire        bit_value,
    output wire [2:0]  bit_pos,
    output wire        event_start,
    output wire        event_stop,
    output wire        event_first,
    output wire        select_idle
);

endmodule
