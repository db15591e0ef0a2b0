// Merope-RX receive block top level.
module merope_rx #(
    parameter NODE_UNITS = 8
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,
    input  wire        fe_sample_valid,
    input  wire [3:0]  fe_sample_channel,
    input  wire [15:0] fe_sample_i,
    input  wire [15:0] fe_sample_q,
    output wire        fe_corr_valid,
    output wire [3:0]  fe_corr_channel,
    output wire [15:0] fe_corr_gain,
    output wire [15:0] fe_corr_freq,
    input  wire [31:0] host_in_data,
    input  wire        host_in_valid,
    output wire        host_in_ready,
    output wire [31:0] host_out_data,
    output wire        host_out_valid,
    input  wire        host_out_ready
);

    // Chains are stitched by the flow, which also drives scan_out.
    assign scan_out = 8'd0;

    wire unused_scan_in = |scan_in;

    // RESETS
    wire core_local_rst_n;
    wire host_local_rst_n;

    reset_sync u_reset_core (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_local_rst_n)
    );

    reset_sync u_reset_host (
        .clk       (host_clk),
        .rst_n_in  (host_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (host_local_rst_n)
    );

    // FRONT END PORTS
    wire        sample_valid;
    wire [3:0]  sample_channel;
    wire [15:0] sample_i;
    wire [15:0] sample_q;
    wire        corr_valid;
    wire [3:0]  corr_channel;
    wire [15:0] corr_gain;
    wire [15:0] corr_freq;

    fe_interface u_fe (
        .clk               (core_clk),
        .rst_n             (core_local_rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .fe_sample_valid   (fe_sample_valid),
        .fe_sample_channel (fe_sample_channel),
        .fe_sample_i       (fe_sample_i),
        .fe_sample_q       (fe_sample_q),
        .sample_valid      (sample_valid),
        .sample_channel    (sample_channel),
        .sample_i          (sample_i),
        .sample_q          (sample_q),
        .corr_valid        (corr_valid),
        .corr_channel      (corr_channel),
        .corr_gain         (corr_gain),
        .corr_freq         (corr_freq),
        .fe_corr_valid     (fe_corr_valid),
        .fe_corr_channel   (fe_corr_channel),
        .fe_corr_gain      (fe_corr_gain),
        .fe_corr_freq      (fe_corr_freq)
    );

    // SEQUENCER
    wire        rx_valid;
    wire [31:0] rx_data;
    wire        rx_ready;
    wire        link_down;
    wire [3:0]  s_channel;
    wire        s_enable;
    wire [15:0] s_pattern_frame;
    wire [15:0] s_pattern_block;
    wire [1:0]  s_modulation;
    wire [3:0]  p_channel;
    wire [1:0]  p_modulation;
    wire [1:0]  p_rate;
    wire [4:0]  p_iteration_limit;
    wire [7:0]  p_llr_scale;
    wire        p_scale_source;
    wire        apply_valid;
    wire [3:0]  apply_channel;
    wire [15:0] channel_locked;
    wire        readback_valid;
    wire [3:0]  readback_channel;
    wire        readback_ready;
    wire [7:0]  rejected_count;

    sequencer u_sequencer (
        .clk               (core_clk),
        .rst_n             (core_local_rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .rx_valid          (rx_valid),
        .rx_data           (rx_data),
        .rx_ready          (rx_ready),
        .link_down         (link_down),
        .s_channel         (s_channel),
        .s_enable          (s_enable),
        .s_pattern_frame   (s_pattern_frame),
        .s_pattern_block   (s_pattern_block),
        .s_modulation      (s_modulation),
        .p_channel         (p_channel),
        .p_modulation      (p_modulation),
        .p_rate            (p_rate),
        .p_iteration_limit (p_iteration_limit),
        .p_llr_scale       (p_llr_scale),
        .p_scale_source    (p_scale_source),
        .apply_valid       (apply_valid),
        .apply_channel     (apply_channel),
        .channel_locked    (channel_locked),
        .readback_valid    (readback_valid),
        .readback_channel  (readback_channel),
        .readback_ready    (readback_ready),
        .rejected_count    (rejected_count)
    );

    // EQUALIZER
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
    wire        rb_valid;
    wire [31:0] rb_data;
    wire        rb_last;
    wire        rb_ready;

    equalizer u_equalizer (
        .clk                 (core_clk),
        .rst_n               (core_local_rst_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .sample_valid        (sample_valid),
        .sample_channel      (sample_channel),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .s_channel           (s_channel),
        .s_enable            (s_enable),
        .s_pattern_frame     (s_pattern_frame),
        .s_pattern_block     (s_pattern_block),
        .s_modulation        (s_modulation),
        .p_channel           (p_channel),
        .p_modulation        (p_modulation),
        .p_rate              (p_rate),
        .p_iteration_limit   (p_iteration_limit),
        .p_llr_scale         (p_llr_scale),
        .p_scale_source      (p_scale_source),
        .apply_valid         (apply_valid),
        .apply_channel       (apply_channel),
        .channel_locked      (channel_locked),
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
        .corr_valid          (corr_valid),
        .corr_channel        (corr_channel),
        .corr_gain           (corr_gain),
        .corr_freq           (corr_freq),
        .readback_valid      (readback_valid),
        .readback_channel    (readback_channel),
        .readback_ready      (readback_ready),
        .rejected_count      (rejected_count),
        .rb_valid            (rb_valid),
        .rb_data             (rb_data),
        .rb_last             (rb_last),
        .rb_ready            (rb_ready)
    );

    // DEMAPPER
    wire        llr_valid;
    wire [3:0]  llr_channel;
    wire [2:0]  llr_count;
    wire [23:0] llr_data;
    wire        llr_first;
    wire        llr_last;
    wire [1:0]  llr_rate;
    wire [4:0]  llr_iteration_limit;
    wire [1:0]  llr_modulation;
    wire        llr_abort_valid;
    wire [3:0]  llr_abort_channel;

    demapper u_demapper (
        .clk                 (core_clk),
        .rst_n               (core_local_rst_n),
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
        .llr_valid           (llr_valid),
        .llr_channel         (llr_channel),
        .llr_count           (llr_count),
        .llr_data            (llr_data),
        .llr_first           (llr_first),
        .llr_last            (llr_last),
        .llr_rate            (llr_rate),
        .llr_iteration_limit (llr_iteration_limit),
        .llr_modulation      (llr_modulation),
        .llr_abort_valid     (llr_abort_valid),
        .llr_abort_channel   (llr_abort_channel)
    );

    // DEINTERLEAVER
    wire        cw_valid;
    wire [3:0]  cw_channel;
    wire [1:0]  cw_rate;
    wire [4:0]  cw_iteration_limit;
    wire [1:0]  cw_modulation;
    wire [7:0]  cw_sequence;
    wire [6:0]  cw_drops;
    wire        cw_pop;
    wire        ld_read;
    wire [6:0]  ld_word;
    wire        ld_grant;
    wire        ld_rdata_valid;
    wire [63:0] ld_rdata;

    deinterleaver u_deinterleaver (
        .clk                 (core_clk),
        .rst_n               (core_local_rst_n),
        .scan_en             (scan_en),
        .scan_mode           (scan_mode),
        .llr_valid           (llr_valid),
        .llr_channel         (llr_channel),
        .llr_count           (llr_count),
        .llr_data            (llr_data),
        .llr_first           (llr_first),
        .llr_last            (llr_last),
        .llr_rate            (llr_rate),
        .llr_iteration_limit (llr_iteration_limit),
        .llr_modulation      (llr_modulation),
        .llr_abort_valid     (llr_abort_valid),
        .llr_abort_channel   (llr_abort_channel),
        .cw_valid            (cw_valid),
        .cw_channel          (cw_channel),
        .cw_rate             (cw_rate),
        .cw_iteration_limit  (cw_iteration_limit),
        .cw_modulation       (cw_modulation),
        .cw_sequence         (cw_sequence),
        .cw_drops            (cw_drops),
        .cw_pop              (cw_pop),
        .ld_read             (ld_read),
        .ld_word             (ld_word),
        .ld_grant            (ld_grant),
        .ld_rdata_valid      (ld_rdata_valid),
        .ld_rdata            (ld_rdata)
    );

    // DECODER
    wire        cw_out_valid;
    wire [31:0] cw_out_data;
    wire        cw_out_last;
    wire        cw_out_ready;

    ldpc_decoder #(
        .NODE_UNITS (NODE_UNITS)
    ) u_decoder (
        .clk                (core_clk),
        .rst_n              (core_local_rst_n),
        .scan_en            (scan_en),
        .scan_mode          (scan_mode),
        .cw_valid           (cw_valid),
        .cw_channel         (cw_channel),
        .cw_rate            (cw_rate),
        .cw_iteration_limit (cw_iteration_limit),
        .cw_modulation      (cw_modulation),
        .cw_sequence        (cw_sequence),
        .cw_drops           (cw_drops),
        .cw_pop             (cw_pop),
        .ld_read            (ld_read),
        .ld_word            (ld_word),
        .ld_grant           (ld_grant),
        .ld_rdata_valid     (ld_rdata_valid),
        .ld_rdata           (ld_rdata),
        .cw_out_valid       (cw_out_valid),
        .cw_out_data        (cw_out_data),
        .cw_out_last        (cw_out_last),
        .cw_out_ready       (cw_out_ready)
    );

    // HOST LINK
    wire        tx_valid;
    wire [31:0] tx_data;
    wire        tx_ready;

    host_out_arbiter u_arbiter (
        .clk       (core_clk),
        .rst_n     (core_local_rst_n),
        .scan_en   (scan_en),
        .scan_mode (scan_mode),
        .link_down (link_down),
        .cw_valid  (cw_out_valid),
        .cw_data   (cw_out_data),
        .cw_last   (cw_out_last),
        .cw_ready  (cw_out_ready),
        .rb_valid  (rb_valid),
        .rb_data   (rb_data),
        .rb_last   (rb_last),
        .rb_ready  (rb_ready),
        .tx_valid  (tx_valid),
        .tx_data   (tx_data),
        .tx_ready  (tx_ready)
    );

    host_interface u_host (
        .clk            (core_clk),
        .rst_n          (core_local_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .host_clk       (host_clk),
        .host_rst_n     (host_local_rst_n),
        .rx_valid       (rx_valid),
        .rx_data        (rx_data),
        .rx_ready       (rx_ready),
        .tx_valid       (tx_valid),
        .tx_data        (tx_data),
        .tx_ready       (tx_ready),
        .link_down      (link_down),
        .host_in_data   (host_in_data),
        .host_in_valid  (host_in_valid),
        .host_in_ready  (host_in_ready),
        .host_out_data  (host_out_data),
        .host_out_valid (host_out_valid),
        .host_out_ready (host_out_ready)
    );

endmodule
