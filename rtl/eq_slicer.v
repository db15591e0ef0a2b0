// Nearest constellation level on one axis, ties toward the larger level.
module eq_slicer (
    input  wire [1:0]  modulation,
    input  wire        q_axis,
    input  wire [15:0] value,
    output reg  [15:0] level
);

    wire signed [15:0] y = value;

    // THRESHOLDS
    wire at_least_neg15360 = y >= -16'sd15360;
    wire at_least_neg10240 = y >= -16'sd10240;
    wire at_least_neg5120 = y >= -16'sd5120;
    wire at_least_zero = y >= 16'sd0;
    wire at_least_5120 = y >= 16'sd5120;
    wire at_least_10240 = y >= 16'sd10240;
    wire at_least_15360 = y >= 16'sd15360;

    reg [2:0] index16;
    reg [2:0] index64;

    always @(*) begin
        index16 = {2'd0, at_least_neg10240} + {2'd0, at_least_zero} + {2'd0, at_least_10240};
        index64 = {2'd0, at_least_neg15360} + {2'd0, at_least_neg10240} + {2'd0, at_least_neg5120}
                + {2'd0, at_least_zero} + {2'd0, at_least_5120} + {2'd0, at_least_10240}
                + {2'd0, at_least_15360};
        case (modulation)
            2'd0: begin
                if (q_axis)
                    level = 16'd0;
                else if (at_least_zero)
                    level = 16'd16384;
                else
                    level = -16'sd16384;
            end
            2'd1: begin
                if (at_least_zero)
                    level = 16'd11584;
                else
                    level = -16'sd11584;
            end
            2'd2: begin
                case (index16)
                    3'd0: level = -16'sd15360;
                    3'd1: level = -16'sd5120;
                    3'd2: level = 16'd5120;
                    default: level = 16'd15360;
                endcase
            end
            default: begin
                case (index64)
                    3'd0: level = -16'sd17920;
                    3'd1: level = -16'sd12800;
                    3'd2: level = -16'sd7680;
                    3'd3: level = -16'sd2560;
                    3'd4: level = 16'd2560;
                    3'd5: level = 16'd7680;
                    3'd6: level = 16'd12800;
                    default: level = 16'd17920;
                endcase
            end
        endcase
    end

endmodule
