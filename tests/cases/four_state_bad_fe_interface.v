// Port registers between the channelizer and the equalizer.
module fe_interface (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        fe_sample_valid,
    input  wire [3:0]  fe_sample_channel,
    input  wire [15:0] fe_sample_i,
    input  wire [15:0] fe_sample_q,
    output reg         sample_valid,
    output reg  [3:0]  sample_channel,
    output reg  [15:0] sample_i,
    output reg  [15:0] sample_q,
    input  wire        corr_valid,
    input  wire [3:0]  corr_channel,
    input  wire [15:0] corr_gain,
    input  wire [15:0] corr_freq,
    output reg         fe_corr_valid,
    output reg  [3:0]  fe_corr_channel,
    output reg  [15:0] fe_corr_gain,
    output reg  [15:0] fe_corr_freq
);

    wire unused_scan = scan_en | scan_mode;

    // SAMPLE INPUT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
            sample_channel <= 4'd0;
            sample_i <= 16'd0;
            sample_q <= 16'd0;
        end else begin
            sample_valid <= fe_sample_valid;
            sample_channel <= fe_sample_channel;
            sample_i <= fe_sample_i;
            sample_q <= fe_sample_q;
        end
    end

    // CORRECTION OUTPUT
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fe_corr_channel <= 4'd0;
            fe_corr_gain <= 16'd0;
            fe_corr_freq <= 16'd0;
        end else begin
            fe_corr_channel <= corr_channel;
            fe_corr_gain <= corr_gain;
            fe_corr_freq <= corr_freq;
        end
    end

    // The valid flop has lost its reset and loads only on a change, so it never leaves its power-up state.
    always @(posedge clk) begin
        if (corr_valid || fe_corr_valid)
            fe_corr_valid <= corr_valid;
    end

endmodule
