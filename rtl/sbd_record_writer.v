// Record buffer writer and read port

module sbd_record_writer #(
    parameter [2:0] SLOT = 3'd0
) (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst_n,
    input  wire        rec_en,

    input  wire        field_valid,
    input  wire        field_hit,
    input  wire [15:0] field_word,
    input  wire [7:0]  field_index,
    input  wire        field_past,
    input  wire        field_err,
    input  wire        event_valid,
    input  wire [1:0]  event_kind,
    input  wire [15:0] event_word,
    input  wire        event_second,

    input  wire        grant,
    output reg         pending,
    output reg  [31:0] read_data,
    output wire        busy
);

    localparam [1:0] KIND_FIELD = 2'd0;
    localparam [1:0] KIND_END   = 2'd1;
    localparam [1:0] KIND_LOST  = 2'd3;

    // Input side, on the slot clock
    reg         second_valid;
    reg  [31:0] second_record;
    reg         third_valid;
    reg         lost_pending;
    reg  [15:0] lost_count;
    reg  [7:0]  write_pointer;
    reg         commit_q;

    // Port A flops, no reset because they drive the macro
    reg         port_a_write;
    reg  [7:0]  port_a_addr;
    reg  [31:0] port_a_data;

    // Read side, on the free clock
    reg  [8:0]  unread;
    reg  [7:0]  read_pointer;
    reg  [7:0]  read_addr;
    reg  [31:0] read_capture;

    wire [31:0] memory_dout;

    // Form the records of the word at stage 9
    wire [31:0] field_record = {SLOT, KIND_FIELD, field_hit, field_past, field_err, field_index, field_word};
    wire [31:0] event_record = {SLOT, event_kind, 3'd0, 8'd0, event_word};
    wire [31:0] lost_record = {SLOT, KIND_LOST, 3'd0, 8'd0, lost_count};
    wire [31:0] again_record = {SLOT, KIND_END, 3'd0, 8'd0, 16'd0};

    wire        first_valid = rec_en & (field_valid | event_valid);
    wire [31:0] first_record = field_valid ? field_record : event_record;
    wire        pair = rec_en & event_valid & (field_valid | event_second);

    // Drop a third record, which would be due with the second
    wire        third = rec_en & field_valid & event_valid & event_second;

    // Find whether 256 records are unread after this edge, with and without a grant
    wire        full_granted = (unread == 9'd256) & commit_q;
    wire        full_idle = ((unread == 9'd256) & ~commit_q) | ((unread == 9'd255) & commit_q);

    // Choose what is committed at the next edge
    wire        due = second_valid | first_valid;
    wire [31:0] due_record = second_valid ? second_record : first_record;
    wire        collide = second_valid & first_valid;

    // Count the dropped records ahead of the grant
    // The grant reaches slot 3 late, so the sums for one, two and three dropped records are formed from the count
    // alone and the grant only selects between them. They are kept, or synthesis shares one adder after the
    // select again.
    (* keep *) wire [16:0] lost_one = {1'b0, lost_count} + 17'd1;
    (* keep *) wire [16:0] lost_two = {1'b0, lost_count} + 17'd2;
    (* keep *) wire [16:0] lost_three = {1'b0, lost_count} + 17'd3;
    wire [15:0] lost_plus_one = lost_one[16] ? 16'hFFFF : lost_one[15:0];
    wire [15:0] lost_plus_two = lost_two[16] ? 16'hFFFF : lost_two[15:0];
    wire [15:0] lost_plus_three = lost_three[16] ? 16'hFFFF : lost_three[15:0];

    // Step the write pointer ahead of the commit
    (* keep *) wire [7:0] write_pointer_plus_one = write_pointer + 8'd1;

    // Work out the commit and the lost count's update for an idle and for a granted edge
    // The grant crosses the die from the drain and arrives late, so it only selects between these cases.
    // The cases are kept, or synthesis moves the select back into the logic.
    (* keep *) reg [1:0] commit_case;
    (* keep *) reg [1:0] lost_case;
    (* keep *) reg [1:0] count_case;
    (* keep *) reg [31:0] lost_next_case;
    reg         case_room;
    reg         case_due;
    reg         case_lost;
    reg  [1:0]  case_dropped;
    integer     granted;

    always @(*) begin
        for (granted = 0; granted < 2; granted = granted + 1) begin
            case_room = (granted == 1) ? ~full_granted : ~full_idle;
            case_due = due & ~lost_pending & case_room;
            case_lost = ~due & lost_pending & case_room;
            case_dropped = (case_due ? {1'b0, collide} : (due ? {1'b0, second_valid} + {1'b0, first_valid} : 2'd0))
                + {1'b0, third_valid};

            commit_case[granted] = case_due | case_lost;
            lost_case[granted] = case_lost;
            count_case[granted] = case_lost | (case_dropped != 2'd0);
            lost_next_case[16 * granted +: 16] = case_lost ? 16'd0
                : (case_dropped == 2'd3) ? lost_plus_three : (case_dropped == 2'd2) ? lost_plus_two : lost_plus_one;
        end
    end

    wire        commit_next = grant ? commit_case[1] : commit_case[0];
    wire        commit_lost = grant ? lost_case[1] : lost_case[0];
    wire        lost_update = grant ? count_case[1] : count_case[0];
    wire [15:0] lost_next = grant ? lost_next_case[31:16] : lost_next_case[15:0];

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
            third_valid <= 1'b0;
            lost_pending <= 1'b0;
            lost_count <= 16'd0;
            write_pointer <= 8'd0;
            commit_q <= 1'b0;
        end else begin
            second_valid <= pair;
            third_valid <= third;
            commit_q <= commit_next;
            if (commit_next) begin
                write_pointer <= write_pointer_plus_one;
            end
            if (lost_update) begin
                lost_pending <= ~commit_lost;
                lost_count <= lost_next;
            end
        end
    end

    always @(posedge gated_clk) begin
        second_record <= field_valid ? event_record : again_record;
        port_a_write <= commit_next;
        port_a_addr <= write_pointer;
        port_a_data <= commit_lost ? lost_record : due_record;
    end

    // Read at the grant edge, so that a record counts as unread until then
    sbd_sram_tp u_record_memory (
        .write_clk    (gated_clk),
        .write_enable (port_a_write),
        .write_addr   (port_a_addr),
        .write_data   (port_a_data),
        .read_clk     (clk),
        .read_enable  (grant),
        .read_addr    (read_addr),
        .read_data    (memory_dout)
    );

    // Count committed and ungranted records, with the sums formed ahead of the grant
    (* keep *) wire [7:0] read_pointer_plus_one = read_pointer + 8'd1;
    (* keep *) wire [8:0] unread_kept = unread + {8'd0, commit_q};
    (* keep *) wire [8:0] unread_granted = unread + {8'd0, commit_q} - 9'd1;
    wire [7:0]  read_next = grant ? read_pointer_plus_one : read_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unread <= 9'd0;
            pending <= 1'b0;
            read_pointer <= 8'd0;
        end else begin
            unread <= grant ? unread_granted : unread_kept;
            pending <= commit_q | (unread > 9'd1) | ((unread == 9'd1) & ~grant);
            read_pointer <= read_next;
        end
    end

    // Copy the read pointer into a flop without reset, because it drives the macro
    always @(posedge clk) begin
        read_addr <= read_next;
    end

    // Capture at the macro pins, then carry the record toward the drain
    always @(posedge clk) begin
        read_capture <= memory_dout;
        read_data <= read_capture;
    end

    assign busy = second_valid | lost_pending | commit_q;

endmodule
