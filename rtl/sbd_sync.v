// Two-flop synchronizer

module sbd_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    // The flops have no reset, so a level that was high across a reset is still seen as high
    reg sync_first;
    reg sync_second;

    always @(posedge clk) begin
        sync_first <= d;
        sync_second <= sync_first;
    end

    assign q = sync_second;

endmodule
