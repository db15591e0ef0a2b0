// Configuration packet parser holding the pending and active settings of the sixteen channels.
module sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        rx_valid,
    input  wire [31:0] rx_data,
    output wire        rx_ready,
    input  wire        link_down,
    input  wire [3:0]  s_channel,
    output wire        s_enable,
    output wire [15:0] s_pattern_frame,
    output wire [15:0] s_pattern_block,
    output wire [1:0]  s_modulation,
    input  wire [3:0]  p_channel,
    output wire [1:0]  p_modulation,
    output wire [1:0]  p_rate,
    output wire [4:0]  p_iteration_limit,
    output wire [7:0]  p_llr_scale,
    output wire        p_scale_source,
    input  wire        apply_valid,
    input  wire [3:0]  apply_channel,
    input  wire [15:0] channel_locked,
    output reg         readback_valid,
    output reg  [3:0]  readback_channel,
    input  wire        readback_ready,
    output reg  [7:0]  rejected_count
);

    // Settings word: [1:0] modulation, [3:2] rate, [8:4] iteration limit,
    // [16:9] LLR scale, [17] scale source, [18] enable, [34:19] block
    // pattern, [50:35] frame pattern. Bits 18:0 match payload word 1.
    localparam [50:0] SETTINGS_DEFAULT = {16'h066B, 16'h533E, 19'h41141};

    wire unused_scan_mode = scan_mode;

    // HEADER DECODE
    wire       word_start = rx_data[31];
    wire [2:0] word_type = rx_data[30:28];
    wire [3:0] word_channel = rx_data[27:24];
    wire       marker_ok = (rx_data[23:16] == 8'hA5);
    wire       header_settings = word_start & marker_ok & (word_type == 3'd1) & (rx_data[15:8] == 8'd3);
    wire       header_readback = word_start & marker_ok & (word_type == 3'd2) & (rx_data[15:8] == 8'd0);

    // A second readback request waits at the input until the first is taken.
    assign rx_ready = ~(readback_valid & header_readback);

    wire accept = rx_valid & rx_ready;

    // PARSER
    reg        in_packet;
    reg [1:0]  words_left;
    reg [3:0]  packet_channel;
    reg [18:0] first_word;
    reg        first_ok;
    reg [15:0] block_pattern;
    reg        commit_valid;
    reg [3:0]  commit_channel;
    reg [50:0] commit_settings;

    wire word1_ok = (rx_data[3:2] != 2'd3) & (rx_data[8:4] != 5'd0);
    wire abort = accept & word_start & in_packet;
    wire header_bad = accept & word_start & ~header_settings & ~header_readback;
    wire payload_last = accept & ~word_start & in_packet & (words_left == 2'd1);
    wire payload_bad = payload_last & ~first_ok;
    wire [1:0] reject_step = {1'b0, abort} + {1'b0, header_bad} + {1'b0, payload_bad};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet <= 1'b0;
            words_left <= 2'd0;
            packet_channel <= 4'd0;
            first_word <= 19'd0;
            first_ok <= 1'b0;
            block_pattern <= 16'd0;
        end else if (link_down) begin
            in_packet <= 1'b0;
        end else if (accept) begin
            if (word_start) begin
                in_packet <= header_settings;
                words_left <= 2'd3;
                packet_channel <= word_channel;
            end else if (in_packet) begin
                words_left <= words_left - 2'd1;
                if (words_left == 2'd1) begin
                    in_packet <= 1'b0;
                end
                if (words_left == 2'd3) begin
                    first_word <= rx_data[18:0];
                    first_ok <= word1_ok;
                end
                if (words_left == 2'd2) begin
                    block_pattern <= rx_data[15:0];
                end
            end
        end
    end

    // COMMIT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            commit_valid <= 1'b0;
            commit_channel <= 4'd0;
            commit_settings <= SETTINGS_DEFAULT;
        end else begin
            commit_valid <= payload_last & first_ok;
            if (payload_last) begin
                commit_channel <= packet_channel;
                commit_settings <= {rx_data[15:0], block_pattern, first_word};
            end
        end
    end

    // REJECTED COUNTER
    wire [8:0] rejected_sum = {1'b0, rejected_count} + {7'd0, reject_step};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rejected_count <= 8'd0;
        end else begin
            rejected_count <= rejected_sum[8] ? 8'hFF : rejected_sum[7:0];
        end
    end

    // READBACK REQUEST
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            readback_valid <= 1'b0;
            readback_channel <= 4'd0;
        end else if (accept & header_readback) begin
            readback_valid <= 1'b1;
            readback_channel <= word_channel;
        end else if (readback_ready) begin
            readback_valid <= 1'b0;
        end
    end

    // CHANNEL SETTINGS
    // Each register group runs on its own gated clock. A packet for an
    // unlocked channel writes both copies, and it wins over an apply in the
    // same cycle.
    wire [50:0] active_settings [0:15];

    genvar channel;
    generate
        for (channel = 0; channel < 16; channel = channel + 1) begin : g_channel
            wire pending_write = commit_valid & (commit_channel == channel);
            wire direct_write = pending_write & ~channel_locked[channel];
            wire apply_write = apply_valid & (apply_channel == channel);
            wire pending_clk;
            wire active_clk;
            reg [50:0] pending;
            reg [50:0] active;

            clock_gate u_pending_gate (
                .clk         (clk),
                .enable      (pending_write),
                .test_enable (scan_en),
                .gated_clk   (pending_clk)
            );

            clock_gate u_active_gate (
                .clk         (clk),
                .enable      (direct_write | apply_write),
                .test_enable (scan_en),
                .gated_clk   (active_clk)
            );

            always @(posedge pending_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending <= SETTINGS_DEFAULT;
                end else begin
                    pending <= commit_settings;
                end
            end

            always @(posedge active_clk or negedge rst_n) begin
                if (!rst_n) begin
                    active <= SETTINGS_DEFAULT;
                end else begin
                    active <= direct_write ? commit_settings : pending;
                end
            end

            assign active_settings[channel] = active;
        end
    endgenerate

    // READ PORTS
    assign s_modulation = active_settings[s_channel][1:0];
    assign s_enable = active_settings[s_channel][18];
    assign s_pattern_block = active_settings[s_channel][34:19];
    assign s_pattern_frame = active_settings[s_channel][50:35];

    assign p_modulation = active_settings[p_channel][1:0];
    assign p_rate = active_settings[p_channel][3:2];
    assign p_iteration_limit = active_settings[p_channel][8:4];
    assign p_llr_scale = active_settings[p_channel][16:9];
    assign p_scale_source = active_settings[p_channel][17];

endmodule
