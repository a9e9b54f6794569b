// Lane glitch filter and edge scan

module sbd_edge_filter (
    input  wire       clk,
    input  wire [7:0] lane,
    output reg  [7:0] filt,
    output reg        level,
    output reg        rise,
    output reg  [2:0] rise_pos,
    output reg        fall,
    output reg  [2:0] fall_pos
);

endmodule
