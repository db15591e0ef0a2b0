// Latch-based clock gate built on the library integrated gating cell.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // Escaped because cell is a Verilog keyword.
    sg13g2_slgcp_1 \cell  (
        .GCLK (gated_clk),
        .GATE (enable),
        .CLK  (clk),
        .SCE  (test_enable)
    );

endmodule
