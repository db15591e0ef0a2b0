// Scheduler, filter lane and demapper joined as in equalizer and merope_rx.
module eq_core (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        init_done,
    input  wire        head_valid,
    input  wire [16:0] head_entry,
    input  wire [15:0] head_select,
    output wire        pop,
    input  wire        sample_port_busy,
    output wire [3:0]  head_channel,
    input  wire        s_enable,
    input  wire [15:0] s_pattern_frame,
    input  wire [15:0] s_pattern_block,
    input  wire [1:0]  p_modulation,
    input  wire [1:0]  p_rate,
    input  wire [4:0]  p_iteration_limit,
    input  wire [7:0]  p_llr_scale,
    input  wire [15:0] push_select,
    input  wire [31:0] push_sample,
    output wire [31:0] stage_count,
    output wire        feedforward_read,
    output wire [8:0]  feedforward_read_address,
    input  wire [31:0] feedforward_rdata,
    output wire        feedback_read,
    output wire [8:0]  feedback_read_address,
    input  wire [31:0] feedback_rdata,
    output wire        sample_read,
    output wire [8:0]  sample_read_address,
    input  wire [31:0] sample_rdata,
    output wire        decision_read,
    output wire [8:0]  decision_read_address,
    input  wire [31:0] decision_rdata,
    output wire        sample_write,
    output wire [8:0]  sample_write_address,
    output wire [31:0] sample_write_data,
    output wire        decision_write,
    output wire [8:0]  decision_write_address,
    output wire [31:0] decision_write_data,
    output wire        lms_valid,
    output wire        lms_feedback,
    output wire [8:0]  lms_address,
    output wire        lms_probe,
    output wire [31:0] lms_tap,
    output wire [31:0] lms_data,
    output wire [31:0] lms_error,
    output wire        probe_valid,
    output wire [3:0]  probe_channel,
    output wire [31:0] probe_sample,
    output wire        probe_negative,
    output wire        probe_restart,
    output wire        probe_end,
    input  wire        hold,
    output wire        lane_idle,
    output wire        readback_staging_full,
    output wire        readback_sample_taken,
    output wire        feedforward_free,
    output wire        feedback_free,
    input  wire [3:0]  readback_channel,
    output wire [4:0]  readback_pass_number,
    output wire [31:0] readback_staged_decision,
    input  wire        readback_feedforward,
    input  wire        readback_feedback,
    input  wire        readback_decision,
    input  wire [8:0]  readback_address,
    output wire [31:0] feedforward_capture,
    output wire [31:0] feedback_capture,
    output wire [31:0] decision_capture,
    input  wire        owed_abort_valid,
    input  wire [3:0]  owed_abort_channel,
    output wire        owed_abort_taken,
    output wire        disable_valid,
    output wire [3:0]  disable_channel,
    output wire        pass_done,
    output wire [3:0]  pass_done_channel,
    output wire        d_llr_valid,
    output wire [3:0]  d_llr_channel,
    output wire [2:0]  d_llr_count,
    output wire [23:0] d_llr_data,
    output wire        d_llr_first,
    output wire        d_llr_last,
    output wire [1:0]  d_llr_rate,
    output wire [4:0]  d_llr_iteration_limit,
    output wire [1:0]  d_llr_modulation,
    output wire        d_llr_abort_valid,
    output wire [3:0]  d_llr_abort_channel,
    output wire        x_sym_valid,
    output wire [3:0]  x_sym_channel,
    output wire [15:0] x_sym_i,
    output wire [15:0] x_sym_q,
    output wire [1:0]  x_sym_modulation,
    output wire [7:0]  x_sym_llr_scale,
    output wire [4:0]  x_sym_iteration_limit,
    output wire        x_sym_first,
    output wire        x_sym_last,
    output wire        x_frame_abort_valid,
    output wire [3:0]  x_frame_abort_channel
);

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
    wire        sym_valid;
    wire [3:0]  sym_channel;
    wire [15:0] sym_i;
    wire [15:0] sym_q;
    wire [1:0]  sym_modulation;
    wire [7:0]  sym_llr_scale;
    wire [1:0]  sym_rate;
    wire [4:0]  sym_iteration_limit;
    wire        sym_first;
    wire        sym_last;
    wire        frame_abort_valid;
    wire [3:0]  frame_abort_channel;

    // SCHEDULER
    eq_scheduler u_scheduler (
        .clk                       (clk),
        .rst_n                     (rst_n),
        .init_done                 (init_done),
        .head_valid                (head_valid),
        .head_entry                (head_entry),
        .head_select               (head_select),
        .pop                       (pop),
        .sample_port_busy          (sample_port_busy),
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
        .readback_channel          (readback_channel),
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

    // FILTER LANE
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

    // DEMAPPER
    demapper u_demapper (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .sym_valid           (sym_valid),
        .sym_channel         (sym_channel),
        .sym_i               (sym_i),
        .sym_q               (sym_q),
        .sym_modulation      (sym_modulation),
        .sym_llr_scale       (sym_llr_scale),
        .sym_rate            (sym_rate),
        .sym_iteration_limit (sym_iteration_limit),
        .sym_first           (sym_first),
        .sym_last            (sym_last),
        .frame_abort_valid   (frame_abort_valid),
        .frame_abort_channel (frame_abort_channel),
        .llr_valid           (d_llr_valid),
        .llr_channel         (d_llr_channel),
        .llr_count           (d_llr_count),
        .llr_data            (d_llr_data),
        .llr_first           (d_llr_first),
        .llr_last            (d_llr_last),
        .llr_rate            (d_llr_rate),
        .llr_iteration_limit (d_llr_iteration_limit),
        .llr_modulation      (d_llr_modulation),
        .llr_abort_valid     (d_llr_abort_valid),
        .llr_abort_channel   (d_llr_abort_channel)
    );

    // SYMBOL PORTS
    assign x_sym_valid = sym_valid;
    assign x_sym_channel = sym_channel;
    assign x_sym_i = sym_i;
    assign x_sym_q = sym_q;
    assign x_sym_modulation = sym_modulation;
    assign x_sym_llr_scale = sym_llr_scale;
    assign x_sym_iteration_limit = sym_iteration_limit;
    assign x_sym_first = sym_first;
    assign x_sym_last = sym_last;
    assign x_frame_abort_valid = frame_abort_valid;
    assign x_frame_abort_channel = frame_abort_channel;
endmodule
