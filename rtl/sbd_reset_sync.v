// Reset synchronizer

module sbd_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    reg reset_first;
    reg reset_second;

    // Assert at once, release on the second edge
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_first <= 1'b0;
            reset_second <= 1'b0;
        end else begin
            reset_first <= 1'b1;
            reset_second <= reset_first;
        end
    end

    // Hand the port straight to the flops in test mode
    assign rst_sync_n = test_mode ? rst_n : reset_second;

endmodule
