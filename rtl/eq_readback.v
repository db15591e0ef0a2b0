// Readback of a channel's taps and recent decisions as one host packet.
module eq_readback (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        readback_valid,
    input  wire [3:0]  readback_channel,
    output wire        readback_ready,
    input  wire [7:0]  rejected_count,

    output wire        hold,               // keeps new passes from starting
    input  wire        lane_idle,
    output wire [3:0]  channel,
    input  wire [4:0]  pass_number,        // of the channel under readback
    input  wire [31:0] staged_decision,

    output wire        read_feedforward,
    output wire        read_feedback,
    output wire        read_decision,
    output wire [8:0]  read_address,
    input  wire [31:0] feedforward_capture,
    input  wire [31:0] feedback_capture,
    input  wire [31:0] decision_capture,

    output reg         rb_valid,
    output reg  [31:0] rb_data,
    output reg         rb_last,
    input  wire        rb_ready
);

    localparam IDLE = 3'd0;
    localparam WAIT = 3'd1;
    localparam HEADER = 3'd2;
    localparam ISSUE = 3'd3;
    localparam CAPTURE = 3'd4;
    localparam LOAD = 3'd5;
    localparam SEND_I = 3'd6;
    localparam SEND_Q = 3'd7;

    reg [2:0]  state;
    reg [3:0]  channel_reg;
    reg [6:0]  entry;                      // 0..31 feedforward, 32..63 feedback, 64..95 decisions
    reg [15:0] value_q;
    reg [4:0]  pass_base;                  // pass number of the channel, settled before the first read
    reg [31:0] staged_copy;

    assign readback_ready = state == IDLE;
    assign channel = channel_reg;
    assign hold = (state != IDLE) && !((state == SEND_I || state == SEND_Q) && entry == 7'd95);

    // MEMORY READS
    wire [4:0] decision_slot = pass_base + entry[4:0];
    wire       issue = state == ISSUE;

    assign read_feedforward = issue && entry[6:5] == 2'd0;
    assign read_feedback = issue && entry[6:5] == 2'd1;
    assign read_decision = issue && entry[6:5] == 2'd2 && entry != 7'd95;
    assign read_address = {channel_reg, entry[6] ? decision_slot : entry[4:0]};

    reg [31:0] selected;

    always @(*) begin
        case (entry[6:5])
            2'd0: selected = feedforward_capture;
            2'd1: selected = feedback_capture;
            default: selected = (entry == 7'd95) ? staged_copy : decision_capture;
        endcase
    end

    // CHANNEL STATE COPIES
    // Both are copied every cycle. No pass runs from the WAIT state on, so they are
    // stable long before the first read.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_base <= 5'd0;
            staged_copy <= 32'd0;
        end else begin
            pass_base <= pass_number;
            staged_copy <= staged_decision;
        end
    end

    // PACKET
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            channel_reg <= 4'd0;
            entry <= 7'd0;
            value_q <= 16'd0;
            rb_valid <= 1'b0;
            rb_data <= 32'd0;
            rb_last <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (readback_valid) begin
                        channel_reg <= readback_channel;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (lane_idle) begin
                        rb_valid <= 1'b1;
                        rb_data <= {1'b1, 3'd2, channel_reg, rejected_count, 8'd192, 8'd0};
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (rb_ready) begin
                        rb_valid <= 1'b0;
                        entry <= 7'd0;
                        state <= ISSUE;
                    end
                end
                ISSUE: begin
                    state <= CAPTURE;
                end
                CAPTURE: begin
                    state <= LOAD;
                end
                LOAD: begin
                    rb_valid <= 1'b1;
                    rb_data <= {16'd0, selected[31:16]};
                    value_q <= selected[15:0];
                    state <= SEND_I;
                end
                SEND_I: begin
                    if (rb_ready) begin
                        rb_data <= {16'd0, value_q};
                        rb_last <= entry == 7'd95;
                        state <= SEND_Q;
                    end
                end
                default: begin
                    if (rb_ready) begin
                        rb_valid <= 1'b0;
                        rb_last <= 1'b0;
                        if (entry == 7'd95) begin
                            state <= IDLE;
                        end else begin
                            entry <= entry + 7'd1;
                            state <= ISSUE;
                        end
                    end
                end
            endcase
        end
    end

endmodule
