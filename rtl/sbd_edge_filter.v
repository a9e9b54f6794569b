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

    reg  [1:0] history;
    reg  [7:0] voted;

    wire [9:0] samples;
    wire [7:0] majority;
    wire [7:0] previous;
    wire [7:0] rising;
    wire [7:0] falling;

    // Vote over each sample and the two before it
    assign samples = {lane, history};

    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : gen_vote
            assign majority[s] = (samples[s] & samples[s + 1]) | (samples[s] & samples[s + 2]) | (samples[s + 1] & samples[s + 2]);
        end
    endgenerate

    // Stage 4
    always @(posedge clk) begin
        history <= lane[7:6];
        voted <= majority;
    end

    // Compare each filtered sample with the one before
    assign previous = {voted[6:0], filt[7]};
    assign rising = voted & ~previous;
    assign falling = ~voted & previous;

    // Stage 5
    always @(posedge clk) begin
        filt <= voted;
        level <= filt[7];
        rise <= |rising;
        rise_pos <= first_set(rising);
        fall <= |falling;
        fall_pos <= first_set(falling);
    end

    // Find the lowest set bit
    function [2:0] first_set;
        input [7:0] bits;
        begin
            casez (bits)
                8'b???????1: first_set = 3'd0;
                8'b??????10: first_set = 3'd1;
                8'b?????100: first_set = 3'd2;
                8'b????1000: first_set = 3'd3;
                8'b???10000: first_set = 3'd4;
                8'b??100000: first_set = 3'd5;
                8'b?1000000: first_set = 3'd6;
                default: first_set = 3'd7;
            endcase
        end
    endfunction

endmodule
