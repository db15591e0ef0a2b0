// Integrated clock gating cell modelled as its latch and AND.
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable;

    always @*
        if (!CLK)
            enable = GATE | SCE;

    assign GCLK = CLK & enable;

endmodule
