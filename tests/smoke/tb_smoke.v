// Top-level smoke test

`timescale 1ns/1ps

module tb_smoke;

    localparam SLOTS = 4;
    localparam SEGMENTS = SLOTS + 1;
    localparam RING_BITS = 48 * SEGMENTS;

    // Serial line under test, UART at 16 samples per bit
    localparam LINE = 3;
    localparam BIT_LEN = 16;
    localparam SAMPLE_PT = 8;
    localparam BYTE = 8'h55;

    // The stop bit is sampled at SAMPLE_PT and the filter delays it by one sample
    localparam IDLE_BITS = 16;
    localparam FIELD_WORD = ((IDLE_BITS + 9) * BIT_LEN + SAMPLE_PT + 1) / 8;

    reg               clk = 1'b0;
    reg               rst_n = 1'b0;
    reg  [159:0]      sample_data = {160{1'b1}};
    wire              trig_valid;
    wire [2:0]        trig_pos;
    wire [SLOTS-1:0]  trig_slot;
    wire [31:0]       rec_data;
    wire              rec_valid;
    reg               rec_ready = 1'b1;
    reg               ring_clk = 1'b0;
    reg               ring_rst_n = 1'b0;
    reg               ring_din = 1'b0;
    reg               ring_upd = 1'b0;
    wire              ring_dout;
    wire [SLOTS+1:0]  scan_out;

    sbd #(
        .SLOTS (SLOTS)
    ) u_dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .sample_data (sample_data),
        .trig_valid  (trig_valid),
        .trig_pos    (trig_pos),
        .trig_slot   (trig_slot),
        .rec_data    (rec_data),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_din    (ring_din),
        .ring_upd    (ring_upd),
        .ring_dout   (ring_dout),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     ({(SLOTS + 2){1'b0}}),
        .scan_out    (scan_out)
    );

    // Clocks
    always #3.636 clk = ~clk;
    always #10.0 ring_clk = ~ring_clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Ring frames in chain order, index 0 is the global segment
    reg  [47:0] frame [0:SEGMENTS-1];
    reg  [47:0] status [0:SEGMENTS-1];
    integer     errors = 0;
    integer     checks = 0;

    // Segment number of each chain position for 4 slots
    function integer chain_segment;
        input integer position;
        begin
            case (position)
                0: chain_segment = 0;
                1: chain_segment = 3;
                2: chain_segment = 4;
                3: chain_segment = 2;
                default: chain_segment = 1;
            endcase
        end
    endfunction

    // Shift every frame in, last segment first, and collect the status frames
    task ring_shift;
        integer position;
        integer b;
        begin
            for (position = SEGMENTS - 1; position >= 0; position = position - 1) begin
                for (b = 0; b < 48; b = b + 1) begin
                    status[chain_segment(position)][b] = ring_dout;
                    ring_din = frame[chain_segment(position)][b];
                    @(negedge ring_clk);
                end
            end
        end
    endtask

    task ring_update;
        begin
            ring_upd = 1'b1;
            @(negedge ring_clk);
            ring_upd = 1'b0;
        end
    endtask

    task clear_frames;
        integer s;
        begin
            for (s = 0; s < SEGMENTS; s = s + 1) begin
                frame[s] = 48'd0;
            end
        end
    endtask

    function [47:0] config_frame;
        input [7:0]  addr;
        input [31:0] data;
        begin
            config_frame = {2'd1, 6'd0, addr, data};
        end
    endfunction

    function [47:0] pattern_frame;
        input [7:0]  index;
        input [15:0] mask;
        input [15:0] pattern;
        begin
            pattern_frame = {2'd2, 6'd0, index, mask, pattern};
        end
    endfunction

    // Read every status frame with no-operation frames
    task read_status;
        begin
            clear_frames;
            ring_shift;
            ring_update;
            clear_frames;
            ring_shift;
        end
    endtask

    // Load the frames into the slots named by a mask and wait for the outcome
    task slot_write;
        input [SLOTS-1:0] slots;
        input [47:0]      value;
        integer           n;
        begin
            clear_frames;
            for (n = 0; n < SLOTS; n = n + 1) begin
                if (slots[n]) begin
                    frame[n + 1] = value;
                end
            end
            ring_shift;
            ring_update;
            read_status;
            for (n = 0; n < SLOTS; n = n + 1) begin
                if (slots[n]) begin
                    checks = checks + 1;
                    if (status[n + 1][2:0] != 3'd1) begin
                        errors = errors + 1;
                        $display("FAIL ring write %h: slot %0d status %0d", value, n, status[n + 1][2:0]);
                    end
                end
            end
            $display("ring write %h to slots %b done", value, slots);
        end
    endtask

    // Drive the serial line, one sample per bit position
    reg  [4095:0] line_samples;
    integer       sample_count;

    task add_bits;
        input integer value;
        input integer samples;
        integer i;
        begin
            for (i = 0; i < samples; i = i + 1) begin
                line_samples[sample_count] = value[0];
                sample_count = sample_count + 1;
            end
        end
    endtask

    integer word;
    integer s;
    integer field_cycle;

    task play_line;
        begin
            for (word = 0; word < sample_count / 8; word = word + 1) begin
                @(negedge clk);
                if (word == FIELD_WORD) begin
                    field_cycle = cycle;
                end
                for (s = 0; s < 8; s = s + 1) begin
                    sample_data[8 * LINE + s] = line_samples[8 * word + s];
                end
            end
            @(negedge clk);
            sample_data = {160{1'b1}};
        end
    endtask

    // Watch the ports
    integer triggers = 0;
    integer records = 0;
    reg     x_seen = 1'b0;
    reg     latency_wrong = 1'b0;
    reg     slot_wrong = 1'b0;

    always @(posedge clk) begin
        if (rst_n) begin
            if ((^{trig_valid, trig_pos, trig_slot, rec_valid}) === 1'bx) begin
                x_seen <= 1'b1;
            end
            if (trig_valid) begin
                triggers = triggers + 1;
                $display("cycle %0d: trigger slot %b pos %0d, latency %0d", cycle, trig_slot, trig_pos, cycle - field_cycle);
                if (cycle - field_cycle != 11) begin
                    latency_wrong <= 1'b1;
                end
                if (trig_slot != 4'b0001) begin
                    slot_wrong <= 1'b1;
                end
            end
            if (rec_valid && rec_ready) begin
                records = records + 1;
                $display("cycle %0d: record %h (slot %0d kind %0d hit %0d index %0d word %h)", cycle, rec_data, rec_data[31:29], rec_data[28:27], rec_data[26], rec_data[23:16], rec_data[15:0]);
            end
        end
    end

    integer seg;
    integer tries;

    initial begin
        $display("smoke: reset");
        repeat (10) @(posedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);

        // Wait for main ready in every segment
        $display("smoke: waiting for main ready");
        tries = 0;
        read_status;
        while (!(status[0][4] & status[1][4] & status[2][4] & status[3][4] & status[4][4]) && tries < 10) begin
            read_status;
            tries = tries + 1;
        end
        checks = checks + 1;
        if (tries == 10) begin
            errors = errors + 1;
            $display("FAIL main ready never rose");
        end
        for (seg = 0; seg < SEGMENTS; seg = seg + 1) begin
            $display("segment %0d status %h", seg, status[seg][11:0]);
        end

        // Configure every slot for UART, 8 data bits, one stop bit, records on
        // Only slot 0 gets a pattern, so the others must keep the never-hit entries of the sweep.
        $display("smoke: loading the slots");
        slot_write(4'b1111, config_frame(8'd1, 32'h0000_0084));
        slot_write(4'b1111, config_frame(8'd2, LINE));
        slot_write(4'b1111, config_frame(8'd3, BIT_LEN));
        slot_write(4'b1111, config_frame(8'd4, SAMPLE_PT));
        slot_write(4'b0001, pattern_frame(8'd0, 16'hFFFF, {8'd0, BYTE}));
        slot_write(4'b1111, config_frame(8'd0, 32'd1));

        // A configuration write to an enabled slot is refused
        clear_frames;
        frame[1] = config_frame(8'd3, 32'd32);
        ring_shift;
        ring_update;
        read_status;
        checks = checks + 1;
        if (status[1][2:0] != 3'd5) begin
            errors = errors + 1;
            $display("FAIL write to an enabled slot gave status %0d", status[1][2:0]);
        end else begin
            $display("write to an enabled slot refused");
        end

        // Idle, one character, then a gap long enough for the END record
        $display("smoke: sending 0x%h on line %0d", BYTE, LINE);
        sample_count = 0;
        add_bits(1, IDLE_BITS * BIT_LEN);
        add_bits(0, BIT_LEN);
        for (s = 0; s < 8; s = s + 1) begin
            add_bits(BYTE >> s, BIT_LEN);
        end
        add_bits(1, BIT_LEN);
        add_bits(1, 12 * BIT_LEN);
        play_line;
        repeat (40) @(posedge clk);

        $display("smoke: %0d triggers, %0d records", triggers, records);
        checks = checks + 1;
        if (x_seen) begin
            errors = errors + 1;
            $display("FAIL unknown value on a control output after reset");
        end
        checks = checks + 1;
        if (triggers != 1 || latency_wrong || slot_wrong) begin
            errors = errors + 1;
            $display("FAIL expected one trigger of slot 0, 11 cycles after its word");
        end
        checks = checks + 1;
        if (records != 2 * SLOTS) begin
            errors = errors + 1;
            $display("FAIL expected a FIELD and an END record from every slot");
        end
        $display("smoke: %0d passed, %0d failed", checks - errors, errors);
        $finish;
    end

    // Stop a run that hangs
    initial begin
        #5000000;
        $display("FAIL time-out");
        $display("smoke: %0d passed, %0d failed", checks - errors, errors + 1);
        $finish;
    end

endmodule
