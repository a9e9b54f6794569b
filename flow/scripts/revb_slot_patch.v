// Revision B patch of one slot

module revb_slot_patch (
    input  wire [19:0] shift_size,
    input  wire        fall_0,
    input  wire        point_late,
    input  wire        point_value,
    input  wire [2:0]  hard_sync_ok,
    input  wire [2:0]  resync_ok,
    input  wire [7:0]  sjw,
    input  wire        config_write,
    input  wire [7:0]  command_addr,
    input  wire [7:0]  command_data,
    output wire        stepped,
    output wire        sync_before,
    output wire        sync,
    output wire [7:0]  sjw_next
);

    // Replace the late change's boundary
    // Its step count is the jump-width register itself, so that output is left open here.
    sbd_sync_step u_sync_step (
        .shift_size   (shift_size),
        .fall_0       (fall_0),
        .point_late   (point_late),
        .point_value  (point_value),
        .hard_sync_ok (hard_sync_ok),
        .resync_ok    (resync_ok),
        .sjw          (sjw),
        .step_count   (),
        .stepped      (stepped),
        .sync_before  (sync_before),
        .sync         (sync)
    );

    // Load the jump width on a configuration write to address 5
    assign sjw_next = (config_write && command_addr == 8'd5) ? command_data[7:0] : sjw;

endmodule
