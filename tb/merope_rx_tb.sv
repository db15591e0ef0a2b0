`timescale 1ns/1ps

module merope_rx_tb;

    // CASE FILE LAYOUT
    // A case file holds one word per line: 16 control words, the core commands, the host_in words and
    // the expected records. The opcode or record tag sits in bits 3:0 so that short lines stay short.
    localparam int VECTOR_DEPTH  = 65536;
    localparam int EXPECT_DEPTH  = 16384;
    localparam int KEYS          = 32;        // channel x packet type
    localparam int MAX_ERRORS    = 8;
    localparam int ORDER_MARGIN  = 1000;      // core cycles

    localparam int CTL_CORE_BASE   = 1;
    localparam int CTL_CORE_COUNT  = 2;
    localparam int CTL_HOST_BASE   = 3;
    localparam int CTL_HOST_COUNT  = 4;
    localparam int CTL_EXPECT_BASE = 5;
    localparam int CTL_EXPECT_COUNT = 6;
    localparam int CTL_WATCHDOG    = 7;
    localparam int CTL_FLAGS       = 8;
    localparam int CTL_SETTLE      = 9;
    localparam int CTL_SEED        = 10;
    localparam int CTL_MIN_DROPS   = 11;

    localparam logic [3:0] OP_END         = 4'd0;
    localparam logic [3:0] OP_SAMPLE8     = 4'd1;
    localparam logic [3:0] OP_SAMPLE16    = 4'd2;
    localparam logic [3:0] OP_SPACING     = 4'd3;
    localparam logic [3:0] OP_IDLE        = 4'd4;
    localparam logic [3:0] OP_CORE_RESET  = 4'd5;
    localparam logic [3:0] OP_HOST_RESET  = 4'd6;
    localparam logic [3:0] OP_READY_MODE  = 4'd7;
    localparam logic [3:0] OP_HOST_GATE   = 4'd8;
    localparam logic [3:0] OP_HOST_JUMP   = 4'd9;
    localparam logic [3:0] OP_HOST_DRAIN  = 4'd10;
    localparam logic [3:0] OP_LOOP_START  = 4'd11;
    localparam logic [3:0] OP_LOOP_END    = 4'd12;
    localparam logic [3:0] OP_REPLAY      = 4'd13;

    localparam logic [3:0] TAG_PACKET = 4'd1;
    localparam logic [3:0] TAG_WORD   = 4'd2;
    localparam logic [3:0] TAG_CORR   = 4'd3;
    localparam logic [3:0] TAG_OTHER  = 4'd4;      // another readback entry, I and Q in bits 35:4, entry in 43:36

    // DUT PORTS
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        host_clk = 1'b0;
    logic        host_rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = 8'd0;
    wire  [7:0]  scan_out;
    logic        fe_sample_valid = 1'b0;
    logic [3:0]  fe_sample_channel = 4'd0;
    logic [15:0] fe_sample_i = 16'd0;
    logic [15:0] fe_sample_q = 16'd0;
    wire         fe_corr_valid;
    wire  [3:0]  fe_corr_channel;
    wire  [15:0] fe_corr_gain;
    wire  [15:0] fe_corr_freq;
    logic [31:0] host_in_data = 32'd0;
    logic        host_in_valid = 1'b0;
    wire         host_in_ready;
    wire  [31:0] host_out_data;
    wire         host_out_valid;
    logic        host_out_ready = 1'b0;

    merope_rx dut (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .host_clk          (host_clk),
        .host_rst_n        (host_rst_n),
        .scan_en           (scan_en),
        .scan_mode         (scan_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .fe_sample_valid   (fe_sample_valid),
        .fe_sample_channel (fe_sample_channel),
        .fe_sample_i       (fe_sample_i),
        .fe_sample_q       (fe_sample_q),
        .fe_corr_valid     (fe_corr_valid),
        .fe_corr_channel   (fe_corr_channel),
        .fe_corr_gain      (fe_corr_gain),
        .fe_corr_freq      (fe_corr_freq),
        .host_in_data      (host_in_data),
        .host_in_valid     (host_in_valid),
        .host_in_ready     (host_in_ready),
        .host_out_data     (host_out_data),
        .host_out_valid    (host_out_valid),
        .host_out_ready    (host_out_ready)
    );

    // BENCH STATE
    logic [63:0] vectors [0:VECTOR_DEPTH-1];
    longint      sample_cycle [0:VECTOR_DEPTH-1];

    string       test_name = "workload";
    real         core_period = 8.695;
    real         host_period = 20.0;

    longint      core_cycle = 0;
    int          error_count = 0;
    bit          loaded = 1'b0;
    bit          core_stream_done = 1'b0;
    bit          core_reset_seen = 1'b0;
    bit          host_reset_seen = 1'b0;
    int          reset_epoch = 0;
    int          host_cycles_in_core_reset = 0;

    int          core_base = 0;
    int          core_count = 0;
    int          host_base = 0;
    int          host_count = 0;
    int          expect_base = 0;
    int          expect_count = 0;
    longint      watchdog_cycles = 0;
    int          flags = 0;
    int          settle_cycles = 0;
    int          minimum_drops = 0;

    int          host_index = 0;
    int          host_gate = 0;
    int          host_jump = -1;
    int          ready_mode = 0;
    int          ready_threshold = 0;
    logic [31:0] ready_lfsr = 32'h1;

    // expected records, linked per key in file order
    int          packet_head [0:KEYS-1];
    int          corr_head   [0:15];
    int          record_next [0:EXPECT_DEPTH-1];
    int          record_required_left = 0;

    int          receive_count = 0;
    int          receive_length = 0;
    int          receive_epoch = 0;
    bit          receive_active = 1'b0;
    logic [31:0] receive_words [0:255];

    int          sequence_slip [0:15];
    int          skipped_drops_total = 0;
    int          worst_iteration_cycles = 0;
    int          packets_checked = 0;
    int          corrections_checked = 0;
    longint      done_cycle = 0;

    // ERROR REPORTING
    task automatic report_error(input string message);
        error_count++;
        $display("ERROR at core cycle %0d: %s", core_cycle, message);
        if (error_count >= MAX_ERRORS) begin
            $display("BENCH FAIL (%0d errors, stopped)", error_count);
            $finish;
        end
    endtask

    function automatic logic [63:0] expect_word(input int index);
        return vectors[expect_base + index];
    endfunction

    function automatic logic [3:0] expect_tag(input int index);
        logic [63:0] word;
        word = expect_word(index);
        return word[3:0];
    endfunction

    function automatic bit record_optional(input int index);
        logic [63:0] word;
        word = expect_word(index);
        return word[4] | word[5];
    endfunction

    function automatic logic [31:0] expect_data(input int index);
        logic [63:0] word;
        word = expect_word(index);
        return word[35:4];
    endfunction

    // A readback of a channel that receives samples during the packet is marked in meta bit 6. Its taps
    // and decisions may then show the channel before or after an update, so an entry also passes when
    // it matches one of the other entries listed behind the packet. I and Q of an entry are read from
    // one memory word and must agree. The header is exact.
    function automatic bit readback_word_ok(input int record, input int length, input int w);
        logic [63:0] word;
        logic [31:0] entry;
        int first;
        if (receive_words[w] == expect_data(record + 1 + w))
            return 1'b1;
        word = expect_word(record);
        if (w == 0 || !word[6])
            return 1'b0;
        first = w - (w - 1) % 2;
        if (receive_words[first] [31:16] != 16'd0 || receive_words[first + 1] [31:16] != 16'd0)
            return 1'b0;
        entry = {receive_words[first] [15:0], receive_words[first + 1] [15:0]};
        for (int r = record + 1 + length; r < expect_count; r++) begin
            word = expect_word(r);
            if (word[3:0] != TAG_OTHER)
                break;
            if (int'(word[43:36]) == (first - 1) / 2 && word[35:4] == entry)
                return 1'b1;
        end
        return 1'b0;
    endfunction

    // CLOCKS AND CASE FILE
    initial begin
        int previous [0:KEYS-1];
        int previous_corr [0:15];
        int index;
        logic [63:0] word;
        int key;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("host_period_ns=%f", host_period));
        fork
            forever #(core_period / 2.0) core_clk = ~core_clk;
            begin
                #(3.1);
                forever #(host_period / 2.0) host_clk = ~host_clk;
            end
        join_none

        for (int i = 0; i < VECTOR_DEPTH; i++) begin
            vectors[i] = 64'd0;
            sample_cycle[i] = -1;
        end
        $readmemh({"tests/cases/", test_name, ".hex"}, vectors);
        core_base    = int'(vectors[CTL_CORE_BASE]);
        core_count   = int'(vectors[CTL_CORE_COUNT]);
        host_base    = int'(vectors[CTL_HOST_BASE]);
        host_count   = int'(vectors[CTL_HOST_COUNT]);
        expect_base  = int'(vectors[CTL_EXPECT_BASE]);
        expect_count = int'(vectors[CTL_EXPECT_COUNT]);
        watchdog_cycles = longint'(vectors[CTL_WATCHDOG]);
        flags         = int'(vectors[CTL_FLAGS]);
        settle_cycles = int'(vectors[CTL_SETTLE]);
        ready_lfsr    = vectors[CTL_SEED][31:0] | 32'h1;
        minimum_drops = int'(vectors[CTL_MIN_DROPS]);
        if (core_count == 0 || watchdog_cycles == 0) begin
            $display("ERROR: case file for test %s is missing or empty", test_name);
            $display("BENCH FAIL");
            $finish;
        end

        for (int k = 0; k < KEYS; k++) begin
            packet_head[k] = -1;
            previous[k] = -1;
        end
        for (int c = 0; c < 16; c++) begin
            corr_head[c] = -1;
            previous_corr[c] = -1;
            sequence_slip[c] = 0;
        end
        index = 0;
        while (index < expect_count) begin
            word = expect_word(index);
            record_next[index] = -1;
            if (word[3:0] == TAG_PACKET) begin
                word = {32'd0, expect_data(index + 1)};
                key = int'(word[27:24]) * 2 + (word[30:28] == 3'd2 ? 1 : 0);
                if (previous[key] < 0)
                    packet_head[key] = index;
                else
                    record_next[previous[key]] = index;
                previous[key] = index;
                if (!record_optional(index))
                    record_required_left++;
                index++;
                while (index < expect_count && (expect_tag(index) == TAG_WORD || expect_tag(index) == TAG_OTHER)) begin
                    record_next[index] = -1;
                    index++;
                end
            end else if (word[3:0] == TAG_CORR) begin
                key = int'(word[11:8]);
                if (previous_corr[key] < 0)
                    corr_head[key] = index;
                else
                    record_next[previous_corr[key]] = index;
                previous_corr[key] = index;
                if (!record_optional(index))
                    record_required_left++;
                index++;
            end else begin
                $display("ERROR: bad expect record %0d in case file", index);
                $display("BENCH FAIL");
                $finish;
            end
        end
        loaded = 1'b1;
    end

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    // FIRST CYCLE AFTER A RESET
    // A checked release comes a quarter period after an edge of its own clock, so that no simulator's
    // event order decides which edge is the first one after it. Edges are counted from the first one
    // after the release, and an edge of one clock at the same instant as an edge of the other is not
    // after it. The core side answers at core_clk edge 5 after a core release, and at the third core_clk
    // edge after host_clk edge 5 after a host release. host_in_ready must rise at the seventh host_clk
    // edge after that and not earlier, so a word offered meanwhile transfers at the edge after it.
    localparam int OPENING_EDGES = 7;
    localparam int OPENING_WINDOW = 40;

    realtime core_answer_time = 0.0;
    bit      core_answer_seen = 1'b0;

    task automatic mark_core_answer(input realtime after, input int edges);
        int seen;
        seen = 0;
        while (seen < edges) begin
            @(posedge core_clk);
            if ($realtime > after)
                seen++;
        end
        core_answer_time = $realtime;
        core_answer_seen = 1'b1;
    endtask

    task automatic check_host_opening(input string cause, input int host_edges_before, input int core_edges);
        bit ready_seen [1:OPENING_WINDOW];
        int opening_edge;
        int after_answer;
        int rise_edge;
        realtime release_time;

        release_time = $realtime;
        core_answer_seen = 1'b0;
        opening_edge = 0;
        after_answer = 0;
        if (host_edges_before == 0)
            fork
                mark_core_answer(release_time, core_edges);
            join_none
        for (int host_edge = 1; host_edge <= OPENING_WINDOW; host_edge++) begin
            @(posedge host_clk);
            ready_seen[host_edge] = host_in_ready;
            if (host_edge == host_edges_before)
                fork
                    mark_core_answer($realtime, core_edges);
                join_none
            if (opening_edge > 0 && host_edge == opening_edge + 1)
                break;
            if (core_answer_seen && $realtime > core_answer_time)
                after_answer++;
            if (after_answer == OPENING_EDGES && opening_edge == 0)
                opening_edge = host_edge;
        end

        // ready_seen holds host_in_ready as it stood before each edge, so a rise at edge k shows at k + 1
        rise_edge = -1;
        for (int host_edge = 1; host_edge <= OPENING_WINDOW && rise_edge < 0; host_edge++)
            if (ready_seen[host_edge])
                rise_edge = host_edge - 1;
        if (opening_edge == 0)
            report_error($sformatf("after %s: the core side did not answer within %0d host_clk edges", cause,
                                   OPENING_WINDOW));
        else if (rise_edge < 0)
            report_error($sformatf("after %s: host_in_ready still low at host_clk edge %0d, expected to rise at edge %0d",
                                   cause, opening_edge + 1, opening_edge));
        else if (rise_edge != opening_edge)
            report_error($sformatf("after %s: host_in_ready rose at host_clk edge %0d, expected edge %0d", cause,
                                   rise_edge, opening_edge));
        else
            $display("after %s: host_in_ready rose at host_clk edge %0d", cause, rise_edge);
    endtask

    task automatic release_core_checked();
        #(core_period / 4.0);
        core_rst_n = 1'b1;
        check_host_opening("core_rst_n rose", 0, 5);
    endtask

    task automatic release_host_checked();
        @(posedge host_clk);
        #(host_period / 4.0);
        host_rst_n = 1'b1;
        check_host_opening("host_rst_n rose", 5, 3);
    endtask

    // CORE SIDE STIMULUS
    // A sample with bit 40 set changes its pins a quarter period after the edge and returns there.
    // A plain nonblocking drive is taken at the edge it is made at in Verilator and at the next one in
    // Icarus, and the checked samples after a core reset must be taken at the same edge in both.
    task automatic drive_sample(input logic [63:0] command, input logic [3:0] channel_mask, input int gap);
        logic [15:0] value_i;
        logic [15:0] value_q;

        if (command[3:0] == OP_SAMPLE8) begin
            value_i = {command[15:8], 8'd0};
            value_q = {command[23:16], 8'd0};
        end else begin
            value_i = command[23:8];
            value_q = command[39:24];
        end
        if (command[40]) begin
            #(core_period / 4.0);
            fe_sample_valid   = 1'b1;
            fe_sample_channel = command[7:4] ^ channel_mask;
            fe_sample_i       = value_i;
            fe_sample_q       = value_q;
            @(posedge core_clk);
            #(core_period / 4.0);
            fe_sample_valid   = 1'b0;
        end else begin
            fe_sample_valid   <= 1'b1;
            fe_sample_channel <= command[7:4] ^ channel_mask;
            fe_sample_i       <= value_i;
            fe_sample_q       <= value_q;
            @(posedge core_clk);
            fe_sample_valid   <= 1'b0;
        end
        if (gap > 1)
            repeat (gap - 1) @(posedge core_clk);
    endtask

    initial begin
        int spacing;
        int wait_cycles;
        int loop_start;
        int loop_left;
        logic [63:0] command;

        spacing = 35;
        loop_start = 0;
        loop_left = 0;
        wait (loaded);
        host_gate = 0;

        // Both resets start high and fall after a few cycles, because a reset that is low from time zero
        // gives the local reset nets no falling edge and leaves clock-gated flops unreset.
        repeat (8) @(posedge core_clk);
        core_rst_n <= 1'b0;
        host_rst_n <= 1'b0;
        repeat (8) @(posedge core_clk);
        core_rst_n <= 1'b1;
        host_rst_n <= 1'b1;

        for (int index = 0; index < core_count; index++) begin
            command = vectors[core_base + index];
            case (command[3:0])
                OP_END: break;

                OP_SAMPLE8, OP_SAMPLE16: begin
                    sample_cycle[index] = core_cycle + 1;
                    drive_sample(command, 4'd0, spacing);
                end

                // earlier samples again on other channels, with two gaps taking turns
                OP_REPLAY: begin
                    logic [63:0] earlier;
                    for (int step = 0; step < int'(command[39:24]); step++) begin
                        earlier = vectors[core_base + int'(command[23:4]) + step];
                        if (earlier[3:0] == OP_SAMPLE8 || earlier[3:0] == OP_SAMPLE16)
                            drive_sample(earlier, command[43:40], int'(step % 2 == 0 ? command[51:44] : command[59:52]));
                    end
                end

                OP_SPACING:
                    spacing = int'(command[35:4]);

                OP_IDLE: begin
                    wait_cycles = int'(command[35:4]);
                    repeat (wait_cycles) @(posedge core_clk);
                end

                OP_CORE_RESET:
                    if (command[5])
                        fork
                            release_core_checked();
                        join_none
                    else
                        core_rst_n <= command[4];

                // host reset edges fall at core clock times on purpose, so they are asynchronous to host_clk
                OP_HOST_RESET:
                    if (command[5])
                        fork
                            release_host_checked();
                        join_none
                    else
                        host_rst_n <= command[4];

                OP_READY_MODE: begin
                    ready_mode = int'(command[5:4]);
                    ready_threshold = int'(command[15:8]);
                end

                OP_HOST_GATE:
                    host_gate = int'(command[35:4]);

                OP_HOST_JUMP:
                    host_jump = int'(command[35:4]);

                OP_HOST_DRAIN:
                    while (host_index < host_gate || host_jump >= 0)
                        @(posedge core_clk);

                OP_LOOP_START: begin
                    loop_start = index + 1;
                    loop_left = int'(command[35:4]) - 1;
                end

                OP_LOOP_END:
                    if (loop_left > 0) begin
                        loop_left--;
                        index = loop_start - 1;
                    end

                default:
                    report_error($sformatf("unknown core command %h at %0d", command, index));
            endcase
        end
        core_stream_done = 1'b1;
    end

    // RESET TRACKING
    always @(negedge core_rst_n or negedge host_rst_n)
        reset_epoch++;

    always @(negedge core_rst_n)
        for (int c = 0; c < 16; c++)
            sequence_slip[c] = 0;

    always @(posedge core_clk)
        if (!core_rst_n)
            core_reset_seen <= 1'b1;

    // HOST SIDE STIMULUS
    always @(posedge host_clk) begin
        logic [63:0] word;

        if (!host_rst_n)
            host_reset_seen <= 1'b1;

        if (host_in_valid && host_in_ready && host_reset_seen)
            host_index++;
        if (host_jump >= 0) begin
            host_index = host_jump;
            host_jump = -1;
        end
        if (loaded && host_index < host_gate && host_index < host_count) begin
            word = vectors[host_base + host_index];
            host_in_valid <= 1'b1;
            host_in_data  <= word[31:0];
        end else begin
            host_in_valid <= 1'b0;
        end

        ready_lfsr = {ready_lfsr[30:0], ready_lfsr[31] ^ ready_lfsr[21] ^ ready_lfsr[1] ^ ready_lfsr[0]};
        case (ready_mode)
            0: host_out_ready <= 1'b1;
            1: host_out_ready <= 1'b0;
            3: host_out_ready <= host_out_valid;       // a flop copying valid, one cycle late
            default: host_out_ready <= (int'(ready_lfsr[7:0]) < ready_threshold);
        endcase
    end

    // NO TRANSFER WHILE IN RESET
    always @(posedge host_clk) begin
        if (!core_rst_n)
            host_cycles_in_core_reset <= host_cycles_in_core_reset + 1;
        else
            host_cycles_in_core_reset <= 0;

        if (host_reset_seen && core_reset_seen) begin
            if ((!host_rst_n || (!core_rst_n && host_cycles_in_core_reset >= 8)) && host_in_ready)
                report_error("host_in_ready high while a domain is in reset");
            if ((!host_rst_n || (!core_rst_n && host_cycles_in_core_reset >= 8)) && host_out_valid)
                report_error("host_out_valid high while a domain is in reset");
        end
    end

    // OFFERED WORD HOLDS
    // A word offered with host_out_ready low must still stand after the edge, valid and unchanged. It is
    // judged at the next edge, from the values before that edge, unless a reset has fallen in between. A
    // core reset reaches the host side through the link synchronizer and clears host_out_valid at the third
    // or fourth host_clk edge after its fall, so offers up to that edge are not judged either.
    localparam int RESET_REACH_EDGES = 4;

    int          epoch_seen = 0;
    int          host_edges_in_epoch = 0;      // host_clk edges since the last reset fall
    bit          offer_waiting = 1'b0;
    int          offer_epoch = 0;
    logic [31:0] offer_data = 32'd0;

    always @(posedge host_clk) begin
        if (reset_epoch != epoch_seen) begin
            epoch_seen = reset_epoch;
            host_edges_in_epoch = 1;
        end else begin
            host_edges_in_epoch++;
        end

        if (offer_waiting && reset_epoch == offer_epoch && core_rst_n && host_rst_n) begin
            if (!host_out_valid)
                report_error($sformatf("host_out_valid fell with word %h offered and host_out_ready low", offer_data));
            else if (host_out_data != offer_data)
                report_error($sformatf("host_out_data changed from %h to %h with host_out_ready low", offer_data,
                                       host_out_data));
        end

        offer_waiting = host_reset_seen && core_reset_seen && core_rst_n && host_rst_n
                        && host_edges_in_epoch > RESET_REACH_EDGES && host_out_valid && !host_out_ready;
        offer_epoch = reset_epoch;
        offer_data = host_out_data;
    end

    always @(posedge core_clk)
        if (core_reset_seen && !core_rst_n && fe_corr_valid)
            report_error("fe_corr_valid high during core reset");

    // CORRECTION CHECK
    // Lane scheduling may reorder passes of different channels a little, so the probe-end order is
    // only judged between samples at least ORDER_MARGIN cycles apart.
    function automatic longint correction_sample_cycle(input int record);
        logic [63:0] word;
        word = expect_word(record);
        if (word[63:44] == 0 || record_optional(record))
            return -1;
        return sample_cycle[word[63:44]];
    endfunction

    always @(posedge core_clk) begin
        int record;
        logic [63:0] word;
        int channel;
        longint own_cycle;
        longint other_cycle;

        if (core_reset_seen && core_rst_n && fe_corr_valid) begin
            channel = int'(fe_corr_channel);
            record = corr_head[channel];
            while (record >= 0) begin
                word = expect_word(record);
                if (word[43:28] == fe_corr_gain && word[27:12] == fe_corr_freq)
                    break;
                if (!record_optional(record))
                    break;
                corr_head[channel] = record_next[record];
                record = record_next[record];
            end
            if (record < 0) begin
                report_error($sformatf("unexpected fe_corr on channel %0d (gain %0d freq %0d)",
                                       channel, $signed(fe_corr_gain), $signed(fe_corr_freq)));
            end else begin
                word = expect_word(record);
                if (word[43:28] != fe_corr_gain || word[27:12] != fe_corr_freq)
                    report_error($sformatf("fe_corr channel %0d: gain %0d freq %0d, expected gain %0d freq %0d",
                                           channel, $signed(fe_corr_gain), $signed(fe_corr_freq),
                                           $signed(word[43:28]), $signed(word[27:12])));
                own_cycle = correction_sample_cycle(record);
                for (int other = 0; other < 16; other++) begin
                    other_cycle = corr_head[other] >= 0 ? correction_sample_cycle(corr_head[other]) : -1;
                    if (other != channel && own_cycle > 0 && other_cycle > 0 && other_cycle + ORDER_MARGIN < own_cycle)
                        report_error($sformatf("fe_corr of channel %0d came while channel %0d still owes an older one",
                                               channel, other));
                end
                if (!record_optional(record))
                    record_required_left--;
                corr_head[channel] = record_next[record];
                corrections_checked++;
            end
        end
    end

    // PACKET CHECK
    // Packets and corrections are matched per channel in order, since the order across channels
    // depends on timing. Some things are not judged at the ports and are left to the model and the
    // unit tests: which samples an overrun drops, the page numbers and bank conflicts of the page pool,
    // the taps between readbacks and the check messages of the decoder. Records that a reset or a full
    // page pool may remove are marked optional, and a dropped codeword must show in the drops field of
    // the next one.
    // A frame lost to an overrun right after its lock may end before or after its first LLR, so the
    // codeword after it may carry a sequence number and a drop count one higher than the model's. The
    // channel's later sequence numbers are then taken one higher as well.
    // The decoder cycle count is bounded and reported, never compared.
    task automatic check_packet();
        logic [31:0] header;
        logic [63:0] meta;
        logic [31:0] expected;
        logic [7:0]  expected_sequence;
        int key;
        int record;
        int skipped;
        int slip;
        int drops;
        int iterations;
        int cycles;
        int per_iteration;
        int last_sample;
        int mismatches;
        longint latency;
        bit readback;
        bit same;

        header = receive_words[0];
        readback = (header[30:28] == 3'd2);
        key = int'(header[27:24]) * 2 + (readback ? 1 : 0);
        record = packet_head[key];
        skipped = 0;
        slip = 0;

        while (record >= 0) begin
            expected = expect_data(record + 1);
            meta = expect_word(record);
            if (readback) begin
                same = 1'b1;
                for (int w = 0; w < receive_length; w++)
                    if (!readback_word_ok(record, receive_length, w))
                        same = 1'b0;
            end else begin
                expected_sequence = expected[23:16] + 8'(sequence_slip[header[27:24]]);
                same = (expected_sequence == header[23:16]);
                if (!same && meta[54] && sequence_slip[header[27:24]] == 0 && expected_sequence + 8'd1 == header[23:16]) begin
                    same = 1'b1;
                    slip = 1;
                    sequence_slip[header[27:24]] = 1;
                end
            end
            if (same || !record_optional(record))
                break;
            if (meta[5]) begin
                expected = expect_data(record + 2);
                skipped += int'(expected[30:24]) + 1;
            end
            packet_head[key] = record_next[record];
            record = record_next[record];
        end

        if (record < 0) begin
            report_error($sformatf("unexpected packet %h (%0d words)", header, receive_length));
            return;
        end

        meta = expect_word(record);
        mismatches = 0;
        for (int w = 0; w < receive_length; w++) begin
            expected = expect_data(record + 1 + w);
            if (!readback && w == 0)
                expected[23:16] = expected[23:16] + 8'(sequence_slip[header[27:24]]);
            if (!readback && w == 1) begin
                drops = int'(expected[30:24]) + skipped + slip;
                if (drops > 127)
                    drops = 127;
                if (receive_words[1][31] != 1'b0 || int'(receive_words[1][30:24]) != drops)
                    report_error($sformatf("channel %0d codeword %0d: drops %0d, expected %0d",
                                           header[27:24], header[23:16], receive_words[1][30:24], drops));
            end else if (readback ? !readback_word_ok(record, receive_length, w)
                                  : receive_words[w] != expected) begin
                mismatches++;
                if (mismatches <= 4)
                    $display("%s channel %0d: word %0d is %h, expected %h", readback ? "readback" : "codeword",
                             header[27:24], w, receive_words[w], expected);
            end
        end
        if (mismatches > 0)
            report_error($sformatf("%s channel %0d: %0d of %0d words differ", readback ? "readback" : "codeword",
                                   header[27:24], mismatches, receive_length));
        skipped_drops_total += skipped;

        if (!readback) begin
            iterations = int'(header[11:7]);
            cycles = int'(receive_words[1][23:0]);
            if (iterations == 0 || cycles < iterations * 48)
                report_error($sformatf("channel %0d codeword %0d: decoder cycles %0d for %0d iterations",
                                       header[27:24], header[23:16], cycles, iterations));
            else begin
                per_iteration = (cycles + iterations - 1) / iterations;
                if (per_iteration > worst_iteration_cycles)
                    worst_iteration_cycles = per_iteration;
            end
            last_sample = int'(meta[29:6]);
            if (last_sample > 0) begin
                latency = core_cycle - sample_cycle[last_sample];
                if (sample_cycle[last_sample] < 0 || latency <= 0)
                    report_error($sformatf("channel %0d codeword %0d header before its last sample",
                                           header[27:24], header[23:16]));
                else if (meta[53:30] != 0 && latency > longint'(meta[53:30]))
                    report_error($sformatf("channel %0d codeword %0d header %0d cycles after its last sample, limit %0d",
                                           header[27:24], header[23:16], latency, meta[53:30]));
                if (flags[0])
                    $display("channel %0d codeword %0d: header %0d cycles after last sample, %0d decoder cycles",
                             header[27:24], header[23:16], latency, cycles);
            end
        end

        if (!record_optional(record))
            record_required_left--;
        packet_head[key] = record_next[record];
        packets_checked++;
    endtask

    // HOST OUTPUT RECEIVER
    always @(posedge host_clk) begin
        logic [31:0] word;

        if (host_reset_seen && core_reset_seen && host_out_valid && host_out_ready) begin
            word = host_out_data;
            if (word[31]) begin
                if (receive_active) begin
                    if (receive_epoch == reset_epoch)
                        report_error($sformatf("packet %h cut after %0d of %0d words without a reset",
                                               receive_words[0], receive_count, receive_length));
                end
                receive_active = 1'b1;
                receive_epoch = reset_epoch;
                receive_count = 1;
                receive_words[0] = word;
                case (word[30:28])
                    3'd1: receive_length = 2 + int'(word[5:0]);
                    3'd2: receive_length = 1 + int'(word[15:8]);
                    default: begin
                        report_error($sformatf("packet of unknown type %h", word));
                        receive_active = 1'b0;
                    end
                endcase
                if (receive_active && (receive_length > 256 || receive_length < 2)) begin
                    report_error($sformatf("packet length out of range %h", word));
                    receive_active = 1'b0;
                end
            end else if (!receive_active) begin
                report_error($sformatf("word %h outside a packet", word));
            end else begin
                receive_words[receive_count] = word;
                receive_count++;
            end
            if (receive_active && receive_count == receive_length) begin
                receive_active = 1'b0;
                check_packet();
            end
        end
    end

    // END OF RUN
    initial begin
        wait (loaded);
        forever begin
            @(posedge core_clk);
            if (core_cycle > watchdog_cycles) begin
                for (int k = 0; k < KEYS; k++)
                    for (int r = packet_head[k]; r >= 0; r = record_next[r])
                        if (!record_optional(r)) begin
                            $display("open: %s of channel %0d, header %h", (k % 2) != 0 ? "readback" : "codeword",
                                     k / 2, expect_data(r + 1));
                            break;
                        end
                for (int c = 0; c < 16; c++)
                    for (int r = corr_head[c]; r >= 0; r = record_next[r])
                        if (!record_optional(r)) begin
                            $display("open: fe_corr of channel %0d", c);
                            break;
                        end
                report_error($sformatf("watchdog: %0d expected records still open", record_required_left));
                $display("BENCH FAIL");
                $finish;
            end
            if (core_stream_done && record_required_left == 0)
                break;
        end
        done_cycle = core_cycle;
        repeat (settle_cycles) @(posedge core_clk);

        if (minimum_drops > 0 && skipped_drops_total < minimum_drops)
            report_error($sformatf("%0d codewords dropped, at least %0d expected", skipped_drops_total, minimum_drops));

        $display("test %s: %0d packets, %0d corrections checked", test_name, packets_checked, corrections_checked);
        if (flags[0])
            $display("FIGURE iteration_cycles %0d", worst_iteration_cycles);
        $display("FIGURE cycles %0d", done_cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", error_count);
        $finish;
    end

endmodule
