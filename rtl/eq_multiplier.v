// Signed 16 x 16 multiplier in three register stages.
module eq_multiplier (
    input  wire               clk,
    input  wire               rst_n,
    input  wire signed [15:0] a,
    input  wire signed [15:0] b,
    output reg  signed [31:0] product
);

    // NIBBLE PRODUCTS
    wire signed [19:0] nibble0 = a * $signed({1'b0, b[3:0]});
    wire signed [19:0] nibble1 = a * $signed({1'b0, b[7:4]});
    wire signed [19:0] nibble2 = a * $signed({1'b0, b[11:8]});
    wire signed [19:0] nibble3 = a * $signed(b[15:12]);

    reg signed [19:0] nibble0_reg;
    reg signed [19:0] nibble1_reg;
    reg signed [19:0] nibble2_reg;
    reg signed [19:0] nibble3_reg;

    // BYTE PRODUCTS
    wire signed [19:0] low_upper = {{4{nibble0_reg[19]}}, nibble0_reg[19:4]} + nibble1_reg;
    wire signed [19:0] high_upper = {{4{nibble2_reg[19]}}, nibble2_reg[19:4]} + nibble3_reg;

    reg signed [23:0] low_reg;             // a * b[7:0]
    reg signed [23:0] high_reg;            // a * b[15:8]

    // FINAL SUM
    wire signed [23:0] product_upper = {{8{low_reg[23]}}, low_reg[23:8]} + high_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nibble0_reg <= 20'sd0;
            nibble1_reg <= 20'sd0;
            nibble2_reg <= 20'sd0;
            nibble3_reg <= 20'sd0;
            low_reg <= 24'sd0;
            high_reg <= 24'sd0;
            product <= 32'sd0;
        end else begin
            nibble0_reg <= nibble0;
            nibble1_reg <= nibble1;
            nibble2_reg <= nibble2;
            nibble3_reg <= nibble3;
            low_reg <= {low_upper, nibble0_reg[3:0]};
            high_reg <= {high_upper, nibble2_reg[3:0]};
            product <= {product_upper, low_reg[7:0]};
        end
    end

endmodule
