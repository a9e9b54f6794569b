// Trigger combine and holdoff

module sbd_trigger_combine #(
    parameter SLOTS = 4
) (
    input  wire               clk,
    input  wire               rst_n,

    input  wire [SLOTS-1:0]   hit,
    input  wire [7*SLOTS-1:0] hit_within,

    input  wire               config_write,
    input  wire [7:0]         command_addr,
    // Both global registers are narrower than the frame's data field
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]        command_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg                trig_valid,
    output reg  [2:0]         trig_pos,
    output reg  [SLOTS-1:0]   trig_slot
);

    // Global registers
    reg [SLOTS-1:0] trig_mask;
    reg [15:0]      holdoff;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_mask <= {SLOTS{1'b1}};
            holdoff <= 16'd0;
        end else if (config_write) begin
            if (command_addr == 8'd0) begin
                trig_mask <= command_data[SLOTS-1:0];
            end
            if (command_addr == 8'd1) begin
                holdoff <= command_data[15:0];
            end
        end
    end

    // Gather the masked hits' sample marks
    wire [SLOTS-1:0] masked = hit & trig_mask;
    reg  [6:0]       any_within;
    integer          slot;

    always @(*) begin
        any_within = 7'd0;
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            any_within = any_within | (hit_within[7 * slot +: 7] & {7{trig_mask[slot]}});
        end
    end

    // Take the earliest position from where the marks begin, 7 when none is set
    // Each slot's marks run from its hit's sample up to bit 6, and so does their OR, so the position is
    // decoded from the boundary alone. A priority encoder would give the same result with more gates.
    wire [2:0] earliest;

    assign earliest[2] = ~any_within[3];
    assign earliest[1] = (~any_within[1] & any_within[3]) | ~any_within[5];
    assign earliest[0] = (~any_within[0] & any_within[1]) | (~any_within[2] & any_within[3]) | (~any_within[4] & any_within[5]) | ~any_within[6];

    // Stage 10
    reg             combined_valid;
    reg [SLOTS-1:0] combined_slot;
    reg [2:0]       combined_pos;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combined_valid <= 1'b0;
            combined_slot <= {SLOTS{1'b0}};
            combined_pos <= 3'd0;
        end else begin
            combined_valid <= |masked;
            combined_slot <= masked;
            combined_pos <= earliest;
        end
    end

    // Stage 11, blocked while the last trigger lies within HOLDOFF cycles
    // The count of cycles since the last trigger saturates at 2^16, which
    // also stands for no trigger since the reset, and is compared with
    // HOLDOFF as it stands at each decision, so that a write applies to the
    // next decision rather than to the next holdoff.
    reg  [16:0] since_trigger;
    wire        fire = combined_valid & (since_trigger >= {1'b0, holdoff});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_trigger <= 17'h10000;
            trig_valid <= 1'b0;
            trig_slot <= {SLOTS{1'b0}};
            trig_pos <= 3'd0;
        end else begin
            if (fire) begin
                since_trigger <= 17'd0;
            end else if (!since_trigger[16]) begin
                since_trigger <= since_trigger + 17'd1;
            end
            trig_valid <= fire;
            trig_slot <= fire ? combined_slot : {SLOTS{1'b0}};
            trig_pos <= fire ? combined_pos : 3'd0;
        end
    end

endmodule
