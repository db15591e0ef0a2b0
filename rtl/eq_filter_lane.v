// Filter lane with one complex multiply-accumulate per cycle, rounding, slicing and error.
module eq_filter_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        operand_valid,
    input  wire        operand_first,
    input  wire        operand_last,
    input  wire [31:0] operand_tap,        // {I, Q}, Q2.14
    input  wire [31:0] operand_data,       // {I, Q}, sample or decision

    input  wire        result_probe,
    input  wire        result_reference_negative,
    input  wire [1:0]  result_modulation,

    output reg         result_valid,
    output reg  [15:0] y_i,
    output reg  [15:0] y_q,
    output reg  [15:0] decision_i,
    output reg  [15:0] decision_q,
    output reg  [15:0] error_i,
    output reg  [15:0] error_q
);

    // LANE CLOCK GATE
    reg        op_valid;
    reg  [1:0] product_valid;
    reg  [1:0] product_first;
    reg  [1:0] product_last;
    reg        term_valid;
    reg        term_first;
    reg        term_last;
    reg        acc_done;
    reg        rounded_valid;

    wire busy = operand_valid | op_valid | (|product_valid) | term_valid | acc_done | rounded_valid | result_valid;
    wire lane_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // OPERANDS
    reg        op_first;
    reg        op_last;
    reg [31:0] op_tap;
    reg [31:0] op_data;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
            op_first <= 1'b0;
            op_last <= 1'b0;
            op_tap <= 32'd0;
            op_data <= 32'd0;
        end else begin
            op_valid <= operand_valid;
            op_first <= operand_first;
            op_last <= operand_last;
            op_tap <= operand_tap;
            op_data <= operand_data;
        end
    end

    // PRODUCTS
    wire signed [31:0] tap_i_data_i;
    wire signed [31:0] tap_q_data_q;
    wire signed [31:0] tap_i_data_q;
    wire signed [31:0] tap_q_data_i;

    eq_multiplier u_mult_ii (.clk(lane_clk), .rst_n(rst_n), .a(op_tap[31:16]), .b(op_data[31:16]), .product(tap_i_data_i));
    eq_multiplier u_mult_qq (.clk(lane_clk), .rst_n(rst_n), .a(op_tap[15:0]), .b(op_data[15:0]), .product(tap_q_data_q));
    eq_multiplier u_mult_iq (.clk(lane_clk), .rst_n(rst_n), .a(op_tap[31:16]), .b(op_data[15:0]), .product(tap_i_data_q));
    eq_multiplier u_mult_qi (.clk(lane_clk), .rst_n(rst_n), .a(op_tap[15:0]), .b(op_data[31:16]), .product(tap_q_data_i));

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 2'd0;
            product_first <= 2'd0;
            product_last <= 2'd0;
        end else begin
            product_valid <= {product_valid[0], op_valid};
            product_first <= {product_first[0], op_first};
            product_last <= {product_last[0], op_last};
        end
    end

    // COMPLEX PRODUCT
    reg  signed [32:0] term_i;
    reg  signed [32:0] term_q;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            term_valid <= 1'b0;
            term_first <= 1'b0;
            term_last <= 1'b0;
            term_i <= 33'sd0;
            term_q <= 33'sd0;
        end else begin
            term_valid <= product_valid[1];
            term_first <= product_first[1];
            term_last <= product_last[1];
            term_i <= {tap_i_data_i[31], tap_i_data_i} - {tap_q_data_q[31], tap_q_data_q};
            term_q <= {tap_i_data_q[31], tap_i_data_q} + {tap_q_data_i[31], tap_q_data_i};
        end
    end

    // ACCUMULATE
    wire signed [39:0] term_wide_i = {{7{term_i[32]}}, term_i};
    wire signed [39:0] term_wide_q = {{7{term_q[32]}}, term_q};
    reg  signed [39:0] acc_i;
    reg  signed [39:0] acc_q;

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_i <= 40'sd0;
            acc_q <= 40'sd0;
            acc_done <= 1'b0;
        end else begin
            acc_done <= term_valid & term_last;
            if (term_valid) begin
                if (term_first) begin
                    acc_i <= term_wide_i;
                    acc_q <= term_wide_q;
                end else begin
                    acc_i <= acc_i + term_wide_i;
                    acc_q <= acc_q + term_wide_q;
                end
            end
        end
    end

    // ROUND AND SATURATE
    wire signed [39:0] round_i = acc_i + 40'sd8192;
    wire signed [39:0] round_q = acc_q + 40'sd8192;
    wire signed [25:0] shifted_i = round_i[39:14];
    wire signed [25:0] shifted_q = round_q[39:14];
    wire unused_round_bits = ^{round_i[13:0], round_q[13:0]};
    reg  [15:0] rounded_i;
    reg  [15:0] rounded_q;

    function [15:0] saturate26;
        input signed [25:0] value;
        begin
            if (value > 26'sd32767)
                saturate26 = 16'h7fff;
            else if (value < -26'sd32768)
                saturate26 = 16'h8000;
            else
                saturate26 = value[15:0];
        end
    endfunction

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            rounded_valid <= 1'b0;
            rounded_i <= 16'd0;
            rounded_q <= 16'd0;
        end else begin
            rounded_valid <= acc_done;
            if (acc_done) begin
                rounded_i <= saturate26(shifted_i);
                rounded_q <= saturate26(shifted_q);
            end
        end
    end

    // DECISION AND ERROR
    wire [15:0] sliced_i;
    wire [15:0] sliced_q;

    eq_slicer u_slicer_i (.modulation(result_modulation), .q_axis(1'b0), .value(rounded_i), .level(sliced_i));
    eq_slicer u_slicer_q (.modulation(result_modulation), .q_axis(1'b1), .value(rounded_q), .level(sliced_q));

    wire [15:0] reference_i = result_reference_negative ? 16'hc000 : 16'h4000;
    wire [15:0] chosen_i = result_probe ? reference_i : sliced_i;
    wire [15:0] chosen_q = result_probe ? 16'd0 : sliced_q;
    wire signed [16:0] difference_i = $signed({chosen_i[15], chosen_i}) - $signed({rounded_i[15], rounded_i});
    wire signed [16:0] difference_q = $signed({chosen_q[15], chosen_q}) - $signed({rounded_q[15], rounded_q});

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
            result_valid <= 1'b0;
            y_i <= 16'd0;
            y_q <= 16'd0;
            decision_i <= 16'd0;
            decision_q <= 16'd0;
            error_i <= 16'd0;
            error_q <= 16'd0;
        end else begin
            result_valid <= rounded_valid;
            if (rounded_valid) begin
                y_i <= rounded_i;
                y_q <= rounded_q;
                decision_i <= chosen_i;
                decision_q <= chosen_q;
                error_i <= saturate17(difference_i);
                error_q <= saturate17(difference_q);
            end
        end
    end

endmodule
