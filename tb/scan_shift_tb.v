// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

    localparam CHAINS = 6;
    localparam HISTORY = 8192;
    localparam PERIOD = 40.0;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;
    reg scan_en = 1'b1;
    reg test_mode = 1'b1;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    wire rec_valid;
    wire ring_dout;
    wire trig_valid;
    wire [31:0] rec_data;
    wire [2:0] trig_pos;
    wire [3:0] trig_slot;

    sbd dut (
        .clk         (clk),
        .rec_ready   (1'b0),
        .rec_valid   (rec_valid),
        .ring_clk    (ring_clk),
        .ring_din    (1'b0),
        .ring_dout   (ring_dout),
        .ring_rst_n  (ring_rst_n),
        .ring_upd    (1'b0),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .trig_valid  (trig_valid),
        .rec_data    (rec_data),
        .sample_data (160'd0),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .trig_pos    (trig_pos),
        .trig_slot   (trig_slot)
    );

    // Both domains shift at the scan period, in phase
    always #(PERIOD / 2) clk = ~clk;
    always #(PERIOD / 2) ring_clk = ~ring_clk;

    integer length [0:CHAINS-1];
    integer seen_at [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    reg [HISTORY-1:0] sent [0:CHAINS-1];
    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer seed;
    integer value;
    integer failed;
    reg bit_in;
    reg expected;

    initial begin
        seed = 1;
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("scan_shift: no length for chain %0d", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            length[chain] = value;
            if (value > longest) longest = value;
            seen_at[chain] = -1;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
        cycles = 3 * longest + 64;
        if (cycles > HISTORY) begin
            $display("scan_shift: chains of %0d flops exceed the history of %0d bits", longest, HISTORY);
            $display("SCAN SHIFT FAIL");
            $finish;
        end

        // Reset both domains with the shift already on
        // test_mode hands every flop's reset to the ports, so the synchronizers are bypassed.
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (2) @(negedge clk);
        $display("scan_shift: resets released, shifting %0d cycles", cycles);

        // Flush zeros, walk a one through, then shift random bits
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= length[chain]) begin
                    expected = sent[chain][cycle - length[chain]];
                    if (seen_at[chain] < 0 && scan_out[chain] === 1'b1) begin
                        seen_at[chain] = cycle;
                        $display("scan_shift: chain %0d, walking one out after %0d cycles", chain, cycle - length[chain]);
                    end
                    if (scan_out[chain] !== expected) begin
                        if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
                if (cycle < length[chain])
                    bit_in = 1'b0;
                else if (cycle == length[chain])
                    bit_in = 1'b1;
                else if (cycle <= 2 * length[chain])
                    bit_in = 1'b0;
                else
                    bit_in = $random(seed);
                sent[chain][cycle] = bit_in;
                scan_in[chain] = bit_in;
            end
            if (cycle % 500 == 499)
                $display("scan_shift: cycle %0d of %0d", cycle + 1, cycles);
        end

        // Report each chain
        failed = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0 && seen_at[chain] == 2 * length[chain]) begin
                $display("scan_shift: chain %0d, %0d flops, %0d bits out unchanged, pass",
                         chain, length[chain], cycles - length[chain]);
            end else begin
                failed = failed + 1;
                if (seen_at[chain] < 0)
                    $display("scan_shift: chain %0d, walking one never out", chain);
                $display("scan_shift: chain %0d, %0d flops, %0d of %0d bits wrong from cycle %0d, FAIL",
                         chain, length[chain], mismatches[chain], cycles - length[chain], first_mismatch[chain]);
            end
        end
        if (failed == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
