// Clock gate

module sbd_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gated_clk
);

    // Latch-based gate, held open in test mode
    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_mode),
        .GCLK (gated_clk)
    );

endmodule
