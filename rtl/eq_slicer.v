// Nearest constellation level on one axis, ties toward the larger level, and the error to it.
module eq_slicer (
    input  wire [1:0]  modulation,
    input  wire        q_axis,
    input  wire        probe,
    input  wire        reference_negative,
    input  wire [15:0] value,
    output reg  [15:0] level,
    output reg  [15:0] error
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

    // ERROR TO EVERY LEVEL
    // The error to each candidate level is formed alongside the thresholds and only selected after them, so the
    // subtraction and its saturation stay off the comparator path.
    function automatic [15:0] error_to;
        input signed [16:0] target;
        input signed [15:0] sample;
        reg signed [16:0] difference;
        begin
            difference = target - {sample[15], sample};
            if (difference[16] != difference[15])
                error_to = difference[16] ? 16'h8000 : 16'h7fff;
            else
                error_to = difference[15:0];
        end
    endfunction

    wire [15:0] error_zero = error_to(17'sd0, y);
    wire [15:0] error_pos16384 = error_to(17'sd16384, y);
    wire [15:0] error_neg16384 = error_to(-17'sd16384, y);
    wire [15:0] error_pos11584 = error_to(17'sd11584, y);
    wire [15:0] error_neg11584 = error_to(-17'sd11584, y);
    wire [15:0] error_pos15360 = error_to(17'sd15360, y);
    wire [15:0] error_pos5120 = error_to(17'sd5120, y);
    wire [15:0] error_neg5120 = error_to(-17'sd5120, y);
    wire [15:0] error_neg15360 = error_to(-17'sd15360, y);
    wire [15:0] error_pos17920 = error_to(17'sd17920, y);
    wire [15:0] error_pos12800 = error_to(17'sd12800, y);
    wire [15:0] error_pos7680 = error_to(17'sd7680, y);
    wire [15:0] error_pos2560 = error_to(17'sd2560, y);
    wire [15:0] error_neg2560 = error_to(-17'sd2560, y);
    wire [15:0] error_neg7680 = error_to(-17'sd7680, y);
    wire [15:0] error_neg12800 = error_to(-17'sd12800, y);
    wire [15:0] error_neg17920 = error_to(-17'sd17920, y);

    // SELECTION
    reg [2:0] index16;
    reg [2:0] index64;

    always @(*) begin
        index16 = {2'd0, at_least_neg10240} + {2'd0, at_least_zero} + {2'd0, at_least_10240};
        index64 = {2'd0, at_least_neg15360} + {2'd0, at_least_neg10240} + {2'd0, at_least_neg5120}
                + {2'd0, at_least_zero} + {2'd0, at_least_5120} + {2'd0, at_least_10240}
                + {2'd0, at_least_15360};
        if (probe) begin
            if (q_axis) begin
                level = 16'd0;
                error = error_zero;
            end else if (reference_negative) begin
                level = -16'sd16384;
                error = error_neg16384;
            end else begin
                level = 16'd16384;
                error = error_pos16384;
            end
        end else begin
            case (modulation)
                2'd0: begin
                    if (q_axis) begin
                        level = 16'd0;
                        error = error_zero;
                    end else if (at_least_zero) begin
                        level = 16'd16384;
                        error = error_pos16384;
                    end else begin
                        level = -16'sd16384;
                        error = error_neg16384;
                    end
                end
                2'd1: begin
                    if (at_least_zero) begin
                        level = 16'd11584;
                        error = error_pos11584;
                    end else begin
                        level = -16'sd11584;
                        error = error_neg11584;
                    end
                end
                2'd2: begin
                    case (index16)
                        3'd0: begin level = -16'sd15360; error = error_neg15360; end
                        3'd1: begin level = -16'sd5120; error = error_neg5120; end
                        3'd2: begin level = 16'd5120; error = error_pos5120; end
                        default: begin level = 16'd15360; error = error_pos15360; end
                    endcase
                end
                default: begin
                    case (index64)
                        3'd0: begin level = -16'sd17920; error = error_neg17920; end
                        3'd1: begin level = -16'sd12800; error = error_neg12800; end
                        3'd2: begin level = -16'sd7680; error = error_neg7680; end
                        3'd3: begin level = -16'sd2560; error = error_neg2560; end
                        3'd4: begin level = 16'd2560; error = error_pos2560; end
                        3'd5: begin level = 16'd7680; error = error_pos7680; end
                        3'd6: begin level = 16'd12800; error = error_pos12800; end
                        default: begin level = 16'd17920; error = error_pos17920; end
                    endcase
                end
            endcase
        end
    end

endmodule
