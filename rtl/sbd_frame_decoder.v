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
    input  wire        event_first,
    input  wire        select_idle,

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
    output reg  [15:0] evt_word
);

endmodule
