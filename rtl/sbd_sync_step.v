// Step select, step count and sync decision of stage 6
//
// This is the logic that the late change replaces, kept as a module of its
// own through synthesis (see the specification, Late change). Its inputs are
// the nets that revision B reads and its outputs the nets that it drives, so
// that ABC cannot fold the rest of stage 6 into it: the step adder and the
// count selects read only its outputs.

module sbd_sync_step (
    // The shift's size at the first falling edge
    input  wire [19:0] shift_size,

    // The first falling edge and its order against the sample point
    input  wire        fall_0,
    input  wire        point_late,
    input  wire        point_value,
    input  wire [2:0]  hard_sync_ok,
    input  wire [2:0]  resync_ok,

    output wire [7:0]  step_count,
    output wire        stepped,
    output wire        sync_before,
    output wire        sync
);

    wire        sync_after;

    // Order the first falling edge against the sample point
    assign sync_before = fall_0 & ~point_late & (hard_sync_ok[0] | resync_ok[0]);
    assign sync_after = fall_0 & point_late & (point_value ? (hard_sync_ok[2] | resync_ok[2]) : (hard_sync_ok[1] | resync_ok[1]));
    assign sync = sync_before | sync_after;

    // A shift of whole 16-sample steps below 4096 is applied to the counts by
    // the step adder, as revision B applies its jump width. Any other shift
    // is the whole error, which puts the phase at 0 on the edge, so the
    // counts are set directly.
    assign stepped = shift_size[19:12] == 8'd0 && shift_size[3:0] == 4'd0;

    // Count the shift in steps of 16 samples. With no edge in the word the
    // count is not used, and it is held at 0, so that each of its bits comes
    // from a gate of this module, which revision B replaces.
    assign step_count = shift_size[11:4] & {8{fall_0}};

endmodule
