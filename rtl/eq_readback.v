// Readback of a channel's taps and recent decisions as one host packet.
module eq_readback (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        readback_valid,
    input  wire [3:0]  readback_channel,
    output wire        readback_ready,
    input  wire [7:0]  rejected_count,

    output wire        hold,               // keeps passes of the channel from starting
    input  wire        lane_idle,
    input  wire        staging_full,       // of the channel under readback
    input  wire        sample_taken,
    input  wire        feedforward_free,
    input  wire        feedback_free,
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

    localparam IDLE = 2'd0;
    localparam WAIT = 2'd1;
    localparam RUN = 2'd2;

    reg [1:0]  state;
    reg [3:0]  channel_reg;
    reg [6:0]  read_entry;                 // 0..31 feedforward, 32..63 feedback, 64..95 decisions
    reg [4:0]  pass_base;                  // ring position of the oldest decision
    reg [31:0] staged_copy;
    reg        running_on;                 // the channel took a sample during the packet
    reg        staging_full_copy;

    wire reading = state == RUN && read_entry != 7'd96;

    assign readback_ready = state == IDLE;
    assign channel = channel_reg;

    // A held pass must never sit on a full staging, because the next sample would
    // overrun it and lose the frame. Once the channel takes a sample the packet
    // cannot be exact anyway, so its passes run and the reads share the ports.
    assign hold = (state == WAIT || reading) && !running_on && !staging_full_copy;

    // CHANNEL STATE COPIES
    // Both are copied every cycle. They are stable during the reads unless the
    // channel runs on, and then each read still finds a whole pass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_base <= 5'd0;
            staged_copy <= 32'd0;
            staging_full_copy <= 1'b0;
        end else begin
            pass_base <= pass_number;
            staged_copy <= staged_decision;
            staging_full_copy <= staging_full;
        end
    end

    // MEMORY READS
    // A read goes out only in a cycle where neither lane uses the port, and only
    // when the buffer has room for it and for the reads still in flight.
    reg [2:0]  buffer_count;
    reg        flight_valid_1;
    reg        flight_valid_2;
    reg [1:0]  flight_kind_1;              // 0 feedforward, 1 feedback, 2 decision, 3 staged
    reg [1:0]  flight_kind_2;

    wire [2:0] occupancy = buffer_count + {2'd0, flight_valid_1} + {2'd0, flight_valid_2};
    wire [1:0] read_kind = (read_entry == 7'd95) ? 2'd3 : read_entry[6:5];
    wire       port_free = (read_kind == 2'd0) ? feedforward_free : (read_kind == 2'd3 || feedback_free);
    wire       issue = reading && occupancy < 3'd4 && port_free;
    wire [4:0] decision_slot = pass_base + read_entry[4:0];

    assign read_feedforward = issue && read_kind == 2'd0;
    assign read_feedback = issue && read_kind == 2'd1;
    assign read_decision = issue && read_kind == 2'd2;
    assign read_address = {channel_reg, read_entry[6] ? decision_slot : read_entry[4:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid_1 <= 1'b0;
            flight_valid_2 <= 1'b0;
            flight_kind_1 <= 2'd0;
            flight_kind_2 <= 2'd0;
        end else begin
            flight_valid_1 <= issue;
            flight_valid_2 <= flight_valid_1;
            flight_kind_1 <= read_kind;
            flight_kind_2 <= flight_kind_1;
        end
    end

    reg [31:0] arrived;

    always @(*) begin
        case (flight_kind_2)
            2'd0: arrived = feedforward_capture;
            2'd1: arrived = feedback_capture;
            2'd2: arrived = decision_capture;
            default: arrived = staged_copy;
        endcase
    end

    // ENTRY BUFFER
    reg [31:0] buffer [0:3];
    reg [1:0]  buffer_write;
    reg [1:0]  buffer_read;
    reg        second_half;                // the Q word of the head entry is next
    reg [6:0]  send_entry;

    wire buffer_empty = buffer_count == 3'd0;
    wire word_space = !rb_valid || rb_ready;
    wire send_word = state == RUN && word_space && !buffer_empty;
    wire send_pop = send_word && second_half;
    wire [31:0] head = buffer[buffer_read];

    integer slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 4; slot = slot + 1)
                buffer[slot] <= 32'd0;
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            if (flight_valid_2) begin
                buffer[buffer_write] <= arrived;
                buffer_write <= buffer_write + 2'd1;
            end
            if (send_pop)
                buffer_read <= buffer_read + 2'd1;
            buffer_count <= buffer_count + {2'd0, flight_valid_2} - {2'd0, send_pop};
        end
    end

    // PACKET
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            channel_reg <= 4'd0;
            read_entry <= 7'd0;
            send_entry <= 7'd0;
            second_half <= 1'b0;
            rb_valid <= 1'b0;
            rb_data <= 32'd0;
            rb_last <= 1'b0;
            running_on <= 1'b0;
        end else begin
            if (state == IDLE)
                running_on <= 1'b0;
            else if (sample_taken)
                running_on <= 1'b1;

            case (state)
                IDLE: begin
                    if (readback_valid) begin
                        channel_reg <= readback_channel;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (lane_idle || running_on) begin
                        rb_valid <= 1'b1;
                        rb_data <= {1'b1, 3'd2, channel_reg, rejected_count, 8'd192, 8'd0};
                        rb_last <= 1'b0;
                        read_entry <= 7'd0;
                        send_entry <= 7'd0;
                        second_half <= 1'b0;
                        state <= RUN;
                    end
                end
                default: begin
                    if (issue)
                        read_entry <= read_entry + 7'd1;
                    if (send_word) begin
                        rb_valid <= 1'b1;
                        rb_data <= {16'd0, second_half ? head[15:0] : head[31:16]};
                        rb_last <= second_half && send_entry == 7'd95;
                        second_half <= !second_half;
                        if (second_half)
                            send_entry <= send_entry + 7'd1;
                    end else if (rb_ready) begin
                        rb_valid <= 1'b0;
                        rb_last <= 1'b0;
                        if (rb_last)
                            state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
