// Pattern memory and field match

module sbd_match (
    input  wire        clk,
    input  wire        gated_clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        word_valid,
    input  wire        fld_valid,
    input  wire [15:0] fld_word,
    input  wire [7:0]  fld_index,
    input  wire        fld_past,
    input  wire        fld_err,
    input  wire [2:0]  fld_pos,
    input  wire        evt_valid,
    input  wire [1:0]  evt_kind,
    input  wire [15:0] evt_word,
    input  wire        evt_second,

    input  wire        pattern_write,
    input  wire [7:0]  command_addr,
    input  wire [31:0] command_data,
    output wire        pattern_done,
    output wire        swept,

    output reg         hit,
    output reg  [6:0]  hit_within,
    output reg         field_valid,
    output reg  [15:0] field_word,
    output reg  [7:0]  field_index,
    output reg         field_past,
    output reg         field_err,
    output reg         event_valid,
    output reg  [1:0]  event_kind,
    output reg  [15:0] event_word,
    output reg         event_second,
    output wire        busy
);

    // Pattern 0xFFFF under mask 0x0000 never hits
    localparam [31:0] NEVER_HIT = 32'h0000_FFFF;

    // Write register, no reset because it drives the macro
    reg         write_valid;
    reg         write_ring;
    reg  [7:0]  write_addr;
    reg  [31:0] write_data;

    // Sweep after reset
    reg         sweep_primed;
    reg  [7:0]  sweep_addr;
    reg         sweep_done;

    // Stage 7 and 8 copies of the field
    reg         s7_field_valid;
    reg  [15:0] s7_word;
    reg  [7:0]  s7_index;
    reg         s7_past;
    reg         s7_err;
    reg  [2:0]  s7_pos;
    reg         s7_event_valid;
    reg  [1:0]  s7_event_kind;
    reg  [15:0] s7_event_word;
    reg         s7_event_second;

    reg         s8_field_valid;
    reg  [15:0] s8_word;
    reg  [7:0]  s8_index;
    reg         s8_past;
    reg         s8_err;
    reg  [2:0]  s8_pos;
    reg         s8_event_valid;
    reg  [1:0]  s8_event_kind;
    reg  [15:0] s8_event_word;
    reg         s8_event_second;
    reg  [31:0] pattern_q;

    wire        memory_clk;
    wire [31:0] memory_dout;

    // Read for every decoded field before index 256, write in a cycle without a read
    wire        read = fld_valid & ~fld_past & word_valid;
    wire        write_now = write_valid & ~read;

    assign pattern_done = write_now & write_ring;

    sbd_clock_gate u_memory_gate (
        .clk       (clk),
        .enable    (read | write_valid | ~sweep_done),
        .test_mode (test_mode),
        .gated_clk (memory_clk)
    );

    // Stage 7 is the address latch inside the macro
    sbd_sram_sp u_pattern_memory (
        .clk        (memory_clk),
        .enable     (read | write_valid),
        .write      (write_now),
        .read       (read),
        .addr       (read ? fld_index : write_addr),
        .write_data (write_data),
        .read_data  (memory_dout)
    );

    // Count the sweep, one entry per write after the first edge
    wire        sweep_step = ~sweep_done & sweep_primed & write_now;
    wire        sweep_last = sweep_step & (sweep_addr == 8'd255);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_done <= 1'b0;
            sweep_primed <= 1'b0;
            sweep_addr <= 8'd0;
        end else if (!sweep_done) begin
            sweep_primed <= 1'b1;
            if (sweep_step) begin
                sweep_addr <= sweep_addr + 8'd1;
            end
            if (sweep_last) begin
                sweep_done <= 1'b1;
            end
        end
    end

    // Report the sweep done at the edge of its last write, so that main ready can rise at that edge
    assign swept = sweep_done | sweep_last;

    // Load the write register from the sweep or the ring
    always @(posedge clk) begin
        if (!sweep_done) begin
            write_valid <= ~sweep_last;
            write_ring <= 1'b0;
            write_addr <= sweep_step ? sweep_addr + 8'd1 : sweep_addr;
            write_data <= NEVER_HIT;
        end else if (pattern_write) begin
            write_valid <= 1'b1;
            write_ring <= 1'b1;
            write_addr <= command_addr;
            write_data <= command_data;
        end else if (write_now) begin
            write_valid <= 1'b0;
        end
    end

    // Stage 7
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            s7_field_valid <= 1'b0;
            s7_event_valid <= 1'b0;
            s7_event_second <= 1'b0;
        end else begin
            s7_field_valid <= fld_valid & word_valid;
            s7_event_valid <= evt_valid & word_valid;
            s7_event_second <= evt_second & word_valid;
        end
    end

    always @(posedge gated_clk) begin
        s7_word <= fld_word;
        s7_index <= fld_index;
        s7_past <= fld_past;
        s7_err <= fld_err;
        s7_pos <= fld_pos;
        s7_event_kind <= evt_kind;
        s7_event_word <= evt_word;
    end

    // Stage 8
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            s8_field_valid <= 1'b0;
            s8_event_valid <= 1'b0;
            s8_event_second <= 1'b0;
        end else begin
            s8_field_valid <= s7_field_valid;
            s8_event_valid <= s7_event_valid;
            s8_event_second <= s7_event_second;
        end
    end

    always @(posedge gated_clk) begin
        pattern_q <= memory_dout;
        s8_word <= s7_word;
        s8_index <= s7_index;
        s8_past <= s7_past;
        s8_err <= s7_err;
        s8_pos <= s7_pos;
        s8_event_kind <= s7_event_kind;
        s8_event_word <= s7_event_word;
    end

    // Stage 9
    wire [15:0] pattern = pattern_q[15:0];
    wire [15:0] mask = pattern_q[31:16];
    wire        matched = ((s8_word & mask) == pattern) && !s8_past;

    wire        hit_next = s8_field_valid & matched;

    // Mark the samples from the hit's position on
    // Bit p is set when the slot hits at sample p or earlier, and a hit at sample 7 sets none. The combine
    // then finds the earliest hit of all slots in a few gates after the long wires, with no compare chain.
    reg  [6:0]  within_next;
    integer     sample;

    always @(*) begin
        for (sample = 0; sample < 7; sample = sample + 1) begin
            within_next[sample] = hit_next & (s8_pos <= sample[2:0]);
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            hit <= 1'b0;
            hit_within <= 7'd0;
            field_valid <= 1'b0;
            event_valid <= 1'b0;
            event_second <= 1'b0;
        end else begin
            hit <= hit_next;
            hit_within <= within_next;
            field_valid <= s8_field_valid;
            event_valid <= s8_event_valid;
            event_second <= s8_event_second;
        end
    end

    always @(posedge gated_clk) begin
        field_word <= s8_word;
        field_index <= s8_index;
        field_past <= s8_past;
        field_err <= s8_err;
        event_kind <= s8_event_kind;
        event_word <= s8_event_word;
    end

    assign busy = s7_field_valid | s7_event_valid | s8_field_valid | s8_event_valid | field_valid | event_valid;

endmodule
