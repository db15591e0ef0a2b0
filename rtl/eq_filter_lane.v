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
    reg  [2:0] product_valid;
    reg  [2:0] product_first;
    reg  [2:0] product_last;
    reg        acc_done;
    reg        rounded_valid;

    wire busy = operand_valid | op_valid | (|product_valid) | acc_done | rounded_valid | result_valid;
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
            product_valid <= 3'd0;
            product_first <= 3'd0;
            product_last <= 3'd0;
        end else begin
            product_valid <= {product_valid[1:0], op_valid};
            product_first <= {product_first[1:0], op_first};
            product_last <= {product_last[1:0], op_last};
        end
    end

    // ACCUMULATE
    // The 40-bit sums are kept as two 20-bit halves. Carries out of the low half
    // are held as two bits of weight 2^20 and enter the high half one cycle later,
    // and the last pair is added when the result is rounded. The rounding constant
    // is preloaded with the first term.
    wire        term_valid = product_valid[2];
    wire        term_first = product_first[2];
    wire        term_last = product_last[2];
    wire [39:0] wide_ii = {{8{tap_i_data_i[31]}}, tap_i_data_i};
    wire [39:0] inverted_qq = ~{{8{tap_q_data_q[31]}}, tap_q_data_q};
    wire [39:0] wide_iq = {{8{tap_i_data_q[31]}}, tap_i_data_q};
    wire [39:0] wide_qi = {{8{tap_q_data_i[31]}}, tap_q_data_i};

    reg  [19:0] acc_low_i;
    reg  [19:0] acc_high_i;
    reg  [1:0]  acc_carry_i;
    reg  [19:0] acc_low_q;
    reg  [19:0] acc_high_q;
    reg  [1:0]  acc_carry_q;

    wire [19:0] base_low_i = term_first ? 20'd8192 : acc_low_i;
    wire [19:0] base_high_i = term_first ? 20'd0 : acc_high_i;
    wire [1:0]  carry_in_i = term_first ? 2'd0 : acc_carry_i;
    wire [19:0] base_low_q = term_first ? 20'd8192 : acc_low_q;
    wire [19:0] base_high_q = term_first ? 20'd0 : acc_high_q;
    wire [1:0]  carry_in_q = term_first ? 2'd0 : acc_carry_q;

    // CARRY-SAVE STEP
    // The +1 that completes the subtraction of the Q product goes into the free carry bit.
    wire [19:0] sum_low_i = base_low_i ^ wide_ii[19:0] ^ inverted_qq[19:0];
    wire [19:0] carry_low_i = (base_low_i & wide_ii[19:0]) | (base_low_i & inverted_qq[19:0]) | (wide_ii[19:0] & inverted_qq[19:0]);
    wire [20:0] low_i = {1'b0, sum_low_i} + {1'b0, carry_low_i[18:0], 1'b1};
    wire [19:0] sum_high_i = base_high_i ^ wide_ii[39:20] ^ inverted_qq[39:20];
    wire [19:0] carry_high_i = (base_high_i & wide_ii[39:20]) | (base_high_i & inverted_qq[39:20]) | (wide_ii[39:20] & inverted_qq[39:20]);
    wire [19:0] high_i = sum_high_i + {carry_high_i[18:0], carry_in_i[1]} + {19'd0, carry_in_i[0]};

    wire [19:0] sum_low_q = base_low_q ^ wide_iq[19:0] ^ wide_qi[19:0];
    wire [19:0] carry_low_q = (base_low_q & wide_iq[19:0]) | (base_low_q & wide_qi[19:0]) | (wide_iq[19:0] & wide_qi[19:0]);
    wire [20:0] low_q = {1'b0, sum_low_q} + {1'b0, carry_low_q[18:0], 1'b0};
    wire [19:0] sum_high_q = base_high_q ^ wide_iq[39:20] ^ wide_qi[39:20];
    wire [19:0] carry_high_q = (base_high_q & wide_iq[39:20]) | (base_high_q & wide_qi[39:20]) | (wide_iq[39:20] & wide_qi[39:20]);
    wire [19:0] high_q = sum_high_q + {carry_high_q[18:0], carry_in_q[1]} + {19'd0, carry_in_q[0]};

    wire unused_carry_bits = carry_high_i[19] ^ carry_high_q[19];

    always @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_low_i <= 20'd0;
            acc_high_i <= 20'd0;
            acc_carry_i <= 2'd0;
            acc_low_q <= 20'd0;
            acc_high_q <= 20'd0;
            acc_carry_q <= 2'd0;
            acc_done <= 1'b0;
        end else begin
            acc_done <= term_valid & term_last;
            if (term_valid) begin
                acc_low_i <= low_i[19:0];
                acc_high_i <= high_i;
                acc_carry_i <= {carry_low_i[19], low_i[20]};
                acc_low_q <= low_q[19:0];
                acc_high_q <= high_q;
                acc_carry_q <= {carry_low_q[19], low_q[20]};
            end
        end
    end

    // ROUND AND SATURATE
    wire [19:0] total_high_i = acc_high_i + {18'd0, acc_carry_i[1] & acc_carry_i[0], acc_carry_i[1] ^ acc_carry_i[0]};
    wire [19:0] total_high_q = acc_high_q + {18'd0, acc_carry_q[1] & acc_carry_q[0], acc_carry_q[1] ^ acc_carry_q[0]};
    wire signed [25:0] shifted_i = {total_high_i, acc_low_i[19:14]};
    wire signed [25:0] shifted_q = {total_high_q, acc_low_q[19:14]};
    wire unused_round_bits = ^{acc_low_i[13:0], acc_low_q[13:0]};
    reg  [15:0] rounded_i;
    reg  [15:0] rounded_q;

    function automatic [15:0] saturate26;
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
    wire [15:0] chosen_i;
    wire [15:0] chosen_q;
    wire [15:0] slicer_error_i;
    wire [15:0] slicer_error_q;

    eq_slicer u_slicer_i (
        .modulation         (result_modulation),
        .q_axis             (1'b0),
        .probe              (result_probe),
        .reference_negative (result_reference_negative),
        .value              (rounded_i),
        .level              (chosen_i),
        .error              (slicer_error_i)
    );

    eq_slicer u_slicer_q (
        .modulation         (result_modulation),
        .q_axis             (1'b1),
        .probe              (result_probe),
        .reference_negative (result_reference_negative),
        .value              (rounded_q),
        .level              (chosen_q),
        .error              (slicer_error_q)
    );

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
                error_i <= slicer_error_i;
                error_q <= slicer_error_q;
            end
        end
    end

endmodule
