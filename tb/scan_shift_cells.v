// Scan flops with output delay
`timescale 1ns/10ps

// The kit's flop models switch Q with no delay, and the netlist's clock buffers have none either, so a flop on a
// deeper branch of the tree would capture its neighbour's new value. Delay Q by 1 ns to keep each link to one bit.

module scan_shift_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);

    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    wire q_cell;

    sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

    assign #1 Q = q_cell;

endmodule

module scan_shift_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);

    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    wire q_cell;

    sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));

    assign #1 Q = q_cell;

endmodule
