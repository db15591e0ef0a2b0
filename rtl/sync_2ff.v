// Two-flop synchronizer for a single-bit signal from another clock domain.
module sync_2ff #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    reg stage1_reg;
    reg stage2_reg;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_reg <= RESET_VALUE;
            stage2_reg <= RESET_VALUE;
        end else begin
            stage1_reg <= d;
            stage2_reg <= stage1_reg;
        end
    end

    assign q = stage2_reg;

endmodule
