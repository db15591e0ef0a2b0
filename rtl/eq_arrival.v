// Admits samples to staging and tracks probe correlation and lock for every channel.
module eq_arrival (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        init_done,

    input  wire        sample_valid,
    input  wire [3:0]  sample_channel,
    input  wire [15:0] sample_i,
    input  wire [15:0] sample_q,

    // SETTINGS OF THE ARRIVING CHANNEL
    input  wire        s_enable,
    input  wire [15:0] s_pattern_frame,
    input  wire [15:0] s_pattern_block,
    input  wire [1:0]  s_modulation,

    // STAGING
    input  wire [31:0] stage_count,
    input  wire        queue_two_free,
    output wire [15:0] push_select,        // one-hot channel of an accepted sample
    output wire [31:0] push_sample,

    // PASS REQUESTS
    output reg         request_valid,
    output reg  [16:0] request_entry,
    input  wire        pass_done,
    input  wire [3:0]  pass_done_channel,

    output reg         apply_valid,
    output reg  [3:0]  apply_channel,
    output wire [15:0] channel_locked,

    output wire        owed_abort_valid,
    output wire [3:0]  owed_abort_channel,
    input  wire        owed_abort_taken,

    input  wire        disable_valid,      // new frame found the channel disabled
    input  wire [3:0]  disable_channel
);

    localparam UNLOCKED = 2'd0;
    localparam TENTATIVE = 2'd1;
    localparam LOCKED = 2'd2;

    // STAGE A
    reg        a_valid;
    reg [3:0]  a_channel;
    reg [15:0] a_select;                   // one-hot copy of a_channel
    reg [31:0] a_sample;
    reg        a_enable;
    reg [15:0] a_pattern_frame;
    reg [15:0] a_pattern_block;
    reg [1:0]  a_modulation;
    reg [63:0] a_signs;                    // both parities, read one cycle early

    // The registers are read before the sample's parity is known. The sample
    // just ahead of it on the same channel can only write the other parity.
    reg [15:0] sign_i [0:31];              // index {channel, parity}
    reg [15:0] sign_q [0:31];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
            a_channel <= 4'd0;
            a_select <= 16'd1;
            a_sample <= 32'd0;
            a_enable <= 1'b0;
            a_pattern_frame <= 16'd0;
            a_pattern_block <= 16'd0;
            a_modulation <= 2'd0;
            a_signs <= 64'd0;
        end else begin
            a_valid <= sample_valid;
            a_channel <= sample_channel;
            a_select <= 16'd1 << sample_channel;
            a_sample <= {sample_i, sample_q};
            a_enable <= s_enable;
            a_pattern_frame <= s_pattern_frame;
            a_pattern_block <= s_pattern_block;
            a_modulation <= s_modulation;
            a_signs <= {sign_i[{sample_channel, 1'b1}], sign_q[{sample_channel, 1'b1}],
                        sign_i[{sample_channel, 1'b0}], sign_q[{sample_channel, 1'b0}]};
        end
    end

    // STAGE B ADMISSION
    reg [15:0] parity;

    // Samples are dropped in pairs. Dropped samples take no index, so a pair keeps the
    // sample parity on the symbol timing, and the pass it removes clears the backlog.
    reg [15:0] drop_next;

    // Admission is decided per channel so that no channel decode sits in front of the staging enables.
    reg [15:0] room;

    integer channel_index;

    always @(*) begin
        for (channel_index = 0; channel_index < 16; channel_index = channel_index + 1)
            room[channel_index] = stage_count[2*channel_index +: 2] != 2'd2 && !drop_next[channel_index];
    end

    wire        offered = a_valid && a_enable && init_done;
    wire [15:0] admit = (offered && queue_two_free) ? (a_select & room) : 16'd0;
    wire        accept = |admit;
    wire        overrun = offered && !accept;
    wire        sample_parity = |(parity & a_select);
    wire [31:0] signs = sample_parity ? a_signs[63:32] : a_signs[31:0];
    wire [15:0] shifted_i = {a_sample[31], signs[31:17]};
    wire [15:0] shifted_q = {a_sample[15], signs[15:1]};
    wire        unused_oldest_signs = signs[16] ^ signs[0];

    assign push_select = admit;
    assign push_sample = a_sample;

    // Summed as a tree because a chain of increments is too deep for one cycle.
    function automatic [4:0] popcount;
        input [15:0] bits;
        reg [15:0] pairs;
        reg [11:0] nibbles;
        reg [7:0]  bytes;
        integer group;
        begin
            for (group = 0; group < 8; group = group + 1)
                pairs[2*group +: 2] = {1'b0, bits[2*group]} + {1'b0, bits[2*group+1]};
            for (group = 0; group < 4; group = group + 1)
                nibbles[3*group +: 3] = {1'b0, pairs[4*group +: 2]} + {1'b0, pairs[4*group+2 +: 2]};
            for (group = 0; group < 2; group = group + 1)
                bytes[4*group +: 4] = {1'b0, nibbles[6*group +: 3]} + {1'b0, nibbles[6*group+3 +: 3]};
            popcount = {1'b0, bytes[3:0]} + {1'b0, bytes[7:4]};
        end
    endfunction

    reg        b_accept;
    reg        b_overrun;
    reg [3:0]  b_channel;
    reg [15:0] b_select;
    reg        b_parity;
    reg [1:0]  b_modulation;
    reg [4:0]  b_frame_i;                  // mismatches against F and P
    reg [4:0]  b_frame_q;
    reg [4:0]  b_block_i;
    reg [4:0]  b_block_q;

    integer slot;
    integer channel_number;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity <= 16'd0;
            drop_next <= 16'd0;
            for (slot = 0; slot < 32; slot = slot + 1) begin
                sign_i[slot] <= 16'd0;
                sign_q[slot] <= 16'd0;
            end
            b_accept <= 1'b0;
            b_overrun <= 1'b0;
            b_channel <= 4'd0;
            b_select <= 16'd1;
            b_parity <= 1'b0;
            b_modulation <= 2'd0;
            b_frame_i <= 5'd0;
            b_frame_q <= 5'd0;
            b_block_i <= 5'd0;
            b_block_q <= 5'd0;
        end else begin
            b_accept <= accept;
            b_overrun <= overrun;
            b_channel <= a_channel;
            b_select <= a_select;
            b_parity <= sample_parity;
            b_modulation <= a_modulation;
            b_frame_i <= popcount(shifted_i ^ a_pattern_frame);
            b_frame_q <= popcount(shifted_q ^ a_pattern_frame);
            b_block_i <= popcount(shifted_i ^ a_pattern_block);
            b_block_q <= popcount(shifted_q ^ a_pattern_block);
            for (channel_number = 0; channel_number < 16; channel_number = channel_number + 1) begin
                if (offered && a_select[channel_number])
                    drop_next[channel_number] <= overrun && !drop_next[channel_number];
                if (admit[channel_number]) begin
                    parity[channel_number] <= ~parity[channel_number];
                    if (parity[channel_number]) begin
                        sign_i[2*channel_number+1] <= shifted_i;
                        sign_q[2*channel_number+1] <= shifted_q;
                    end else begin
                        sign_i[2*channel_number] <= shifted_i;
                        sign_q[2*channel_number] <= shifted_q;
                    end
                end
            end
        end
    end

    // STAGE C LOCK STATE
    reg [1:0]  state [0:15];
    reg [15:0] phase;
    reg [6:0]  position [0:15];            // symbol within the block
    reg [3:0]  block [0:15];
    reg [15:0] missed;
    reg [15:0] since;                      // one sample waits since the last pass
    reg [15:0] abort_owed;
    reg [2:0]  outstanding [0:15];

    wire frame_hit = b_frame_i == 5'd0 || b_frame_i == 5'd16 || b_frame_q == 5'd0 || b_frame_q == 5'd16;
    wire frame_ok = b_frame_i <= 5'd2 || b_frame_i >= 5'd14 || b_frame_q <= 5'd2 || b_frame_q >= 5'd14;
    wire block_ok = b_block_i <= 5'd2 || b_block_i >= 5'd14 || b_block_q <= 5'd2 || b_block_q >= 5'd14;

    reg [3:0] last_block;

    always @(*) begin
        case (b_modulation)
            2'd0: last_block = 4'd11;
            2'd1: last_block = 4'd5;
            2'd2: last_block = 4'd2;
            default: last_block = 4'd1;
        endcase
    end

    // Channel state is read through the one-hot select rather than a mux tree.
    reg [1:0] current_state;
    reg [6:0] current_position;
    reg [3:0] current_block;

    integer read_index;

    always @(*) begin
        current_state = 2'd0;
        current_position = 7'd0;
        current_block = 4'd0;
        for (read_index = 0; read_index < 16; read_index = read_index + 1) begin
            current_state = current_state | (state[read_index] & {2{b_select[read_index]}});
            current_position = current_position | (position[read_index] & {7{b_select[read_index]}});
            current_block = current_block | (block[read_index] & {4{b_select[read_index]}});
        end
    end

    wire current_missed = |(missed & b_select);
    wire current_phase = |(phase & b_select);
    wire current_since = |(since & b_select);
    wire current_owed = |(abort_owed & b_select);

    wire       block_end = current_position == 7'd111;
    wire       frame_wrap = block_end && current_block == last_block;
    wire [6:0] next_position = block_end ? 7'd0 : current_position + 7'd1;
    wire [3:0] next_block = frame_wrap ? 4'd0 : (block_end ? current_block + 4'd1 : current_block);
    wire       on_time = b_parity == current_phase;
    wire       hit = current_state == UNLOCKED && frame_hit;
    wire       next_probe = next_position < 7'd16;
    wire       next_probe_end = next_position == 7'd15;
    wire       expected_ok = next_block == 4'd0 ? frame_ok : block_ok;

    reg        pass;
    reg [1:0]  new_state;
    reg        lost;
    reg        new_missed;
    reg        frame_start;

    always @(*) begin
        pass = 1'b0;
        new_state = current_state;
        lost = 1'b0;
        new_missed = current_missed;
        frame_start = 1'b0;
        if (hit) begin
            pass = 1'b1;
            new_state = TENTATIVE;
            new_missed = 1'b0;
            frame_start = 1'b1;
        end else if (on_time) begin
            pass = 1'b1;
            if (current_state != UNLOCKED) begin
                frame_start = frame_wrap;
                if (next_probe_end && current_state == TENTATIVE) begin
                    if (block_ok)
                        new_state = LOCKED;
                    else
                        lost = 1'b1;
                end else if (next_probe_end) begin
                    if (expected_ok)
                        new_missed = 1'b0;
                    else if (current_missed)
                        lost = 1'b1;
                    else
                        new_missed = 1'b1;
                end
                if (lost)
                    new_state = UNLOCKED;
            end
        end
    end

    wire       tracking = !hit && current_state != UNLOCKED;
    // A failed probe check unlocks the channel after its own pass, which still runs locked.
    wire       pass_locked = hit || current_state != UNLOCKED;
    wire       pass_probe = pass_locked && (hit || (tracking && next_probe));
    wire [3:0] pass_index = hit ? 4'd15 : next_position[3:0];
    wire       pass_block0 = hit || next_block == 4'd0;
    wire       pass_probe_end = pass_locked && (hit || (tracking && next_probe_end));
    wire       pass_first = tracking && next_position == 7'd16 && next_block == 4'd0;
    wire       pass_last = tracking && next_position == 7'd111 && next_block == last_block;
    wire       pass_abort = lost || current_owed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_entry <= 17'd0;
            apply_valid <= 1'b0;
            apply_channel <= 4'd0;
        end else begin
            request_valid <= b_accept && pass;
            request_entry <= {b_channel, current_since, pass_locked, pass_probe, pass_index, pass_block0,
                              pass_probe_end, hit, pass_first, pass_last, pass_abort};
            apply_valid <= b_accept && frame_start;
            apply_channel <= b_channel;
        end
    end

    // OWED ABORTS
    reg [3:0] owed_channel;
    reg       owed_found;
    integer   search;

    always @(*) begin
        owed_found = 1'b0;
        owed_channel = 4'd0;
        for (search = 15; search >= 0; search = search - 1) begin
            if (abort_owed[search] && outstanding[search] == 3'd0) begin
                owed_found = 1'b1;
                owed_channel = search[3:0];
            end
        end
    end

    assign owed_abort_valid = owed_found;
    assign owed_abort_channel = owed_channel;

    // STATE UPDATE
    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (index = 0; index < 16; index = index + 1) begin
                state[index] <= UNLOCKED;
                position[index] <= 7'd0;
                block[index] <= 4'd0;
                outstanding[index] <= 3'd0;
            end
            phase <= 16'hffff;
            missed <= 16'd0;
            since <= 16'd0;
            abort_owed <= 16'd0;
        end else begin
            for (index = 0; index < 16; index = index + 1) begin
                if (request_valid && request_entry[16:13] == index[3:0] && !(pass_done && pass_done_channel == index[3:0]))
                    outstanding[index] <= outstanding[index] + 3'd1;
                else if (pass_done && pass_done_channel == index[3:0] && !(request_valid && request_entry[16:13] == index[3:0]))
                    outstanding[index] <= outstanding[index] - 3'd1;
            end
            for (index = 0; index < 16; index = index + 1) begin
                if (owed_abort_taken && owed_abort_channel == index[3:0])
                    abort_owed[index] <= 1'b0;
                if (b_overrun && b_select[index]) begin
                    if (current_state != UNLOCKED)
                        abort_owed[index] <= 1'b1;
                    state[index] <= UNLOCKED;
                end else if (b_accept && b_select[index]) begin
                    state[index] <= new_state;
                    missed[index] <= new_missed;
                    since[index] <= !pass;
                    if (hit) begin
                        phase[index] <= b_parity;
                        position[index] <= 7'd15;
                        block[index] <= 4'd0;
                    end else if (on_time && current_state != UNLOCKED) begin
                        position[index] <= next_position;
                        block[index] <= next_block;
                    end
                    if (pass)
                        abort_owed[index] <= 1'b0;
                end
            end
            if (disable_valid)
                state[disable_channel] <= UNLOCKED;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_locked
            assign channel_locked[lane] = state[lane] != UNLOCKED;
        end
    endgenerate

endmodule
