// Record stream drain

module sbd_record_drain #(
    parameter SLOTS = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire [SLOTS-1:0]    pending,
    input  wire [32*SLOTS-1:0] read_data,
    output wire [SLOTS-1:0]    grant,

    output wire [31:0]         rec_data,
    output wire                rec_valid,
    input  wire                rec_ready
);

    // Reads in flight, granted at edge k and pushed at edge k+3
    reg  [2:0]       flight_valid;
    reg  [SLOTS-1:0] flight_slot_1;
    reg  [SLOTS-1:0] flight_slot_2;
    reg  [SLOTS-1:0] flight_slot_3;

    // Queue, entry 0 drives the stream
    reg  [3:0]       queue_valid;
    reg  [31:0]      queue_head;
    reg  [31:0]      queue_data_1;
    reg  [31:0]      queue_data_2;
    reg  [31:0]      queue_data_3;

    reg  [SLOTS-1:0] last_grant;

    // Count entries and reads in flight before the edge
    wire [2:0] queue_count = {2'd0, queue_valid[0]} + {2'd0, queue_valid[1]} + {2'd0, queue_valid[2]} + {2'd0, queue_valid[3]};
    wire [2:0] flight_count = {2'd0, flight_valid[0]} + {2'd0, flight_valid[1]} + {2'd0, flight_valid[2]};
    wire       space = (queue_count + flight_count) < 3'd4;

    // Prefer pending slots above the last granted one, then wrap to the lowest
    reg  [SLOTS-1:0] above;
    integer          slot;

    always @(*) begin
        above[0] = 1'b0;
        for (slot = 1; slot < SLOTS; slot = slot + 1) begin
            above[slot] = above[slot - 1] | last_grant[slot - 1];
        end
    end

    wire [SLOTS-1:0] upper = pending & above;
    wire [SLOTS-1:0] candidates = (|upper) ? upper : pending;
    wire [SLOTS-1:0] chosen = candidates & (~candidates + {{(SLOTS - 1){1'b0}}, 1'b1});

    assign grant = space ? chosen : {SLOTS{1'b0}};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= 3'd0;
            last_grant <= {1'b1, {(SLOTS - 1){1'b0}}};
        end else begin
            flight_valid <= {flight_valid[1:0], |grant};
            if (|grant) begin
                last_grant <= grant;
            end
        end
    end

    always @(posedge clk) begin
        flight_slot_1 <= grant;
        flight_slot_2 <= flight_slot_1;
        flight_slot_3 <= flight_slot_2;
    end

    // Push the captured record of the oldest read
    reg  [31:0] push_data;
    integer     source;

    always @(*) begin
        push_data = 32'd0;
        for (source = 0; source < SLOTS; source = source + 1) begin
            if (flight_slot_3[source]) begin
                push_data = push_data | read_data[32 * source +: 32];
            end
        end
    end

    wire        push = flight_valid[2];
    wire        pop = queue_valid[0] & rec_ready;

    // Shift on a transfer and fill the first free entry
    wire [3:0]  shifted_valid = pop ? {1'b0, queue_valid[3:1]} : queue_valid;
    wire [2:0]  load_shift = pop ? queue_valid[3:1] : 3'd0;
    wire [3:0]  load_push = {4{push}} & ~shifted_valid & {shifted_valid[2:0], 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 4'd0;
            queue_head <= 32'd0;
        end else begin
            queue_valid <= shifted_valid | load_push;
            if (load_push[0]) begin
                queue_head <= push_data;
            end else if (load_shift[0]) begin
                queue_head <= queue_data_1;
            end
        end
    end

    always @(posedge clk) begin
        if (load_push[1]) begin
            queue_data_1 <= push_data;
        end else if (load_shift[1]) begin
            queue_data_1 <= queue_data_2;
        end

        if (load_push[2]) begin
            queue_data_2 <= push_data;
        end else if (load_shift[2]) begin
            queue_data_2 <= queue_data_3;
        end

        if (load_push[3]) begin
            queue_data_3 <= push_data;
        end
    end

    assign rec_data = queue_head;
    assign rec_valid = queue_valid[0];

endmodule
