// Decision-feedback equalizer for the 16 channels, with probe lock and readback.
module equalizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,

    input  wire        sample_valid,
    input  wire [3:0]  sample_channel,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,

    output wire [3:0]  s_channel,
    input  wire        s_enable,
    input  wire [15:0] s_pattern_frame,
    input  wire [15:0] s_pattern_block,
    input  wire [1:0]  s_modulation,

    output wire [3:0]  p_channel,
    input  wire [1:0]  p_modulation,
    input  wire [1:0]  p_rate,
    input  wire [4:0]  p_iteration_limit,
    input  wire [7:0]  p_llr_scale,
    input  wire        p_scale_source,

    output wire        apply_valid,
    output wire [3:0]  apply_channel,
    output wire [15:0] channel_locked,

    output wire        sym_valid,
    output wire [3:0]  sym_channel,
    output wire [15:0] sym_i,
    output wire [15:0] sym_q,
    output wire [1:0]  sym_modulation,
    output wire [7:0]  sym_llr_scale,
    output wire [1:0]  sym_rate,
    output wire [4:0]  sym_iteration_limit,
    output wire        sym_first,
    output wire        sym_last,

    output wire        frame_abort_valid,
    output wire [3:0]  frame_abort_channel,

    output wire        corr_valid,
    output wire [3:0]  corr_channel,
    output wire [15:0] corr_gain,
    output wire [15:0] corr_freq,

    input  wire        readback_valid,
    input  wire [3:0]  readback_channel,
    output wire        readback_ready,
    input  wire [7:0]  rejected_count,
    output wire        rb_valid,
    output wire [31:0] rb_data,
    output wire        rb_last,
    input  wire        rb_ready
);

    // The scale source bit is reserved for the noise estimator revision.
    wire unused_scale_source = p_scale_source;

    // MEMORY INITIALISATION
    reg [8:0] init_address;
    reg       init_done;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_address <= 9'd0;
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_address <= init_address + 9'd1;
            init_done <= init_address == 9'd511;
        end
    end

    // Tap 0 of every feedforward filter starts at 1.0 (Q2.14).
    wire [31:0] init_feedforward = (init_address[4:0] == 5'd0) ? 32'h4000_0000 : 32'd0;

    // ARRIVAL AND PASS QUEUE
    wire [15:0] push_select;
    wire [31:0] push_sample;
    wire [31:0] stage_count;
    wire        queue_two_free;
    wire        request_valid;
    wire [16:0] request_entry;
    wire        pass_done;
    wire [3:0]  pass_done_channel;
    wire        owed_abort_valid;
    wire [3:0]  owed_abort_channel;
    wire        owed_abort_taken;
    wire        head_valid;
    wire [16:0] head_entry;
    wire [15:0] head_select;
    wire        pop;
    wire [3:0]  head_channel;
    wire        disable_valid;
    wire [3:0]  disable_channel;

    assign s_channel = sample_valid ? sample_channel : head_channel;
    assign p_channel = head_channel;

    eq_arrival u_arrival (
        .clk                (clk),
        .rst_n              (rst_n),
        .init_done          (init_done),
        .sample_valid       (sample_valid),
        .sample_channel     (sample_channel),
        .sample_i           (sample_i),
        .sample_q           (sample_q),
        .s_enable           (s_enable),
        .s_pattern_frame    (s_pattern_frame),
        .s_pattern_block    (s_pattern_block),
        .s_modulation       (s_modulation),
        .stage_count        (stage_count),
        .queue_two_free     (queue_two_free),
        .push_select        (push_select),
        .push_sample        (push_sample),
        .request_valid      (request_valid),
        .request_entry      (request_entry),
        .pass_done          (pass_done),
        .pass_done_channel  (pass_done_channel),
        .apply_valid        (apply_valid),
        .apply_channel      (apply_channel),
        .channel_locked     (channel_locked),
        .owed_abort_valid   (owed_abort_valid),
        .owed_abort_channel (owed_abort_channel),
        .owed_abort_taken   (owed_abort_taken),
        .disable_valid      (disable_valid),
        .disable_channel    (disable_channel)
    );

    eq_pass_queue u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (request_valid),
        .push_entry  (request_entry),
        .pop         (pop),
        .head_valid  (head_valid),
        .head_entry  (head_entry),
        .head_select (head_select),
        .two_free    (queue_two_free)
    );

    // MEMORIES
    wire        feedforward_read;
    wire [8:0]  feedforward_read_address;
    wire [31:0] feedforward_rdata;
    wire        feedback_read;
    wire [8:0]  feedback_read_address;
    wire [31:0] feedback_rdata;
    wire        sample_read;
    wire [8:0]  sample_read_address;
    wire [31:0] sample_rdata;
    wire        decision_read;
    wire [8:0]  decision_read_address;
    wire [31:0] decision_rdata;
    wire        sample_write;
    wire [8:0]  sample_write_address;
    wire [31:0] sample_write_data;
    wire        decision_write;
    wire [8:0]  decision_write_address;
    wire [31:0] decision_write_data;
    wire        tap_write_feedforward;
    wire        tap_write_feedback;
    wire [8:0]  tap_write_address;
    wire [31:0] tap_write_data;

    sram_2p_512x32 taps_ff (
        .clk       (clk),
        .test_hold (scan_mode),
        .a_en      (feedforward_read),
        .a_addr    (feedforward_read_address),
        .a_rdata   (feedforward_rdata),
        .b_en      (!init_done || tap_write_feedforward),
        .b_addr    (init_done ? tap_write_address : init_address),
        .b_wdata   (init_done ? tap_write_data : init_feedforward),
        .b_mask    (32'hffff_ffff)
    );

    sram_2p_512x32 taps_fb (
        .clk       (clk),
        .test_hold (scan_mode),
        .a_en      (feedback_read),
        .a_addr    (feedback_read_address),
        .a_rdata   (feedback_rdata),
        .b_en      (!init_done || tap_write_feedback),
        .b_addr    (init_done ? tap_write_address : init_address),
        .b_wdata   (init_done ? tap_write_data : 32'd0),
        .b_mask    (32'hffff_ffff)
    );

    sram_2p_512x32 history_samples (
        .clk       (clk),
        .test_hold (scan_mode),
        .a_en      (sample_read),
        .a_addr    (sample_read_address),
        .a_rdata   (sample_rdata),
        .b_en      (!init_done || sample_write),
        .b_addr    (init_done ? sample_write_address : init_address),
        .b_wdata   (init_done ? sample_write_data : 32'd0),
        .b_mask    (32'hffff_ffff)
    );

    sram_2p_512x32 history_decisions (
        .clk       (clk),
        .test_hold (scan_mode),
        .a_en      (decision_read),
        .a_addr    (decision_read_address),
        .a_rdata   (decision_rdata),
        .b_en      (!init_done || decision_write),
        .b_addr    (init_done ? decision_write_address : init_address),
        .b_wdata   (init_done ? decision_write_data : 32'd0),
        .b_mask    (32'hffff_ffff)
    );

    // SCHEDULER
    wire        filter_valid;
    wire        filter_first;
    wire        filter_last;
    wire [31:0] filter_tap;
    wire [31:0] filter_data;
    wire        result_probe;
    wire        result_reference_negative;
    wire [1:0]  result_modulation;
    wire        result_valid;
    wire [15:0] y_i;
    wire [15:0] y_q;
    wire [15:0] decision_i;
    wire [15:0] decision_q;
    wire [15:0] error_i;
    wire [15:0] error_q;
    wire        lms_valid;
    wire        lms_feedback;
    wire [8:0]  lms_address;
    wire        lms_probe;
    wire [31:0] lms_tap;
    wire [31:0] lms_data;
    wire [31:0] lms_error;
    wire        probe_valid;
    wire [3:0]  probe_channel;
    wire [31:0] probe_sample;
    wire        probe_negative;
    wire        probe_restart;
    wire        probe_end;
    wire        hold;
    wire        lane_idle;
    wire        readback_staging_full;
    wire        readback_sample_taken;
    wire        feedforward_free;
    wire        feedback_free;
    wire [3:0]  readback_engine_channel;
    wire [4:0]  readback_pass_number;
    wire [31:0] readback_staged_decision;
    wire        readback_feedforward;
    wire        readback_feedback;
    wire        readback_decision;
    wire [8:0]  readback_address;
    wire [31:0] feedforward_capture;
    wire [31:0] feedback_capture;
    wire [31:0] decision_capture;

    eq_scheduler u_scheduler (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .init_done                 (init_done),
        .head_valid                (head_valid),
        .head_entry                (head_entry),
        .head_select               (head_select),
        .pop                       (pop),
        .sample_port_busy          (sample_valid),
        .head_channel              (head_channel),
        .s_enable                  (s_enable),
        .s_pattern_frame           (s_pattern_frame),
        .s_pattern_block           (s_pattern_block),
        .p_modulation              (p_modulation),
        .p_rate                    (p_rate),
        .p_iteration_limit         (p_iteration_limit),
        .p_llr_scale               (p_llr_scale),
        .push_select               (push_select),
        .push_sample               (push_sample),
        .stage_count               (stage_count),
        .feedforward_read          (feedforward_read),
        .feedforward_read_address  (feedforward_read_address),
        .feedforward_rdata         (feedforward_rdata),
        .feedback_read             (feedback_read),
        .feedback_read_address     (feedback_read_address),
        .feedback_rdata            (feedback_rdata),
        .sample_read               (sample_read),
        .sample_read_address       (sample_read_address),
        .sample_rdata              (sample_rdata),
        .decision_read             (decision_read),
        .decision_read_address     (decision_read_address),
        .decision_rdata            (decision_rdata),
        .sample_write              (sample_write),
        .sample_write_address      (sample_write_address),
        .sample_write_data         (sample_write_data),
        .decision_write            (decision_write),
        .decision_write_address    (decision_write_address),
        .decision_write_data       (decision_write_data),
        .filter_valid              (filter_valid),
        .filter_first              (filter_first),
        .filter_last               (filter_last),
        .filter_tap                (filter_tap),
        .filter_data               (filter_data),
        .result_probe              (result_probe),
        .result_reference_negative (result_reference_negative),
        .result_modulation         (result_modulation),
        .result_valid              (result_valid),
        .y_i                       (y_i),
        .y_q                       (y_q),
        .decision_i                (decision_i),
        .decision_q                (decision_q),
        .error_i                   (error_i),
        .error_q                   (error_q),
        .lms_valid                 (lms_valid),
        .lms_feedback              (lms_feedback),
        .lms_address               (lms_address),
        .lms_probe                 (lms_probe),
        .lms_tap                   (lms_tap),
        .lms_data                  (lms_data),
        .lms_error                 (lms_error),
        .probe_valid               (probe_valid),
        .probe_channel             (probe_channel),
        .probe_sample              (probe_sample),
        .probe_negative            (probe_negative),
        .probe_restart             (probe_restart),
        .probe_end                 (probe_end),
        .hold                      (hold),
        .lane_idle                 (lane_idle),
        .readback_staging_full     (readback_staging_full),
        .readback_sample_taken     (readback_sample_taken),
        .feedforward_free          (feedforward_free),
        .feedback_free             (feedback_free),
        .readback_channel          (readback_engine_channel),
        .readback_pass_number      (readback_pass_number),
        .readback_staged_decision  (readback_staged_decision),
        .readback_feedforward      (readback_feedforward),
        .readback_feedback         (readback_feedback),
        .readback_decision         (readback_decision),
        .readback_address          (readback_address),
        .feedforward_capture       (feedforward_capture),
        .feedback_capture          (feedback_capture),
        .decision_capture          (decision_capture),
        .owed_abort_valid          (owed_abort_valid),
        .owed_abort_channel        (owed_abort_channel),
        .owed_abort_taken          (owed_abort_taken),
        .disable_valid             (disable_valid),
        .disable_channel           (disable_channel),
        .pass_done                 (pass_done),
        .pass_done_channel         (pass_done_channel),
        .sym_valid                 (sym_valid),
        .sym_channel               (sym_channel),
        .sym_i                     (sym_i),
        .sym_q                     (sym_q),
        .sym_modulation            (sym_modulation),
        .sym_llr_scale             (sym_llr_scale),
        .sym_rate                  (sym_rate),
        .sym_iteration_limit       (sym_iteration_limit),
        .sym_first                 (sym_first),
        .sym_last                  (sym_last),
        .frame_abort_valid         (frame_abort_valid),
        .frame_abort_channel       (frame_abort_channel)
    );

    // LANES
    eq_filter_lane u_filter_lane (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .scan_en                   (scan_en),
        .operand_valid             (filter_valid),
        .operand_first             (filter_first),
        .operand_last              (filter_last),
        .operand_tap               (filter_tap),
        .operand_data              (filter_data),
        .result_probe              (result_probe),
        .result_reference_negative (result_reference_negative),
        .result_modulation         (result_modulation),
        .result_valid              (result_valid),
        .y_i                       (y_i),
        .y_q                       (y_q),
        .decision_i                (decision_i),
        .decision_q                (decision_q),
        .error_i                   (error_i),
        .error_q                   (error_q)
    );

    eq_lms_lane u_lms_lane (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .operand_valid     (lms_valid),
        .operand_feedback  (lms_feedback),
        .operand_address   (lms_address),
        .operand_probe     (lms_probe),
        .operand_tap       (lms_tap),
        .operand_data      (lms_data),
        .operand_error     (lms_error),
        .write_feedforward (tap_write_feedforward),
        .write_feedback    (tap_write_feedback),
        .write_address     (tap_write_address),
        .write_data        (tap_write_data)
    );

    // CORRECTIONS
    eq_estimator u_estimator (
        .clk            (clk),
        .rst_n          (rst_n),
        .probe_valid    (probe_valid),
        .probe_channel  (probe_channel),
        .probe_sample   (probe_sample),
        .probe_negative (probe_negative),
        .probe_restart  (probe_restart),
        .probe_end      (probe_end),
        .corr_valid     (corr_valid),
        .corr_channel   (corr_channel),
        .corr_gain      (corr_gain),
        .corr_freq      (corr_freq)
    );

    // READBACK
    // A request waits for the end of memory initialisation, which would otherwise
    // hand out taps and decisions that were never written.
    eq_readback u_readback (
        .clk                 (clk),
        .rst_n               (rst_n),
        .readback_valid      (readback_valid),
        .readback_channel    (readback_channel),
        .readback_ready      (readback_ready),
        .rejected_count      (rejected_count),
        .hold                (hold),
        .lane_idle           (lane_idle & init_done),
        .staging_full        (readback_staging_full),
        .sample_taken        (readback_sample_taken),
        .feedforward_free    (feedforward_free),
        .feedback_free       (feedback_free),
        .channel             (readback_engine_channel),
        .pass_number         (readback_pass_number),
        .staged_decision     (readback_staged_decision),
        .read_feedforward    (readback_feedforward),
        .read_feedback       (readback_feedback),
        .read_decision       (readback_decision),
        .read_address        (readback_address),
        .feedforward_capture (feedforward_capture),
        .feedback_capture    (feedback_capture),
        .decision_capture    (decision_capture),
        .rb_valid            (rb_valid),
        .rb_data             (rb_data),
        .rb_last             (rb_last),
        .rb_ready            (rb_ready)
    );

endmodule
