// Runs queued passes on the filter and LMS lanes and holds the staging buffer.
module eq_scheduler (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_done,

    // PASS QUEUE
    input  wire        head_valid,
    input  wire [16:0] head_entry,
    input  wire [15:0] head_select,        // one-hot channel of the head entry
    output wire        pop,
    input  wire        sample_port_busy,   // settings port S is taken by an arriving sample
    output wire [3:0]  head_channel,

    // SETTINGS
    input  wire        s_enable,
    input  wire [15:0] s_pattern_frame,
    input  wire [15:0] s_pattern_block,
    input  wire [1:0]  p_modulation,
    input  wire [1:0]  p_rate,
    input  wire [4:0]  p_iteration_limit,
    input  wire [7:0]  p_llr_scale,

    // STAGING
    input  wire [15:0] push_select,        // one-hot channel of an accepted sample
    input  wire [31:0] push_sample,
    output wire [31:0] stage_count,        // two bits per channel

    // MEMORY READ PORTS
    output reg         feedforward_read,
    output reg  [8:0]  feedforward_read_address,
    input  wire [31:0] feedforward_rdata,
    output reg         feedback_read,
    output reg  [8:0]  feedback_read_address,
    input  wire [31:0] feedback_rdata,
    output reg         sample_read,
    output reg  [8:0]  sample_read_address,
    input  wire [31:0] sample_rdata,
    output reg         decision_read,
    output reg  [8:0]  decision_read_address,
    input  wire [31:0] decision_rdata,

    // HISTORY WRITES
    output reg         sample_write,
    output reg  [8:0]  sample_write_address,
    output reg  [31:0] sample_write_data,
    output reg         decision_write,
    output reg  [8:0]  decision_write_address,
    output reg  [31:0] decision_write_data,

    // FILTER LANE
    output wire        filter_valid,
    output wire        filter_first,
    output wire        filter_last,
    output wire [31:0] filter_tap,
    output wire [31:0] filter_data,
    output wire        result_probe,
    output wire        result_reference_negative,
    output wire [1:0]  result_modulation,
    input  wire        result_valid,
    input  wire [15:0] y_i,
    input  wire [15:0] y_q,
    input  wire [15:0] decision_i,
    input  wire [15:0] decision_q,
    input  wire [15:0] error_i,
    input  wire [15:0] error_q,

    // LMS LANE
    output wire        lms_valid,
    output wire        lms_feedback,
    output wire [8:0]  lms_address,
    output wire        lms_probe,
    output wire [31:0] lms_tap,
    output wire [31:0] lms_data,
    output wire [31:0] lms_error,

    // ESTIMATOR
    output wire        probe_valid,
    output wire [3:0]  probe_channel,
    output wire [31:0] probe_sample,
    output wire        probe_negative,
    output wire        probe_restart,
    output wire        probe_end,

    // READBACK
    input  wire        hold,               // applies to the readback channel only
    output wire        lane_idle,          // readback channel out of the lanes
    output wire        readback_staging_full,
    output wire        readback_sample_taken,
    output wire        feedforward_free,   // port free for a readback read this cycle
    output wire        feedback_free,
    input  wire [3:0]  readback_channel,
    output wire [4:0]  readback_pass_number,
    output wire [31:0] readback_staged_decision,
    input  wire        readback_feedforward,
    input  wire        readback_feedback,
    input  wire        readback_decision,
    input  wire [8:0]  readback_address,
    output reg  [31:0] feedforward_capture,
    output reg  [31:0] feedback_capture,
    output reg  [31:0] decision_capture,

    // FRAME ABORTS OWED BY OVERRUNS
    input  wire        owed_abort_valid,
    input  wire [3:0]  owed_abort_channel,
    output wire        owed_abort_taken,

    output wire        disable_valid,
    output wire [3:0]  disable_channel,

    // SYMBOL STREAM
    output reg         pass_done,
    output reg  [3:0]  pass_done_channel,
    output reg         sym_valid,
    output reg  [3:0]  sym_channel,
    output reg  [15:0] sym_i,
    output reg  [15:0] sym_q,
    output reg  [1:0]  sym_modulation,
    output reg  [7:0]  sym_llr_scale,
    output reg  [1:0]  sym_rate,
    output reg  [4:0]  sym_iteration_limit,
    output reg         sym_first,
    output reg         sym_last,
    output reg         frame_abort_valid,
    output reg  [3:0]  frame_abort_channel
);

    // PER-CHANNEL STATE
    reg [31:0] stage_first [0:15];         // oldest waiting sample
    reg [31:0] stage_second [0:15];
    reg [1:0]  stage_used [0:15];
    reg [31:0] stage_decision [0:15];      // decision of the channel's last pass
    reg [31:0] last_error [0:15];
    reg [15:0] last_locked;
    reg [15:0] last_probe;
    reg [4:0]  ring_head [0:15];           // newest sample index written to the ring
    reg [4:0]  pass_number [0:15];
    reg [15:0] frame_open;

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_count
            assign stage_count[2*lane+1:2*lane] = stage_used[lane];
        end
    endgenerate

    // QUEUE HEAD FIELDS
    wire       head_count2 = head_entry[12];
    wire       head_probe = head_entry[10];
    wire [3:0] head_index = head_entry[9:6];
    wire       head_block0 = head_entry[5];

    assign head_channel = head_entry[16:13];

    // PASS CONTEXT (filter addresses, cycles 0 to 63)
    reg        f_valid;
    reg [5:0]  f_cycle;
    reg [3:0]  f_channel;
    reg [15:0] f_select;                   // one-hot copy of f_channel
    reg        f_count2;
    reg        f_locked;
    reg        f_probe;
    reg        f_reference;
    reg        f_probe_end;
    reg        f_restart;
    reg        f_sym_first;
    reg        f_sym_last;
    reg        f_abort;
    reg [4:0]  f_sample;                   // index of the on-time sample
    reg [31:0] f_stage_first;              // staged samples of the pass
    reg [31:0] f_stage_second;
    reg [4:0]  f_pass;
    reg [1:0]  f_modulation;
    reg [1:0]  f_rate;
    reg [4:0]  f_iteration_limit;
    reg [7:0]  f_llr_scale;

    wire lane_ready = !f_valid || f_cycle == 6'd63;

    // A readback stops only the passes of its own channel, so other channels keep their lane time.
    wire head_held = hold && head_channel == readback_channel;

    assign pop = init_done && !head_held && head_valid && lane_ready && !(head_probe && sample_port_busy);

    wire [15:0] pattern = head_block0 ? s_pattern_frame : s_pattern_block;

    // A frame that starts with the channel disabled runs its first pass unlocked and ends the lock.
    wire head_wrap = head_entry[11] && head_probe && head_block0 && head_index == 4'd0;
    wire head_disabled = head_wrap && !s_enable;

    assign disable_valid = pop && head_disabled;
    assign disable_channel = head_channel;

    // HEAD CHANNEL STAGING
    reg [31:0] head_first;
    reg [31:0] head_second;

    integer head_pick;

    always @(*) begin
        head_first = 32'd0;
        head_second = 32'd0;
        for (head_pick = 0; head_pick < 16; head_pick = head_pick + 1) begin
            head_first = head_first | (stage_first[head_pick] & {32{head_select[head_pick]}});
            head_second = head_second | (stage_second[head_pick] & {32{head_select[head_pick]}});
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            f_valid <= 1'b0;
            f_cycle <= 6'd0;
            f_channel <= 4'd0;
            f_select <= 16'd1;
            f_count2 <= 1'b0;
            f_locked <= 1'b0;
            f_probe <= 1'b0;
            f_reference <= 1'b0;
            f_probe_end <= 1'b0;
            f_restart <= 1'b0;
            f_sym_first <= 1'b0;
            f_sym_last <= 1'b0;
            f_abort <= 1'b0;
            f_sample <= 5'd0;
            f_stage_first <= 32'd0;
            f_stage_second <= 32'd0;
            f_pass <= 5'd0;
            f_modulation <= 2'd0;
            f_rate <= 2'd0;
            f_iteration_limit <= 5'd0;
            f_llr_scale <= 8'd0;
        end else if (pop) begin
            f_valid <= 1'b1;
            f_cycle <= 6'd0;
            f_channel <= head_channel;
            f_select <= 16'd1 << head_channel;
            f_count2 <= head_count2;
            f_locked <= head_entry[11] && !head_disabled;
            f_probe <= head_probe && !head_disabled;
            f_reference <= pattern[head_index];
            f_probe_end <= head_entry[4];
            f_restart <= head_entry[3];
            f_sym_first <= head_entry[2];
            f_sym_last <= head_entry[1];
            f_abort <= head_entry[0];
            f_sample <= ring_head[head_channel] + (head_count2 ? 5'd2 : 5'd1);
            f_stage_first <= head_first;
            f_stage_second <= head_second;
            f_pass <= pass_number[head_channel];
            f_modulation <= p_modulation;
            f_rate <= p_rate;
            f_iteration_limit <= p_iteration_limit;
            f_llr_scale <= p_llr_scale;
        end else if (f_valid) begin
            f_valid <= f_cycle != 6'd63;
            f_cycle <= f_cycle + 6'd1;
        end
    end

    // RUNNING CHANNEL
    // Values of the running pass's channel are picked with the one-hot select, so
    // no channel decode sits in front of these wide multiplexers.
    reg [31:0] selected_decision;
    reg [31:0] selected_error;

    integer pick;

    always @(*) begin
        selected_decision = 32'd0;
        selected_error = 32'd0;
        for (pick = 0; pick < 16; pick = pick + 1) begin
            selected_decision = selected_decision | (stage_decision[pick] & {32{f_select[pick]}});
            selected_error = selected_error | (last_error[pick] & {32{f_select[pick]}});
        end
    end

    wire selected_locked = |(last_locked & f_select);
    wire selected_probe = |(last_probe & f_select);

    // LMS CONTEXT (cycles 32 to 95 of the pass)
    reg        l_valid;
    reg [5:0]  l_cycle;
    reg [3:0]  l_channel;
    reg        l_count2;
    reg [4:0]  l_sample;                   // on-time sample of the previous pass
    reg [4:0]  l_pass;
    reg        l_probe;
    reg [31:0] l_error;

    wire l_start = f_valid && f_cycle == 6'd31;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l_valid <= 1'b0;
            l_cycle <= 6'd0;
            l_channel <= 4'd0;
            l_count2 <= 1'b0;
            l_sample <= 5'd0;
            l_pass <= 5'd0;
            l_probe <= 1'b0;
            l_error <= 32'd0;
        end else if (l_start) begin
            l_valid <= selected_locked;
            l_cycle <= 6'd0;
            l_channel <= f_channel;
            l_count2 <= f_count2;
            l_sample <= f_sample - (f_count2 ? 5'd2 : 5'd1);
            l_pass <= f_pass;
            l_probe <= selected_probe;
            l_error <= selected_error;
        end else if (l_valid) begin
            l_valid <= l_cycle != 6'd63;
            l_cycle <= l_cycle + 6'd1;
        end
    end

    // READ ADDRESSES
    // The LMS runs 32 cycles behind the filter, so every read port serves one of them at a time.
    wire       filter_feedback = f_cycle[5];
    wire       lms_feedback_half = l_cycle[5];
    wire [4:0] filter_sample_slot = f_sample - f_cycle[4:0];
    wire [4:0] filter_decision_slot = f_pass - 5'd1 - f_cycle[4:0];
    wire [4:0] lms_sample_slot = l_sample - l_cycle[4:0];
    wire [4:0] lms_decision_slot = l_pass - 5'd2 - l_cycle[4:0];

    assign feedforward_free = !(f_valid && !filter_feedback) && !(l_valid && !lms_feedback_half);
    assign feedback_free = !(f_valid && filter_feedback) && !(l_valid && lms_feedback_half);

    always @(*) begin
        feedforward_read = 1'b0;
        feedforward_read_address = readback_address;
        feedback_read = 1'b0;
        feedback_read_address = readback_address;
        sample_read = 1'b0;
        sample_read_address = {f_channel, filter_sample_slot};
        decision_read = 1'b0;
        decision_read_address = readback_address;
        if (f_valid && !filter_feedback) begin
            feedforward_read = 1'b1;
            feedforward_read_address = {f_channel, f_cycle[4:0]};
            sample_read = 1'b1;
            sample_read_address = {f_channel, filter_sample_slot};
        end else if (l_valid && !lms_feedback_half) begin
            feedforward_read = 1'b1;
            feedforward_read_address = {l_channel, l_cycle[4:0]};
            sample_read = 1'b1;
            sample_read_address = {l_channel, lms_sample_slot};
        end else if (readback_feedforward) begin
            feedforward_read = 1'b1;
        end
        if (f_valid && filter_feedback) begin
            feedback_read = 1'b1;
            feedback_read_address = {f_channel, f_cycle[4:0]};
            decision_read = 1'b1;
            decision_read_address = {f_channel, filter_decision_slot};
        end else if (l_valid && lms_feedback_half) begin
            feedback_read = 1'b1;
            feedback_read_address = {l_channel, l_cycle[4:0]};
            decision_read = 1'b1;
            decision_read_address = {l_channel, lms_decision_slot};
        end else begin
            feedback_read = readback_feedback;
            decision_read = readback_decision;
        end
    end

    // CAPTURE REGISTERS
    reg [31:0] sample_capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            feedforward_capture <= 32'd0;
            feedback_capture <= 32'd0;
            sample_capture <= 32'd0;
            decision_capture <= 32'd0;
        end else begin
            feedforward_capture <= feedforward_rdata;
            feedback_capture <= feedback_rdata;
            sample_capture <= sample_rdata;
            decision_capture <= decision_rdata;
        end
    end

    // FILTER TAGS
    reg [1:0]  ft_valid;
    reg [11:0] ft_cycle;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ft_valid <= 2'd0;
            ft_cycle <= 12'd0;
        end else begin
            ft_valid <= {ft_valid[0], f_valid};
            ft_cycle <= {ft_cycle[5:0], f_cycle};
        end
    end

    wire [5:0] operand_cycle = ft_cycle[11:6];

    // Samples and the newest decision that are still staged bypass the ring.
    // The pass context still holds the same pass at operand cycles 0, 1 and 32.
    // The staged samples come from the copies taken at pop.
    reg [31:0] filter_data_mux;

    always @(*) begin
        if (operand_cycle == 6'd0)
            filter_data_mux = f_count2 ? f_stage_second : f_stage_first;
        else if (operand_cycle == 6'd1 && f_count2)
            filter_data_mux = f_stage_first;
        else if (operand_cycle == 6'd32)
            filter_data_mux = selected_decision;
        else if (operand_cycle[5])
            filter_data_mux = decision_capture;
        else
            filter_data_mux = sample_capture;
    end

    assign filter_valid = ft_valid[1];
    assign filter_first = operand_cycle == 6'd0;
    assign filter_last = operand_cycle == 6'd63;
    assign filter_tap = operand_cycle[5] ? feedback_capture : feedforward_capture;
    assign filter_data = filter_data_mux;

    // OLDEST SAMPLES AND DECISION FOR THE LMS
    reg [31:0] old_sample_first;           // ring slot of the on-time sample
    reg [31:0] old_sample_second;
    reg [31:0] old_decision;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            old_sample_first <= 32'd0;
            old_sample_second <= 32'd0;
            old_decision <= 32'd0;
        end else if (ft_valid[1]) begin
            if (operand_cycle == 6'd0)
                old_sample_first <= sample_capture;
            if (operand_cycle == 6'd1)
                old_sample_second <= sample_capture;
            if (operand_cycle == 6'd32)
                old_decision <= decision_capture;
        end
    end

    // LMS TAGS
    reg [1:0]  lt_valid;
    reg [11:0] lt_cycle;
    reg [7:0]  lt_channel;
    reg [1:0]  lt_count2;
    reg [1:0]  lt_probe;
    reg [63:0] lt_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lt_valid <= 2'd0;
            lt_cycle <= 12'd0;
            lt_channel <= 8'd0;
            lt_count2 <= 2'd0;
            lt_probe <= 2'd0;
            lt_error <= 64'd0;
        end else begin
            lt_valid <= {lt_valid[0], l_valid};
            lt_cycle <= {lt_cycle[5:0], l_cycle};
            lt_channel <= {lt_channel[3:0], l_channel};
            lt_count2 <= {lt_count2[0], l_count2};
            lt_probe <= {lt_probe[0], l_probe};
            lt_error <= {lt_error[31:0], l_error};
        end
    end

    wire [5:0] lms_cycle = lt_cycle[11:6];
    reg [31:0] lms_data_mux;

    always @(*) begin
        if (lms_cycle == 6'd63)
            lms_data_mux = old_decision;
        else if (lms_cycle[5])
            lms_data_mux = decision_capture;
        else if (lms_cycle == 6'd31)
            lms_data_mux = lt_count2[1] ? old_sample_second : old_sample_first;
        else if (lms_cycle == 6'd30 && lt_count2[1])
            lms_data_mux = old_sample_first;
        else
            lms_data_mux = sample_capture;
    end

    assign lms_valid = lt_valid[1];
    assign lms_feedback = lms_cycle[5];
    assign lms_address = {lt_channel[7:4], lms_cycle[4:0]};
    assign lms_probe = lt_probe[1];
    assign lms_tap = lms_cycle[5] ? feedback_capture : feedforward_capture;
    assign lms_data = lms_data_mux;
    assign lms_error = lt_error[63:32];

    // HISTORY WRITES
    // Staged samples enter the ring only after cycles 0 and 1 have read the slots they replace.
    wire stage_write_first = f_valid && f_cycle == 6'd2;
    wire stage_write_second = f_valid && f_cycle == 6'd3 && f_count2;

    // Decoded one cycle early into its own register, so the ring head enables share
    // neither the cycle compare nor the heavily loaded f_select.
    reg  [15:0] release_select;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            release_select <= 16'd0;
        else if (f_valid && f_cycle == 6'd2)
            release_select <= f_select;
        else
            release_select <= 16'd0;
    end

    always @(*) begin
        sample_write = stage_write_first | stage_write_second;
        sample_write_address = {f_channel, stage_write_second ? f_sample : f_sample - (f_count2 ? 5'd1 : 5'd0)};
        sample_write_data = stage_write_second ? f_stage_second : f_stage_first;
        decision_write = f_valid && f_cycle == 6'd33;
        decision_write_address = {f_channel, f_pass - 5'd1};
        decision_write_data = selected_decision;
    end

    // ESTIMATOR INPUT
    assign probe_valid = f_valid && f_cycle == 6'd0 && f_locked && f_probe;
    assign probe_channel = f_channel;
    assign probe_sample = f_count2 ? f_stage_second : f_stage_first;
    assign probe_negative = f_reference;
    assign probe_restart = f_restart;
    assign probe_end = f_probe_end;

    // RESULT CONTEXT (from cycle 64 until the symbol leaves)
    reg        r_locked;
    reg        r_probe;
    reg        r_reference;
    reg [3:0]  r_channel;
    reg        r_sym_first;
    reg        r_sym_last;
    reg        r_abort;
    reg [1:0]  r_modulation;
    reg [1:0]  r_rate;
    reg [4:0]  r_iteration_limit;
    reg [7:0]  r_llr_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_locked <= 1'b0;
            r_probe <= 1'b0;
            r_reference <= 1'b0;
            r_channel <= 4'd0;
            r_sym_first <= 1'b0;
            r_sym_last <= 1'b0;
            r_abort <= 1'b0;
            r_modulation <= 2'd0;
            r_rate <= 2'd0;
            r_iteration_limit <= 5'd0;
            r_llr_scale <= 8'd0;
        end else if (f_valid && f_cycle == 6'd63) begin
            r_locked <= f_locked;
            r_probe <= f_probe;
            r_reference <= f_reference;
            r_channel <= f_channel;
            r_sym_first <= f_sym_first;
            r_sym_last <= f_sym_last;
            r_abort <= f_abort;
            r_modulation <= f_modulation;
            r_rate <= f_rate;
            r_iteration_limit <= f_iteration_limit;
            r_llr_scale <= f_llr_scale;
        end
    end

    assign result_probe = r_probe;
    assign result_reference_negative = r_reference;
    assign result_modulation = r_modulation;

    // SYMBOL AND ABORT OUTPUT
    wire pass_abort = result_valid && r_abort;
    wire [3:0] abort_channel = pass_abort ? r_channel : owed_abort_channel;

    assign owed_abort_taken = owed_abort_valid && !pass_abort;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
            pass_done_channel <= 4'd0;
            sym_valid <= 1'b0;
            sym_channel <= 4'd0;
            sym_i <= 16'd0;
            sym_q <= 16'd0;
            sym_modulation <= 2'd0;
            sym_llr_scale <= 8'd0;
            sym_rate <= 2'd0;
            sym_iteration_limit <= 5'd0;
            sym_first <= 1'b0;
            sym_last <= 1'b0;
            frame_abort_valid <= 1'b0;
            frame_abort_channel <= 4'd0;
        end else begin
            pass_done <= result_valid;
            pass_done_channel <= r_channel;
            sym_valid <= result_valid && r_locked && !r_probe;
            if (result_valid) begin
                sym_channel <= r_channel;
                sym_i <= y_i;
                sym_q <= y_q;
                sym_modulation <= r_modulation;
                sym_llr_scale <= r_llr_scale;
                sym_rate <= r_rate;
                sym_iteration_limit <= r_iteration_limit;
                sym_first <= r_sym_first;
                sym_last <= r_sym_last;
            end
            frame_abort_valid <= (pass_abort || owed_abort_valid) && frame_open[abort_channel];
            frame_abort_channel <= abort_channel;
        end
    end

    // DRAIN TIMER FOR READBACK
    // The timer restarts while no readback holds, so it always covers the last
    // tap and decision writes of the channel being read.
    wire       readback_filter = f_valid && f_channel == readback_channel;
    wire       readback_lms = l_valid && l_channel == readback_channel;
    reg  [4:0] drain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            drain <= 5'd16;
        else if (!hold || readback_filter || readback_lms)
            drain <= 5'd16;
        else if (drain != 5'd0)
            drain <= drain - 5'd1;
    end

    assign lane_idle = !readback_filter && !readback_lms && drain == 5'd0;
    assign readback_staging_full = stage_used[readback_channel] == 2'd2;
    assign readback_sample_taken = push_select[readback_channel];

    // A pass of the channel under readback counts from its pop, but it writes the
    // decision of the pass before only in its cycle 33. Until then the ring is read
    // as before the pass, because its newest slot still holds an old decision.
    assign readback_pass_number = pass_number[readback_channel] - {4'd0, readback_filter && !filter_feedback};
    assign readback_staged_decision = stage_decision[readback_channel];

    // PER-CHANNEL UPDATES
    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 16; index = index + 1) begin
                stage_first[index] <= 32'd0;
                stage_second[index] <= 32'd0;
                stage_used[index] <= 2'd0;
                stage_decision[index] <= 32'd0;
                last_error[index] <= 32'd0;
                ring_head[index] <= 5'd31;
                pass_number[index] <= 5'd0;
            end
            last_locked <= 16'd0;
            last_probe <= 16'd0;
            frame_open <= 16'd0;
        end else begin
            // Staging frees its slots at pop, because the pass runs on its own copies.
            // Freeing them later drops the next sample of a pass that waited about
            // one sample interval for the lane.
            for (index = 0; index < 16; index = index + 1) begin
                if (pop && head_select[index]) begin
                    if (head_count2 || stage_used[index] == 2'd1) begin
                        stage_used[index] <= push_select[index] ? 2'd1 : 2'd0;
                        if (push_select[index])
                            stage_first[index] <= push_sample;
                    end else begin
                        stage_first[index] <= stage_second[index];
                        stage_used[index] <= push_select[index] ? 2'd2 : 2'd1;
                        if (push_select[index])
                            stage_second[index] <= push_sample;
                    end
                end else if (push_select[index]) begin
                    stage_used[index] <= stage_used[index] + 2'd1;
                    if (stage_used[index] == 2'd0)
                        stage_first[index] <= push_sample;
                    else
                        stage_second[index] <= push_sample;
                end
            end

            for (index = 0; index < 16; index = index + 1) begin
                if (release_select[index])
                    ring_head[index] <= f_sample;
            end

            if (pop)
                pass_number[head_channel] <= pass_number[head_channel] + 5'd1;

            if (result_valid) begin
                stage_decision[r_channel] <= {decision_i, decision_q};
                last_error[r_channel] <= {error_i, error_q};
                last_locked[r_channel] <= r_locked;
                last_probe[r_channel] <= r_probe;
            end

            if (result_valid && r_locked && !r_probe && r_sym_first)
                frame_open[r_channel] <= 1'b1;
            if (result_valid && r_locked && !r_probe && r_sym_last)
                frame_open[r_channel] <= 1'b0;
            if (pass_abort || owed_abort_valid)
                frame_open[abort_channel] <= 1'b0;
        end
    end

endmodule
