// Max-log demapper from equalized symbols to scaled 4-bit LLRs.
module demapper (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,

    input  wire        sym_valid,
    input  wire [3:0]  sym_channel,
    input  wire [15:0] sym_i,
    input  wire [15:0] sym_q,
    input  wire [1:0]  sym_modulation,
    input  wire [7:0]  sym_llr_scale,
    input  wire [1:0]  sym_rate,
    input  wire [4:0]  sym_iteration_limit,
    input  wire        sym_first,
    input  wire        sym_last,
    input  wire        frame_abort_valid,
    input  wire [3:0]  frame_abort_channel,

    output wire        llr_valid,
    output reg  [3:0]  llr_channel,
    output reg  [2:0]  llr_count,
    output reg  [23:0] llr_data,
    output reg         llr_first,
    output reg         llr_last,
    output reg  [1:0]  llr_rate,
    output reg  [4:0]  llr_iteration_limit,
    output reg  [1:0]  llr_modulation,
    output wire        llr_abort_valid,
    output wire [3:0]  llr_abort_channel
);

    localparam [1:0] BPSK = 2'd0;
    localparam [1:0] QPSK = 2'd1;
    localparam [1:0] QAM16 = 2'd2;

    // 4D for 64-QAM and 2D for 16-QAM are both 10240, and 2D for 64-QAM is 5120.
    localparam signed [16:0] OUTER_OFFSET = 17'sd10240;
    localparam signed [16:0] INNER_OFFSET = 17'sd5120;

    // The L values of one symbol are scaled one per cycle through a single
    // multiplier. Every symbol therefore needs LLR_SLOTS cycles, and sym_valid
    // must be at least LLR_SLOTS cycles apart (the equalizer issues at most one
    // symbol per 64-cycle pass).
    localparam LLR_SLOTS = 6;
    localparam LATENCY = 10;

    wire unused_scan_mode = scan_mode;

    // CLOCK GATE
    reg  [LATENCY-1:0] stage_valid;
    reg  [LATENCY-1:0] abort_valid;
    wire               busy;
    wire               gated_clk;

    assign busy = sym_valid | frame_abort_valid | (|stage_valid) | (|abort_valid);

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // VALID PIPELINE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= {LATENCY{1'b0}};
            abort_valid <= {LATENCY{1'b0}};
        end else begin
            stage_valid <= {stage_valid[LATENCY-2:0], sym_valid};
            abort_valid <= {abort_valid[LATENCY-2:0], frame_abort_valid};
        end
    end

    assign llr_valid = stage_valid[LATENCY-1];
    assign llr_abort_valid = abort_valid[LATENCY-1];

    // ABORT DELAY
    // Aborts see the same latency as symbols, so they stay in stream order.
    reg [4*LATENCY-1:0] abort_channel;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            abort_channel <= {4*LATENCY{1'b0}};
        else
            abort_channel <= {abort_channel[4*LATENCY-5:0], frame_abort_channel};
    end

    assign llr_abort_channel = abort_channel[4*LATENCY-1 -: 4];

    // OUTER L VALUES
    wire signed [16:0] y_i = {sym_i[15], sym_i};
    wire signed [16:0] y_q = {sym_q[15], sym_q};
    wire signed [16:0] outer_i = sym_i[15] ? OUTER_OFFSET + y_i : OUTER_OFFSET - y_i;
    wire signed [16:0] outer_q = sym_q[15] ? OUTER_OFFSET + y_q : OUTER_OFFSET - y_q;

    reg [15:0] first_l0_i;
    reg [15:0] first_l0_q;
    reg [15:0] first_l1_i;
    reg [15:0] first_l1_q;
    reg [3:0]  first_channel;
    reg [1:0]  first_modulation;
    reg [7:0]  first_scale;
    reg [1:0]  first_rate;
    reg [4:0]  first_iteration_limit;
    reg        first_first;
    reg        first_last;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_l0_i <= 16'd0;
            first_l0_q <= 16'd0;
            first_l1_i <= 16'd0;
            first_l1_q <= 16'd0;
            first_channel <= 4'd0;
            first_modulation <= 2'd0;
            first_scale <= 8'd0;
            first_rate <= 2'd0;
            first_iteration_limit <= 5'd0;
            first_first <= 1'b0;
            first_last <= 1'b0;
        end else begin
            first_l0_i <= sym_i;
            first_l0_q <= sym_q;
            first_l1_i <= outer_i[15:0];
            first_l1_q <= outer_q[15:0];
            first_channel <= sym_channel;
            first_modulation <= sym_modulation;
            first_scale <= sym_llr_scale;
            first_rate <= sym_rate;
            first_iteration_limit <= sym_iteration_limit;
            first_first <= sym_first;
            first_last <= sym_last;
        end
    end

    // INNER L VALUES
    wire signed [16:0] l1_i = {first_l1_i[15], first_l1_i};
    wire signed [16:0] l1_q = {first_l1_q[15], first_l1_q};
    wire signed [16:0] inner_i = first_l1_i[15] ? INNER_OFFSET + l1_i : INNER_OFFSET - l1_i;
    wire signed [16:0] inner_q = first_l1_q[15] ? INNER_OFFSET + l1_q : INNER_OFFSET - l1_q;

    // SLOT ORDER
    // Slots run in stream order, I bits before Q bits. Unused slots hold zero
    // and come out as zero LLRs.
    reg [16*LLR_SLOTS-1:0] slots_next;
    reg [2:0]              count_next;

    always @(*) begin
        case (first_modulation)
            BPSK: begin
                slots_next = {80'd0, first_l0_i};
                count_next = 3'd1;
            end
            QPSK: begin
                slots_next = {64'd0, first_l0_q, first_l0_i};
                count_next = 3'd2;
            end
            QAM16: begin
                slots_next = {32'd0, first_l1_q, first_l0_q, first_l1_i, first_l0_i};
                count_next = 3'd4;
            end
            default: begin
                slots_next = {inner_q[15:0], first_l1_q, first_l0_q, inner_i[15:0], first_l1_i, first_l0_i};
                count_next = 3'd6;
            end
        endcase
    end

    // SLOT REGISTER AND SYMBOL CONTEXT
    reg [16*LLR_SLOTS-1:0] slots;
    reg [2:0]              held_count;
    reg [3:0]              held_channel;
    reg [1:0]              held_modulation;
    reg [7:0]              held_scale;
    reg [1:0]              held_rate;
    reg [4:0]              held_iteration_limit;
    reg                    held_first;
    reg                    held_last;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            slots <= {16*LLR_SLOTS{1'b0}};
            held_count <= 3'd0;
            held_channel <= 4'd0;
            held_modulation <= 2'd0;
            held_scale <= 8'd0;
            held_rate <= 2'd0;
            held_iteration_limit <= 5'd0;
            held_first <= 1'b0;
            held_last <= 1'b0;
        end else if (stage_valid[0]) begin
            slots <= slots_next;
            held_count <= count_next;
            held_channel <= first_channel;
            held_modulation <= first_modulation;
            held_scale <= first_scale;
            held_rate <= first_rate;
            held_iteration_limit <= first_iteration_limit;
            held_first <= first_first;
            held_last <= first_last;
        end else begin
            slots <= {16'd0, slots[16*LLR_SLOTS-1:16]};
        end
    end

    // SCALE MULTIPLY
    // The 16 x 8 product is split into two 16 x 4 halves and summed in the
    // next stage to keep each stage well inside the slow-corner period.
    wire signed [15:0] slot_value = slots[15:0];
    wire signed [20:0] product_low_next = slot_value * $signed({1'b0, held_scale[3:0]});
    wire signed [20:0] product_high_next = slot_value * $signed({1'b0, held_scale[7:4]});

    reg signed [19:0] product_low;
    reg signed [19:0] product_high;
    reg signed [23:0] product;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_low <= 20'sd0;
            product_high <= 20'sd0;
            product <= 24'sd0;
        end else begin
            product_low <= product_low_next[19:0];
            product_high <= product_high_next[19:0];
            product <= {{4{product_low[19]}}, product_low} + {product_high, 4'd0};
        end
    end

    // ROUND AND CLAMP
    wire signed [23:0] rounded = product + 24'sd2048;
    wire signed [11:0] shifted = rounded[23:12];
    reg         [3:0]  llr_value;

    always @(*) begin
        if (shifted > 12'sd7)
            llr_value = 4'd7;
        else if (shifted < -12'sd7)
            llr_value = 4'b1001;
        else
            llr_value = shifted[3:0];
    end

    // OUTPUT
    // The collector shifts once per busy cycle, so the first LLR of a symbol
    // reaches bits 3:0 in the cycle its last LLR arrives.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            llr_data <= 24'd0;
        else
            llr_data <= {llr_value, llr_data[23:4]};
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            llr_channel <= 4'd0;
            llr_count <= 3'd0;
            llr_first <= 1'b0;
            llr_last <= 1'b0;
            llr_rate <= 2'd0;
            llr_iteration_limit <= 5'd0;
            llr_modulation <= 2'd0;
        end else if (stage_valid[3]) begin
            llr_channel <= held_channel;
            llr_count <= held_count;
            llr_first <= held_first;
            llr_last <= held_last;
            llr_rate <= held_rate;
            llr_iteration_limit <= held_iteration_limit;
            llr_modulation <= held_modulation;
        end
    end

endmodule
