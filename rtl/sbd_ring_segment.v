// Register ring segment and crossing to clk

module sbd_ring_segment #(
    parameter SEGMENT = 0
) (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_upd,
    input  wire        shift_in,
    output wire        shift_out,

    input  wire        clk,
    input  wire        rst_n,
    input  wire        ready_allowed,
    input  wire        enabled,
    input  wire        pattern_done,
    output wire        request_low,
    output wire        config_write,
    output wire        pattern_write,
    output wire [7:0]  command_addr,
    output wire [31:0] command_data
);

    localparam OP_CONFIG  = 2'd1;
    localparam OP_PATTERN = 2'd2;

    localparam [3:0] SEGMENT_CODE = SEGMENT[3:0];

    localparam STATUS_UNKNOWN         = 3'd0;
    localparam STATUS_DONE            = 3'd1;
    localparam STATUS_PENDING         = 3'd2;
    localparam STATUS_REFUSED_BUSY    = 3'd3;
    localparam STATUS_NOT_READY       = 3'd4;
    localparam STATUS_REFUSED_ENABLED = 3'd5;
    localparam STATUS_ABORTED         = 3'd6;

    // Ring side state
    reg [47:0] shift;
    reg        req;
    reg [2:0]  status;

    // Holding register, never reset so that clk always reads a stable frame
    reg [1:0]  hold_op;
    reg [7:0]  hold_addr;
    reg [31:0] hold_data;

    // clk side state
    reg        req_prev;
    reg        main_ready;
    reg        act;
    reg        pattern_wait;
    reg        ack;
    reg        refused;

    wire       req_sync;
    wire       ack_sync;
    wire       ready_sync;

    // Synchronizers
    sbd_sync u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_sync)
    );

    sbd_sync u_ack_sync (
        .clk (ring_clk),
        .d   (ack),
        .q   (ack_sync)
    );

    sbd_sync u_ready_sync (
        .clk (ring_clk),
        .d   (main_ready),
        .q   (ready_sync)
    );

    // Decide an update
    wire       frame_transfer = (shift[47:46] == OP_CONFIG) || (shift[47:46] == OP_PATTERN);
    wire       busy = req | ack_sync;
    wire       update = ring_upd & frame_transfer;
    wire       accept = update & ~busy & ready_sync;
    wire       finish = req & ack_sync;
    wire       abort = req & ~ack_sync & ~ready_sync;

    reg  [2:0] status_next;

    always @(*) begin
        status_next = status;
        if (update) begin
            if (busy) begin
                status_next = STATUS_REFUSED_BUSY;
            end else if (!ready_sync) begin
                status_next = STATUS_NOT_READY;
            end else begin
                status_next = STATUS_PENDING;
            end
        end else if (finish) begin
            status_next = refused ? STATUS_REFUSED_ENABLED : STATUS_DONE;
        end else if (abort) begin
            status_next = STATUS_ABORTED;
        end
    end

    wire       req_next = accept | (req & ~finish & ~abort);
    wire       busy_next = req_next | ack_sync;
    wire [47:0] status_frame = {36'd0, SEGMENT_CODE, 3'd0, ready_sync, busy_next, status_next};

    // Shift, or load the status frame at an update
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shift <= 48'd0;
            req <= 1'b0;
            status <= STATUS_UNKNOWN;
        end else begin
            if (ring_upd) begin
                shift <= status_frame;
            end else begin
                shift <= {shift_in, shift[47:1]};
            end
            req <= req_next;
            status <= status_next;
        end
    end

    assign shift_out = shift[0];

    // Capture the frame of an accepted update
    always @(posedge ring_clk) begin
        if (accept) begin
            hold_op <= shift[47:46];
            hold_addr <= shift[39:32];
            hold_data <= shift[31:0];
        end
    end

    // Take a new request only on its rising edge and only once ready
    wire       take = req_sync & ~req_prev & main_ready;
    wire       config_op = (hold_op == OP_CONFIG);
    wire       pattern_op = (hold_op == OP_PATTERN) && (SEGMENT != 0);
    wire       refuse = config_op && (SEGMENT != 0) && enabled && (hold_addr >= 8'd1) && (hold_addr <= 8'd5);
    wire       ack_now = (act & ~pattern_op) | (pattern_wait & pattern_done & req_sync);

    assign request_low = ~req_sync;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_prev <= 1'b1;
            main_ready <= 1'b0;
            act <= 1'b0;
            pattern_wait <= 1'b0;
            ack <= 1'b0;
            refused <= 1'b0;
        end else begin
            req_prev <= req_sync;
            if (ready_allowed) begin
                main_ready <= 1'b1;
            end
            act <= take;
            if (take && pattern_op) begin
                pattern_wait <= 1'b1;
            end else if (pattern_done || !req_sync) begin
                pattern_wait <= 1'b0;
            end
            if (ack_now) begin
                ack <= 1'b1;
                refused <= act & refuse;
            end else if (!req_sync) begin
                ack <= 1'b0;
            end
        end
    end

    // Carry out the frame in the cycle after the rising edge
    // Load a pattern into the write register already at the rising edge, so that the memory is written at the end of that cycle.
    assign config_write = act & config_op & ~refuse;
    assign pattern_write = take & pattern_op;
    assign command_addr = hold_addr;
    assign command_data = hold_data;

endmodule
