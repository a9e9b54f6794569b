// Record stream drain

module sbd_record_drain #(
    parameter SLOTS = 4
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire [SLOTS-1:0]    pending,
    input  wire [32*SLOTS-1:0] read_data,
    output reg                 space,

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

    // Prefer pending slots above the last granted one, then wrap to the lowest
    reg  [SLOTS-1:0] above;
    integer          slot;

    always @(*) begin
        above[0] = 1'b0;
        for (slot = 1; slot < SLOTS; slot = slot + 1) begin
            above[slot] = above[slot - 1] | last_grant[slot - 1];
        end
    end

    // Choose a pending slot when no slot ahead of it in this round is pending
    // Every slot forms its own grant bit from the same pending bits, space and a copy of the last grant, so
    // this must stay identical to the slot's round robin. The order depends on the last grant alone, which
    // settles early, so the late pending bits only pass an AND-OR.
    reg  [SLOTS-1:0] chosen;
    reg              blocked;
    integer          other;

    always @(*) begin
        for (slot = 0; slot < SLOTS; slot = slot + 1) begin
            blocked = 1'b0;
            for (other = 0; other < SLOTS; other = other + 1) begin
                if (other < slot) begin
                    blocked = blocked | (pending[other] & (above[other] | ~above[slot]));
                end
                if (other > slot) begin
                    blocked = blocked | (pending[other] & above[other] & ~above[slot]);
                end
            end
            chosen[slot] = pending[slot] & ~blocked;
        end
    end

    wire [SLOTS-1:0] grant = {SLOTS{space}} & chosen;

    // Flag a grant whenever a slot is pending and there is space
    wire        granting = space & (|pending);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= 3'd0;
            last_grant <= {1'b1, {(SLOTS - 1){1'b0}}};
        end else begin
            flight_valid <= {flight_valid[1:0], granting};
            if (granting) begin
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
    wire [2:0]  still_flying = {2'd0, flight_valid[0]} + {2'd0, flight_valid[1]};

    // Find the loads and the space for rec_ready low and high
    // rec_ready arrives with most of the period spent at the port, so it only selects between the cases.
    // Space is registered and sent to every slot. It always equals the count of the queue and flight
    // registers below 4. The cases are kept, or synthesis moves the select back into the logic.
    (* keep *) reg [7:0] valid_case;
    (* keep *) reg [7:0] push_case;
    (* keep *) reg [1:0] space_case;
    reg         case_pop;
    reg  [3:0]  case_shifted;
    reg  [3:0]  case_push;
    reg  [2:0]  case_held;
    integer     ready;

    always @(*) begin
        for (ready = 0; ready < 2; ready = ready + 1) begin
            // Shift on a transfer and fill the first free entry
            case_pop = (ready == 1) & queue_valid[0];
            case_shifted = case_pop ? {1'b0, queue_valid[3:1]} : queue_valid;
            case_push = {4{push}} & ~case_shifted & {case_shifted[2:0], 1'b1};
            valid_case[4 * ready +: 4] = case_shifted | case_push;
            push_case[4 * ready +: 4] = case_push;

            // Count the entries and the reads still in flight
            case_held = {2'd0, case_shifted[0] | case_push[0]} + {2'd0, case_shifted[1] | case_push[1]}
                      + {2'd0, case_shifted[2] | case_push[2]} + {2'd0, case_shifted[3] | case_push[3]} + still_flying;
            space_case[ready] = granting ? (case_held < 3'd3) : (case_held < 3'd4);
        end
    end

    // Move the entries up for a transfer, then let rec_ready pick the moved or the held ones
    wire [3:0]  load_push = rec_ready ? push_case[7:4] : push_case[3:0];
    wire [2:0]  moving = queue_valid[0] ? queue_valid[3:1] : 3'd0;
    (* keep *) wire [31:0] head_moved = moving[0] ? queue_data_1 : queue_head;
    (* keep *) wire [31:0] data_1_moved = moving[1] ? queue_data_2 : queue_data_1;
    (* keep *) wire [31:0] data_2_moved = moving[2] ? queue_data_3 : queue_data_2;
    wire [31:0] head_staying = rec_ready ? head_moved : queue_head;
    wire [31:0] data_1_staying = rec_ready ? data_1_moved : queue_data_1;
    wire [31:0] data_2_staying = rec_ready ? data_2_moved : queue_data_2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= 4'd0;
            queue_head <= 32'd0;
            space <= 1'b1;
        end else begin
            queue_valid <= rec_ready ? valid_case[7:4] : valid_case[3:0];
            space <= rec_ready ? space_case[1] : space_case[0];
            queue_head <= load_push[0] ? push_data : head_staying;
        end
    end

    always @(posedge clk) begin
        queue_data_1 <= load_push[1] ? push_data : data_1_staying;
        queue_data_2 <= load_push[2] ? push_data : data_2_staying;
        queue_data_3 <= load_push[3] ? push_data : queue_data_3;
    end

    assign rec_data = queue_head;
    assign rec_valid = queue_valid[0];

endmodule
