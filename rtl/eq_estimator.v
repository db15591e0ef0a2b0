// Probe correlation per channel for the gain and frequency corrections.
module eq_estimator (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        probe_valid,        // locked pass at a probe position
    input  wire [3:0]  probe_channel,
    input  wire [31:0] probe_sample,       // on-time sample {I, Q}
    input  wire        probe_negative,     // reference is -16384
    input  wire        probe_restart,      // tentative entry, forget earlier results
    input  wire        probe_end,

    output reg         corr_valid,
    output reg  [3:0]  corr_channel,
    output reg  [15:0] corr_gain,
    output reg  [15:0] corr_freq
);

    // PER-CHANNEL STATE
    reg signed [20:0] sum_i [0:15];
    reg signed [20:0] sum_q [0:15];
    reg        [31:0] previous [0:15];     // C16 of the previous probe end
    reg        [15:0] previous_valid;

    // ACCUMULATE
    reg               held_valid;          // probe inputs and sums read one cycle early
    reg               held_end;
    reg               held_negative;
    reg        [3:0]  channel;
    reg signed [20:0] held_sample_i;
    reg signed [20:0] held_sample_q;
    reg signed [20:0] base_i;
    reg signed [20:0] base_q;
    reg               have_previous;
    reg signed [15:0] previous_i;
    reg signed [15:0] previous_q;

    wire signed [20:0] next_i = held_negative ? base_i - held_sample_i : base_i + held_sample_i;
    wire signed [20:0] next_q = held_negative ? base_q - held_sample_q : base_q + held_sample_q;

    reg [7:0]         step;                // one-hot sequence after a probe end
    reg signed [20:0] total_i;
    reg signed [20:0] total_q;
    reg signed [15:0] c16_i;
    reg signed [15:0] c16_q;
    reg        [17:0] magnitude;          // (|C_I| + |C_Q|) >> 4
    reg        [15:0] gain;
    reg signed [31:0] cross_first;
    reg signed [17:0] cross_upper;        // upper bits of the difference before the borrow
    reg               cross_borrow;

    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 16; index = index + 1) begin
                sum_i[index] <= 21'sd0;
                sum_q[index] <= 21'sd0;
                previous[index] <= 32'd0;
            end
            previous_valid <= 16'd0;
        end else begin
            if (held_valid) begin
                sum_i[channel] <= held_end ? 21'sd0 : next_i;
                sum_q[channel] <= held_end ? 21'sd0 : next_q;
            end
            if (step[1]) begin
                previous[channel] <= {c16_i, c16_q};
                previous_valid[channel] <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_end <= 1'b0;
            held_negative <= 1'b0;
            channel <= 4'd0;
            held_sample_i <= 21'sd0;
            held_sample_q <= 21'sd0;
            base_i <= 21'sd0;
            base_q <= 21'sd0;
            have_previous <= 1'b0;
            previous_i <= 16'sd0;
            previous_q <= 16'sd0;
        end else begin
            held_valid <= probe_valid;
            if (probe_valid) begin
                held_end <= probe_end;
                held_negative <= probe_negative;
                channel <= probe_channel;
                held_sample_i <= {{5{probe_sample[31]}}, probe_sample[31:16]};
                held_sample_q <= {{5{probe_sample[15]}}, probe_sample[15:0]};
                base_i <= probe_restart ? 21'sd0 : sum_i[probe_channel];
                base_q <= probe_restart ? 21'sd0 : sum_q[probe_channel];
                have_previous <= previous_valid[probe_channel] & ~probe_restart;
                previous_i <= previous[probe_channel][31:16];
                previous_q <= previous[probe_channel][15:0];
            end
        end
    end

    // PROBE END SEQUENCE
    function automatic signed [15:0] saturate_c16;
        input signed [16:0] shifted;
        begin
            if (shifted > 17'sd32767)
                saturate_c16 = 16'sh7fff;
            else if (shifted < -17'sd32768)
                saturate_c16 = -16'sh8000;
            else
                saturate_c16 = shifted[15:0];
        end
    endfunction

    wire [20:0] absolute_i = total_i[20] ? -total_i : total_i;
    wire [20:0] absolute_q = total_q[20] ? -total_q : total_q;
    wire        [21:0] magnitude_next = {1'b0, absolute_i} + {1'b0, absolute_q};
    wire signed [22:0] gain_wide = 23'sd16384 - $signed({5'd0, magnitude});
    reg  signed [15:0] multiplier_a;
    reg  signed [15:0] multiplier_b;
    wire signed [31:0] product;
    wire unused_magnitude_bits = ^magnitude_next[3:0];

    // The difference is split at bit 15, so the borrow of the low half is applied one stage later.
    wire signed [17:0] upper_difference = {cross_first[31], cross_first[31:15]} - {product[31], product[31:15]};
    wire               lower_borrow = cross_first[14:0] < product[14:0];
    wire signed [17:0] cross_shifted = cross_upper - {17'd0, cross_borrow};

    eq_multiplier u_mult (.clk(clk), .rst_n(rst_n), .a(multiplier_a), .b(multiplier_b), .product(product));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 8'd0;
            total_i <= 21'sd0;
            total_q <= 21'sd0;
            c16_i <= 16'sd0;
            c16_q <= 16'sd0;
            magnitude <= 18'd0;
            gain <= 16'd0;
            multiplier_a <= 16'sd0;
            multiplier_b <= 16'sd0;
            cross_first <= 32'sd0;
            cross_upper <= 18'sd0;
            cross_borrow <= 1'b0;
            corr_valid <= 1'b0;
            corr_channel <= 4'd0;
            corr_gain <= 16'd0;
            corr_freq <= 16'd0;
        end else begin
            step <= {step[6:0], held_valid & held_end};
            corr_valid <= step[7];
            if (held_valid && held_end) begin
                total_i <= next_i;
                total_q <= next_q;
            end
            if (step[0]) begin
                magnitude <= magnitude_next[21:4];
                c16_i <= saturate_c16(total_i[20:4]);
                c16_q <= saturate_c16(total_q[20:4]);
            end
            if (step[1]) begin
                multiplier_a <= c16_q;
                multiplier_b <= previous_i;
                if (gain_wide > 23'sd32767)
                    gain <= 16'h7fff;
                else if (gain_wide < -23'sd32768)
                    gain <= 16'h8000;
                else
                    gain <= gain_wide[15:0];
            end
            if (step[2]) begin
                multiplier_a <= c16_i;
                multiplier_b <= previous_q;
            end
            if (step[5])
                cross_first <= product;
            if (step[6]) begin
                cross_upper <= upper_difference;
                cross_borrow <= lower_borrow;
            end
            if (step[7]) begin
                corr_channel <= channel;
                corr_gain <= gain;
                if (!have_previous)
                    corr_freq <= 16'd0;
                else if (cross_shifted > 18'sd32767)
                    corr_freq <= 16'h7fff;
                else if (cross_shifted < -18'sd32768)
                    corr_freq <= 16'h8000;
                else
                    corr_freq <= cross_shifted[15:0];
            end
        end
    end

endmodule
