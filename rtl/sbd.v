// Serial-bus decode and trigger block

module sbd #(
    parameter SLOTS = 4
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [159:0]       sample_data,

    output wire               trig_valid,
    output wire [2:0]         trig_pos,
    output wire [SLOTS-1:0]   trig_slot,

    output wire [31:0]        rec_data,
    output wire               rec_valid,
    input  wire               rec_ready,

    input  wire               ring_clk,
    input  wire               ring_rst_n,
    input  wire               ring_din,
    input  wire               ring_upd,
    output wire               ring_dout,

    input  wire               test_mode,
    // The flow stitches the scan chains and connects these ports
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire               scan_en,
    input  wire [SLOTS+1:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [SLOTS+1:0]   scan_out
);

    assign scan_out = {(SLOTS + 2){1'b0}};

    // Order the slots along the ring after the global segment
    // Four slots run 2, 3, 1, 0 so that the ring returns to ring_dout through the west channel.
    // Other slot counts run in descending order and end at slot 0 in the same way.
    function integer ring_slot;
        input integer position;
        begin
            if (SLOTS == 4) begin
                case (position)
                    0: ring_slot = 2;
                    1: ring_slot = 3;
                    2: ring_slot = 1;
                    default: ring_slot = 0;
                endcase
            end else begin
                ring_slot = SLOTS - 1 - position;
            end
        end
    endfunction

    function integer ring_position;
        input integer slot;
        integer p;
        begin
            ring_position = 0;
            for (p = 0; p < SLOTS; p = p + 1) begin
                if (ring_slot(p) == slot) begin
                    ring_position = p;
                end
            end
        end
    endfunction

    // Reset synchronizers
    wire rst_sync_n;
    wire ring_rst_sync_n;

    sbd_reset_sync u_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    sbd_reset_sync u_ring_reset_sync (
        .clk        (ring_clk),
        .rst_n      (ring_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (ring_rst_sync_n)
    );

    // Raise main ready once every pattern memory is swept and every request is low
    wire [SLOTS-1:0] swept;
    wire [SLOTS-1:0] slot_request_low;
    wire             global_request_low;
    wire             ready_allowed = (&swept) & (&slot_request_low) & global_request_low;

    // Global segment
    wire        global_out;
    wire        global_write;
    wire [7:0]  global_addr;
    wire [31:0] global_data;

    /* verilator lint_off PINCONNECTEMPTY */
    sbd_ring_segment #(
        .SEGMENT (0)
    ) u_global_segment (
        .ring_clk      (ring_clk),
        .ring_rst_n    (ring_rst_sync_n),
        .ring_upd      (ring_upd),
        .shift_in      (ring_din),
        .shift_out     (global_out),
        .clk           (clk),
        .rst_n         (rst_sync_n),
        .ready_allowed (ready_allowed),
        .enabled       (1'b0),
        .pattern_done  (1'b0),
        .request_low   (global_request_low),
        .config_write  (global_write),
        .pattern_write (),
        .command_addr  (global_addr),
        .command_data  (global_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Line select
    wire [15*SLOTS-1:0] lanes;
    wire [24*SLOTS-1:0] sel_q;

    sbd_line_select #(
        .SLOTS (SLOTS)
    ) u_line_select (
        .clk         (clk),
        .sample_data (sample_data),
        .lanes       (lanes),
        .sel_q       (sel_q)
    );

    // Slots
    wire [SLOTS-1:0]    ring_out;
    wire [SLOTS-1:0]    hit;
    wire [7*SLOTS-1:0]  hit_within;
    wire                space;
    wire [SLOTS-1:0]    pending;
    wire [32*SLOTS-1:0] read_data;

    genvar i;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : gen_slot
            localparam POSITION = ring_position(i);
            localparam PREVIOUS = (POSITION == 0) ? 0 : ring_slot(POSITION - 1);

            wire ring_in = (POSITION == 0) ? global_out : ring_out[PREVIOUS];

            sbd_slot #(
                .SLOT  (i),
                .SLOTS (SLOTS)
            ) u_slot (
                .clk           (clk),
                .rst_n         (rst_sync_n),
                .test_mode     (test_mode),
                .ring_clk      (ring_clk),
                .ring_rst_n    (ring_rst_sync_n),
                .ring_upd      (ring_upd),
                .ring_in       (ring_in),
                .ring_out      (ring_out[i]),
                .ready_allowed (ready_allowed),
                .request_low   (slot_request_low[i]),
                .swept         (swept[i]),
                .lanes         (lanes[15 * i +: 15]),
                .sel           (sel_q[24 * i +: 24]),
                .hit           (hit[i]),
                .hit_within    (hit_within[7 * i +: 7]),
                .all_pending   (pending),
                .space         (space),
                .pending       (pending[i]),
                .read_data     (read_data[32 * i +: 32])
            );
        end
    endgenerate

    assign ring_dout = ring_out[ring_slot(SLOTS - 1)];

    // Trigger
    sbd_trigger_combine #(
        .SLOTS (SLOTS)
    ) u_trigger_combine (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .hit          (hit),
        .hit_within   (hit_within),
        .config_write (global_write),
        .command_addr (global_addr),
        .command_data (global_data),
        .trig_valid   (trig_valid),
        .trig_pos     (trig_pos),
        .trig_slot    (trig_slot)
    );

    // Record stream
    sbd_record_drain #(
        .SLOTS (SLOTS)
    ) u_record_drain (
        .clk       (clk),
        .rst_n     (rst_sync_n),
        .pending   (pending),
        .read_data (read_data),
        .space     (space),
        .rec_data  (rec_data),
        .rec_valid (rec_valid),
        .rec_ready (rec_ready)
    );

endmodule
