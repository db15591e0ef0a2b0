// LMS lane that updates one complex tap per cycle and writes it back to the tap memory.
module eq_lms_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        operand_valid,
    input  wire        operand_feedback,   // 1 for a feedback tap
    input  wire [8:0]  operand_address,
    input  wire        operand_probe,      // step size 2^-20 instead of 2^-22
    input  wire [31:0] operand_tap,
    input  wire [31:0] operand_data,
    input  wire [31:0] operand_error,

    output reg         write_feedforward,
    output reg         write_feedback,
    output reg  [8:0]  write_address,
    output reg  [31:0] write_data
);

    // PIPELINE CONTROL
    reg        op_valid;
    reg [5:0]   stage_valid;
    reg [4:0]   stage_feedback;
    reg [4:0]   stage_probe;
    reg [44:0]  stage_address;
    reg [159:0] stage_tap;

    wire busy = operand_valid | op_valid | (|stage_valid);
    wire lane_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // OPERANDS
    reg        op_feedback;
    reg        op_probe;
    reg [8:0]  op_address;
    reg [31:0] op_tap;
    reg [31:0] op_data;
    reg [31:0] op_error;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_feedback <= 1'b0;
            op_probe <= 1'b0;
            op_address <= 9'd0;
            op_tap <= 32'd0;
            op_data <= 32'd0;
            op_error <= 32'd0;
        end else begin
            op_valid <= operand_valid;
            op_feedback <= operand_feedback;
            op_probe <= operand_probe;
            op_address <= operand_address;
            op_tap <= operand_tap;
            op_data <= operand_data;
            op_error <= operand_error;
        end
    end

    // Stages 0 to 2 are the multiplier, 3 and 4 the sum, 5 the tap update.
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 6'd0;
            stage_feedback <= 5'd0;
            stage_probe <= 5'd0;
            stage_address <= 45'd0;
            stage_tap <= 160'd0;
        end else begin
            stage_valid <= {stage_valid[4:0], op_valid};
            stage_feedback <= {stage_feedback[3:0], op_feedback};
            stage_probe <= {stage_probe[3:0], op_probe};
            stage_address <= {stage_address[35:0], op_address};
            stage_tap <= {stage_tap[127:0], op_tap};
        end
    end

    // PRODUCTS WITH CONJUGATE DATA
    wire signed [31:0] error_i_data_i;
    wire signed [31:0] error_q_data_q;
    wire signed [31:0] error_q_data_i;
    wire signed [31:0] error_i_data_q;

    eq_multiplier u_mult_ii (.clk(lane_clk), .rst_n(rst_n), .a(op_error[31:16]), .b(op_data[31:16]), .product(error_i_data_i));
    eq_multiplier u_mult_qq (.clk(lane_clk), .rst_n(rst_n), .a(op_error[15:0]), .b(op_data[15:0]), .product(error_q_data_q));
    eq_multiplier u_mult_qi (.clk(lane_clk), .rst_n(rst_n), .a(op_error[15:0]), .b(op_data[31:16]), .product(error_q_data_i));
    eq_multiplier u_mult_iq (.clk(lane_clk), .rst_n(rst_n), .a(op_error[31:16]), .b(op_data[15:0]), .product(error_i_data_q));

    // SUM WITH ROUNDING CONSTANT
    // Only bits 33:20 of the 34-bit sums are used. The low 20 bits are added first
    // and their two carry bits join the upper part in the next stage.
    wire [19:0] half_low = stage_probe[2] ? 20'd524288 : 20'd0;
    wire [13:0] half_high = stage_probe[2] ? 14'd0 : 14'd2;
    wire [31:0] negated_i_data_q = ~error_i_data_q;

    wire [21:0] low_i = {2'd0, error_i_data_i[19:0]} + {2'd0, error_q_data_q[19:0]} + {2'd0, half_low};
    wire [21:0] low_q = {2'd0, error_q_data_i[19:0]} + {2'd0, negated_i_data_q[19:0]} + {2'd0, half_low} + 22'd1;
    wire [13:0] high_i = {{2{error_i_data_i[31]}}, error_i_data_i[31:20]} + {{2{error_q_data_q[31]}}, error_q_data_q[31:20]} + half_high;
    wire [13:0] high_q = {{2{error_q_data_i[31]}}, error_q_data_i[31:20]} + {{2{negated_i_data_q[31]}}, negated_i_data_q[31:20]} + half_high;
    wire unused_low_bits = ^{low_i[19:0], low_q[19:0]};

    reg  [13:0] partial_i;
    reg  [13:0] partial_q;
    reg  [1:0]  carry_i;
    reg  [1:0]  carry_q;
    reg  [13:0] sum_i;
    reg  [13:0] sum_q;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_i <= 14'd0;
            partial_q <= 14'd0;
            carry_i <= 2'd0;
            carry_q <= 2'd0;
            sum_i <= 14'd0;
            sum_q <= 14'd0;
        end else begin
            partial_i <= high_i;
            partial_q <= high_q;
            carry_i <= low_i[21:20];
            carry_q <= low_q[21:20];
            sum_i <= partial_i + {12'd0, carry_i};
            sum_q <= partial_q + {12'd0, carry_q};
        end
    end

    // TAP UPDATE
    wire signed [13:0] step_i = stage_probe[4] ? sum_i : {{2{sum_i[13]}}, sum_i[13:2]};
    wire signed [13:0] step_q = stage_probe[4] ? sum_q : {{2{sum_q[13]}}, sum_q[13:2]};
    wire signed [15:0] old_i = stage_tap[159:144];
    wire signed [15:0] old_q = stage_tap[143:128];
    wire signed [16:0] new_i = {old_i[15], old_i} + {{3{step_i[13]}}, step_i};
    wire signed [16:0] new_q = {old_q[15], old_q} + {{3{step_q[13]}}, step_q};

    function automatic [15:0] saturate17;
        input signed [16:0] value;
        begin
            if (value[16] != value[15])
                saturate17 = value[16] ? 16'h8000 : 16'h7fff;
            else
                saturate17 = value[15:0];
        end
    endfunction

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_feedforward <= 1'b0;
            write_feedback <= 1'b0;
            write_address <= 9'd0;
            write_data <= 32'd0;
        end else begin
            write_feedforward <= stage_valid[4] & ~stage_feedback[4];
            write_feedback <= stage_valid[4] & stage_feedback[4];
            write_address <= stage_address[44:36];
            write_data <= {saturate17(new_i), saturate17(new_q)};
        end
    end

endmodule
