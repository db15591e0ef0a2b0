// Two-port 512 x 32 SRAM with port A for reads and port B for writes.
module sram_2p_512x32 (
    input  wire        clk,
    input  wire        test_hold,
    input  wire        a_en,
    input  wire [8:0]  a_addr,
    output wire [31:0] a_rdata,
    input  wire        b_en,
    input  wire [8:0]  b_addr,
    input  wire [31:0] b_wdata,
    input  wire [31:0] b_mask
);

    wire a_select = a_en & ~test_hold;
    wire b_select = b_en & ~test_hold;

    // Port B output is unused because that port only writes.
    /* verilator lint_off PINCONNECTEMPTY */
    RM_IHPSG13_2P_512x32_c2_bm_bist macro (
        .A_CLK       (clk),
        .A_MEN       (a_select),
        .A_WEN       (1'b0),
        .A_REN       (a_select),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_rdata),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_select),
        .B_WEN       (b_select),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        (b_mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
