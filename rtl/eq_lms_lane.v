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
    reg [3:0]  stage_valid;
    reg [2:0]  stage_feedback;
    reg [2:0]  stage_probe;
    reg [26:0] stage_address;
    reg [95:0] stage_tap;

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

    // Stage 0 and 1 are the multiplier, 2 the sum, 3 the tap update.
    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
            stage_feedback <= 3'd0;
            stage_probe <= 3'd0;
            stage_address <= 27'd0;
            stage_tap <= 96'd0;
        end else begin
            stage_valid <= {stage_valid[2:0], op_valid};
            stage_feedback <= {stage_feedback[1:0], op_feedback};
            stage_probe <= {stage_probe[1:0], op_probe};
            stage_address <= {stage_address[17:0], op_address};
            stage_tap <= {stage_tap[63:0], op_tap};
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
    wire signed [33:0] half_step = stage_probe[1] ? 34'sd524288 : 34'sd2097152;
    wire signed [33:0] sum_i_next = {{2{error_i_data_i[31]}}, error_i_data_i} + {{2{error_q_data_q[31]}}, error_q_data_q} + half_step;
    wire signed [33:0] sum_q_next = {{2{error_q_data_i[31]}}, error_q_data_i} - {{2{error_i_data_q[31]}}, error_i_data_q} + half_step;
    reg  signed [33:0] sum_i;
    reg  signed [33:0] sum_q;
    wire unused_sum_bits = ^{sum_i[19:0], sum_q[19:0]};

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= 34'sd0;
            sum_q <= 34'sd0;
        end else begin
            sum_i <= sum_i_next;
            sum_q <= sum_q_next;
        end
    end

    // TAP UPDATE
    wire signed [13:0] step_i = stage_probe[2] ? sum_i[33:20] : {{2{sum_i[33]}}, sum_i[33:22]};
    wire signed [13:0] step_q = stage_probe[2] ? sum_q[33:20] : {{2{sum_q[33]}}, sum_q[33:22]};
    wire signed [15:0] old_i = stage_tap[95:80];
    wire signed [15:0] old_q = stage_tap[79:64];
    wire signed [16:0] new_i = {old_i[15], old_i} + {{3{step_i[13]}}, step_i};
    wire signed [16:0] new_q = {old_q[15], old_q} + {{3{step_q[13]}}, step_q};

    function [15:0] saturate17;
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
            write_feedforward <= stage_valid[2] & ~stage_feedback[2];
            write_feedback <= stage_valid[2] & stage_feedback[2];
            write_address <= stage_address[26:18];
            write_data <= {saturate17(new_i), saturate17(new_q)};
        end
    end

endmodule
