// Cyclic lane rotation between posterior word order and row order.
module ldpc_rotate #(
    parameter LANES   = 8,
    parameter WIDTH   = 8,
    parameter INVERSE = 0     // 0: word lanes to rows, 1: rows to word lanes
) (
    input  wire [2:0]             amount,
    input  wire [LANES*WIDTH-1:0] data_in,
    output wire [LANES*WIDTH-1:0] data_out
);

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gen_lane
            reg [WIDTH-1:0] value;
            integer step;

            always @(*) begin
                value = {WIDTH{1'b0}};
                for (step = 0; step < LANES; step = step + 1) begin
                    if ({29'd0, amount} == step) begin
                        if (INVERSE != 0)
                            value = value | data_in[((lane + LANES - step) % LANES)*WIDTH +: WIDTH];
                        else
                            value = value | data_in[((lane + step) % LANES)*WIDTH +: WIDTH];
                    end
                end
            end

            assign data_out[lane*WIDTH +: WIDTH] = value;
        end
    endgenerate

endmodule
