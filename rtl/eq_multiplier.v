// Signed 16 x 16 multiplier split into two register stages.
module eq_multiplier (
    input  wire               clk,
    input  wire               rst_n,
    input  wire signed [15:0] a,
    input  wire signed [15:0] b,
    output reg  signed [31:0] product
);

    reg signed [24:0] low_reg;
    reg signed [23:0] high_reg;

    // PARTIAL PRODUCTS
    wire signed [8:0]  b_low = {1'b0, b[7:0]};
    wire signed [7:0]  b_high = b[15:8];
    wire signed [24:0] low = a * b_low;
    wire signed [23:0] high = a * b_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_reg <= 25'sd0;
            high_reg <= 24'sd0;
            product <= 32'sd0;
        end else begin
            low_reg <= low;
            high_reg <= high;
            product <= {high_reg, 8'd0} + {{7{low_reg[24]}}, low_reg};
        end
    end

endmodule
