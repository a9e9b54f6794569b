// Record writer against mutant 106

module proof_body (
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

    output wire        start_allowed,
    output wire        inputs_allowed,
    output wire        invariant,
    output wire        goal
);

    wire        pending_original;
    wire        pending_mutant;
    wire [31:0] read_data_original;
    wire [31:0] read_data_mutant;
    wire        busy_original;
    wire        busy_mutant;

    sbd_record_writer #(
        .SLOT (3'd0)
    ) original (
        .clk         (clk),
        .gated_clk   (gated_clk),
        .rst_n       (rst_n),
        .rec_en      (rec_en),
        .field_valid (field_valid),
        .field_hit   (field_hit),
        .field_word  (field_word),
        .field_index (field_index),
        .field_past  (field_past),
        .field_err   (field_err),
        .event_valid (event_valid),
        .event_kind  (event_kind),
        .event_word  (event_word),
        .event_second (event_second),
        .grant       (grant),
        .pending     (pending_original),
        .read_data   (read_data_original),
        .busy        (busy_original)
    );

    sbd_record_writer_mutant #(
        .SLOT (3'd0)
    ) mutant (
        .clk         (clk),
        .gated_clk   (gated_clk),
        .rst_n       (rst_n),
        .rec_en      (rec_en),
        .field_valid (field_valid),
        .field_hit   (field_hit),
        .field_word  (field_word),
        .field_index (field_index),
        .field_past  (field_past),
        .field_err   (field_err),
        .event_valid (event_valid),
        .event_kind  (event_kind),
        .event_word  (event_word),
        .event_second (event_second),
        .grant       (grant),
        .pending     (pending_mutant),
        .read_data   (read_data_mutant),
        .busy        (busy_mutant)
    );

    // Compare every register of the two copies
    assign invariant = (original.second_valid == mutant.second_valid)
        && (original.second_record == mutant.second_record)
        && (original.third_valid == mutant.third_valid)
        && (original.lost_pending == mutant.lost_pending)
        && (original.lost_count == mutant.lost_count)
        && (original.write_pointer == mutant.write_pointer)
        && (original.commit_q == mutant.commit_q)
        && (original.port_a_write == mutant.port_a_write)
        && (original.port_a_addr == mutant.port_a_addr)
        && (original.port_a_data == mutant.port_a_data)
        && (original.unread == mutant.unread)
        && (original.pending == mutant.pending)
        && (original.read_pointer == mutant.read_pointer)
        && (original.read_addr == mutant.read_addr)
        && (original.read_capture == mutant.read_capture)
        && (original.read_data == mutant.read_data);

    // Start from power-up, with the reset asserted and both copies alike
    assign start_allowed = invariant && !rst_n;

    // Give both record memories the same read data. The macro's output changes only after a clock edge, and
    // the invariant holds its write and read pins equal in both copies up to that edge.
    assign inputs_allowed = original.memory_dout == mutant.memory_dout;

    assign goal = (pending_original == pending_mutant)
        && (read_data_original == read_data_mutant)
        && (busy_original == busy_mutant);

endmodule
