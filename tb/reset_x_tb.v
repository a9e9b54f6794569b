`timescale 1ns/1ps

// Control outputs after reset

module reset_x_tb;

    reg          clk;
    reg          ring_clk;
    reg          rst_n;
    reg          ring_rst_n;
    reg  [159:0] sample_data;
    reg          rec_ready;
    reg          ring_din;
    reg          ring_upd;
    wire         trig_valid;
    wire [2:0]   trig_pos;
    wire [3:0]   trig_slot;
    wire [31:0]  rec_data;
    wire         rec_valid;
    wire         ring_dout;
    wire [5:0]   scan_out;

    integer      checks;
    integer      unknown;
    integer      triggers;
    integer      records;
    integer      i;
    integer      k;

    reg  [47:0]  frame [0:4];

    sbd dut (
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
        .scan_in     (6'd0),
        .scan_out    (scan_out)
    );

    // Look at the control outputs once
    task look;
        input [8*32-1:0] when;
        begin
            checks = checks + 1;
            if (^{trig_valid, trig_pos, trig_slot, rec_valid, ring_dout} === 1'bx) begin
                unknown = unknown + 1;
                if (unknown <= 5)
                    $display("reset_x: unknown output %0s: trig_valid %b trig_pos %b trig_slot %b rec_valid %b ring_dout %b",
                             when, trig_valid, trig_pos, trig_slot, rec_valid, ring_dout);
            end
        end
    endtask

    // Shift the five frames in, slot 0 first, and pulse ring_upd
    task ring_update;
        integer n;
        integer b;
        begin
            for (n = 0; n < 5; n = n + 1) begin
                for (b = 0; b < 48; b = b + 1) begin
                    @(negedge ring_clk);
                    ring_din = frame[n][b];
                    ring_upd = 1'b0;
                end
            end
            @(negedge ring_clk);
            ring_din = 1'b0;
            ring_upd = 1'b1;
            @(negedge ring_clk);
            ring_upd = 1'b0;
        end
    endtask

    // One UART character 0x41 on line 0, 16 samples per bit
    task uart_char;
        reg [9:0] bits;
        integer   b;
        begin
            bits = {1'b1, 8'h41, 1'b0};
            for (b = 0; b < 10; b = b + 1) begin
                @(negedge clk);
                sample_data[7:0] = {8{bits[b]}};
                @(negedge clk);
            end
        end
    endtask

    always #3.636 clk = ~clk;

    // Keep ring_clk edges off the clk edges
    initial begin
        #5.001;
        forever #10 ring_clk = ~ring_clk;
    end

    // Look in the middle of every clk cycle once reset has been applied
    always @(negedge clk) begin
        if (checks > 0)
            look("after reset");
        if (trig_valid === 1'b1)
            triggers = triggers + 1;
        if ((rec_valid === 1'b1) && (rec_ready === 1'b1))
            records = records + 1;
    end

    initial begin
        checks = 0;
        unknown = 0;
        triggers = 0;
        records = 0;
        clk = 1'b0;
        ring_clk = 1'b0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        sample_data = {160{1'b1}};
        rec_ready = 1'b1;
        ring_din = 1'b0;
        ring_upd = 1'b0;

        // Both resets asserted between clock edges
        #1.0;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #0.5;
        look("at reset assertion");
        $display("reset_x: resets asserted");
        repeat (8) @(negedge clk);
        ring_rst_n = 1'b1;
        rst_n = 1'b1;
        $display("reset_x: resets released");
        repeat (400) @(negedge clk);

        // Configure slot 0 for UART with a pattern for 0x41 and enable it
        $display("reset_x: loading slot 0 over the ring");
        for (k = 0; k < 6; k = k + 1) begin
            for (i = 0; i < 5; i = i + 1)
                frame[i] = 48'd0;
            case (k)
                0: frame[0] = {2'd1, 6'd0, 8'd1, 32'h0000_0084};
                1: frame[0] = {2'd1, 6'd0, 8'd2, 32'h0000_0000};
                2: frame[0] = {2'd1, 6'd0, 8'd3, 32'd16};
                3: frame[0] = {2'd1, 6'd0, 8'd4, 32'd8};
                4: frame[0] = {2'd2, 6'd0, 8'd0, 16'h01FF, 16'h0041};
                default: frame[0] = {2'd1, 6'd0, 8'd0, 32'd1};
            endcase
            ring_update;
        end
        repeat (200) @(negedge clk);

        // Traffic that hits and writes records
        $display("reset_x: traffic");
        for (k = 0; k < 4; k = k + 1) begin
            uart_char;
            repeat (40) @(negedge clk);
        end
        repeat (100) @(negedge clk);

        // Reset again in mid-traffic
        fork
            uart_char;
            begin
                repeat (7) @(negedge clk);
                #1.0;
                rst_n = 1'b0;
                ring_rst_n = 1'b0;
                #0.5;
                look("at the second reset");
            end
        join
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (100) @(negedge clk);

        $display("reset_x: %0d looks, %0d unknown, %0d triggers, %0d records", checks, unknown, triggers, records);
        if ((unknown == 0) && (triggers > 0) && (records > 0))
            $display("reset_x: PASS");
        else
            $display("reset_x: FAIL");
        $finish;
    end

endmodule
