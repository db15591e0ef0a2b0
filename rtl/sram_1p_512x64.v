// Single-port 512 x 64 SRAM with a bit-masked write.
module sram_1p_512x64 (
    input  wire        clk,
    input  wire        test_hold,
    input  wire        en,
    input  wire        write,
    input  wire [8:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] mask,
    output wire [63:0] rdata
);

    wire select = en & ~test_hold;
    wire write_select = select & write;
    wire read_select = select & ~write;

    RM_IHPSG13_1P_512x64_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (select),
        .A_WEN       (write_select),
        .A_REN       (read_select),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
