// Sample word register and lane select

module sbd_line_select #(
    parameter SLOTS = 4
) (
    input  wire                clk,
    input  wire [159:0]        sample_data,
    input  wire [15*SLOTS-1:0] lanes,
    output reg  [24*SLOTS-1:0] sel_q
);

    reg [159:0] in_q;

    // Stage 1
    always @(posedge clk) begin
        in_q <= sample_data;
    end

    // Stage 2
    integer slot;
    integer lane;

    always @(posedge clk) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            for (lane = 0; lane < 3; lane = lane + 1) begin
                sel_q[24 * slot + 8 * lane +: 8] <= pick_line(in_q, lanes[15 * slot + 5 * lane +: 5]);
            end
        end
    end

    // Select one line's 8 samples, line 0 for codes above 19
    function [7:0] pick_line;
        input [159:0] word;
        input [4:0]   line;
        integer       l;
        begin
            pick_line = (line > 5'd19) ? word[7:0] : 8'd0;
            for (l = 0; l < 20; l = l + 1) begin
                pick_line = pick_line | ({8{line == l[4:0]}} & word[8 * l +: 8]);
            end
        end
    endfunction

endmodule
