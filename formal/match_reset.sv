// Stage 7 to 9 valid bits against mutant 98 through a reset

module proof_body (
    input  wire        clk,
    input  wire        rst_port_n,
    input  wire        other_enable,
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

    output wire        start_allowed,
    output wire        inputs_allowed,
    output wire        invariant,
    output wire        goal
);

    wire        rst_n;
    wire        slot_clk_original;
    wire        slot_clk_mutant;
    wire        busy_original;
    wire        busy_mutant;

    // Release the reset through the synchronizer, as in functional mode
    sbd_reset_sync reset_sync (
        .clk        (clk),
        .rst_n      (rst_port_n),
        .test_mode  (1'b0),
        .rst_sync_n (rst_n)
    );

    // Gate each copy's slot clock by its own busy and by the slot's other terms
    sbd_clock_gate gate_original (
        .clk       (clk),
        .enable    (other_enable | busy_original),
        .test_mode (1'b0),
        .gated_clk (slot_clk_original)
    );

    sbd_clock_gate gate_mutant (
        .clk       (clk),
        .enable    (other_enable | busy_mutant),
        .test_mode (1'b0),
        .gated_clk (slot_clk_mutant)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    sbd_match original (
        .clk           (clk),
        .gated_clk     (slot_clk_original),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .word_valid    (word_valid),
        .fld_valid     (fld_valid),
        .fld_word      (fld_word),
        .fld_index     (fld_index),
        .fld_past      (fld_past),
        .fld_err       (fld_err),
        .fld_pos       (fld_pos),
        .evt_valid     (evt_valid),
        .evt_kind      (evt_kind),
        .evt_word      (evt_word),
        .evt_second    (evt_second),
        .pattern_write (pattern_write),
        .command_addr  (command_addr),
        .command_data  (command_data),
        .pattern_done  (),
        .swept         (),
        .hit           (),
        .hit_within    (),
        .field_valid   (),
        .field_word    (),
        .field_index   (),
        .field_past    (),
        .field_err     (),
        .event_valid   (),
        .event_kind    (),
        .event_word    (),
        .event_second  (),
        .busy          (busy_original)
    );

    sbd_match_mutant mutant (
        .clk           (clk),
        .gated_clk     (slot_clk_mutant),
        .rst_n         (rst_n),
        .test_mode     (1'b0),
        .word_valid    (word_valid),
        .fld_valid     (fld_valid),
        .fld_word      (fld_word),
        .fld_index     (fld_index),
        .fld_past      (fld_past),
        .fld_err       (fld_err),
        .fld_pos       (fld_pos),
        .evt_valid     (evt_valid),
        .evt_kind      (evt_kind),
        .evt_word      (evt_word),
        .evt_second    (evt_second),
        .pattern_write (pattern_write),
        .command_addr  (command_addr),
        .command_data  (command_data),
        .pattern_done  (),
        .swept         (),
        .hit           (),
        .hit_within    (),
        .field_valid   (),
        .field_word    (),
        .field_index   (),
        .field_past    (),
        .field_err     (),
        .event_valid   (),
        .event_kind    (),
        .event_word    (),
        .event_second  (),
        .busy          (busy_mutant)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Hold the slot's other gate terms low in reset: enable_q, word_enable and the writer's busy all reset.
    // Give both pattern memories the same read data, since the clk side below keeps their pins equal.
    assign inputs_allowed = (rst_n || !other_enable) && (original.memory_dout == mutant.memory_dout);

    // Compare the clk side, which drives the pattern memory
    wire clk_side_equal = (original.write_valid == mutant.write_valid)
        && (original.write_ring == mutant.write_ring)
        && (original.write_addr == mutant.write_addr)
        && (original.write_data == mutant.write_data)
        && (original.sweep_primed == mutant.sweep_primed)
        && (original.sweep_addr == mutant.sweep_addr)
        && (original.sweep_done == mutant.sweep_done);

    // Compare the data that a match reads behind a valid bit
    wire data_equal = (!original.s7_field_valid
            || ((original.s7_word == mutant.s7_word) && (original.s7_past == mutant.s7_past)))
        && (!original.s8_field_valid
            || ((original.s8_word == mutant.s8_word) && (original.s8_past == mutant.s8_past)
                && (original.pattern_q == mutant.pattern_q)));

    // Compare the valid bits
    wire valid_equal = (original.s7_field_valid == mutant.s7_field_valid)
        && (original.s7_event_valid == mutant.s7_event_valid)
        && (original.s8_field_valid == mutant.s8_field_valid)
        && (original.s8_event_valid == mutant.s8_event_valid)
        && (original.field_valid == mutant.field_valid)
        && (original.event_valid == mutant.event_valid)
        && (original.s7_event_second == mutant.s7_event_second)
        && (original.s8_event_second == mutant.s8_event_second)
        && (original.event_second == mutant.event_second)
        && (original.hit == mutant.hit);

    // Start from power-up, with the reset asserted and both copies alike
    assign start_allowed = !rst_port_n && valid_equal && clk_side_equal && data_equal;

    // Let s8_event_valid differ only in reset, before its first clk edge
    assign invariant = clk_side_equal && data_equal && (reset_sync.reset_first || !reset_sync.reset_second)
        && (original.s7_field_valid == mutant.s7_field_valid)
        && (original.s7_event_valid == mutant.s7_event_valid)
        && (original.s8_field_valid == mutant.s8_field_valid)
        && (original.field_valid == mutant.field_valid)
        && (original.event_valid == mutant.event_valid)
        && (original.s7_event_second == mutant.s7_event_second)
        && (original.s8_event_second == mutant.s8_event_second)
        && (original.event_second == mutant.event_second)
        && (original.hit == mutant.hit)
        && ((original.s8_event_valid == mutant.s8_event_valid) || (!rst_n && !reset_sync.reset_first && mutant.s8_event_valid));

    // Agree on every valid bit and on the slot clock outside reset
    assign goal = !rst_n || (valid_equal && (busy_original == busy_mutant) && (slot_clk_original == slot_clk_mutant));

endmodule
