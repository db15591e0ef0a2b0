// Deinterleaver page pool with decode queue and codeword load port.
module deinterleaver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,

    input  wire        llr_valid,
    input  wire [3:0]  llr_channel,
    input  wire [2:0]  llr_count,
    input  wire [23:0] llr_data,
    input  wire        llr_first,
    input  wire        llr_last,
    input  wire [1:0]  llr_rate,
    input  wire [4:0]  llr_iteration_limit,
    input  wire [1:0]  llr_modulation,
    input  wire        llr_abort_valid,
    input  wire [3:0]  llr_abort_channel,

    output wire        cw_valid,
    output wire [3:0]  cw_channel,
    output wire [1:0]  cw_rate,
    output wire [4:0]  cw_iteration_limit,
    output wire [1:0]  cw_modulation,
    output wire [7:0]  cw_sequence,
    output wire [6:0]  cw_drops,
    input  wire        cw_pop,

    input  wire        ld_read,
    input  wire [6:0]  ld_word,
    output wire        ld_grant,
    output wire        ld_rdata_valid,
    output wire [63:0] ld_rdata
);

    localparam CHANNELS = 16;
    localparam PAGES = 64;

    // Every queued codeword owns three pages of the 64, so no more than 21
    // codewords can be complete at once and a push never finds the queue full.
    // When 16 channels finish in the same symbol, their last LLR groups still
    // arrive one per demapper output and each joins the queue in its own cycle.
    // The 48 pages they hold stay taken until the decoder pops them, so the
    // next frames take their first pages from what is left. A channel that
    // finds no free page at LLR 0, 384 or 768 drops that codeword, counts it
    // and starts cleanly with its next frame.
    localparam QUEUE_DEPTH = 21;

    // CHANNEL STATE FIELDS
    localparam STATE_BITS = 45;
    localparam ACTIVE = 0;
    localparam PAGE_INDEX = 1;                // 2 bits, page 0..2 of the codeword
    localparam WORD = 3;                      // 5 bits, word 0..23 in the page
    localparam NIBBLE = 8;                    // 4 bits
    localparam PAGE0 = 12;
    localparam PAGE1 = 18;
    localparam PAGE2 = 24;
    localparam SEQUENCE = 30;                 // 8 bits, next codeword number
    localparam DROPS = 38;                    // 7 bits

    // QUEUE ENTRY FIELDS
    localparam ENTRY_BITS = 46;
    localparam ENTRY_CHANNEL = 0;
    localparam ENTRY_PAGE0 = 4;
    localparam ENTRY_PAGE1 = 10;
    localparam ENTRY_PAGE2 = 16;
    localparam ENTRY_RATE = 22;
    localparam ENTRY_ITERATIONS = 24;
    localparam ENTRY_MODULATION = 29;
    localparam ENTRY_SEQUENCE = 31;
    localparam ENTRY_DROPS = 39;

    // INDEX ARITHMETIC
    // Division by three is a multiply by 43/128, which is exact for every
    // 7-bit value and avoids a divider on the load address path.
    function automatic [4:0] third;
        input [6:0] value;
        reg   [12:0] product;
        begin
            product = value * 7'd43;
            third = product[11:7];
        end
    endfunction

    function automatic [1:0] residue;
        input [6:0] value;
        reg   [6:0] multiple;
        begin
            multiple = {2'b00, third(value)} * 7'd3;
            residue = value[1:0] - multiple[1:0];
        end
    endfunction

    function automatic [2:0] lowest_set;
        input [7:0] bits;
        integer k;
        begin
            lowest_set = 3'd0;
            for (k = 7; k >= 0; k = k - 1)
                if (bits[k])
                    lowest_set = k[2:0];
        end
    endfunction

    function automatic [PAGES-1:0] page_bit;
        input [5:0] page;
        begin
            page_bit = {{PAGES-1{1'b0}}, 1'b1} << page;
        end
    endfunction

    function automatic [PAGES-1:0] held_pages;
        input [STATE_BITS-1:0] state;
        reg                    partial;
        begin
            partial = (state[WORD +: 5] != 5'd0) | (state[NIBBLE +: 4] != 4'd0);
            held_pages = {PAGES{1'b0}};
            if (state[ACTIVE] & (state[PAGE_INDEX +: 2] != 2'd0 | partial))
                held_pages = held_pages | page_bit(state[PAGE0 +: 6]);
            if (state[ACTIVE] & (state[PAGE_INDEX +: 2] == 2'd2 | (state[PAGE_INDEX +: 2] == 2'd1 & partial)))
                held_pages = held_pages | page_bit(state[PAGE1 +: 6]);
            if (state[ACTIVE] & state[PAGE_INDEX +: 2] == 2'd2 & partial)
                held_pages = held_pages | page_bit(state[PAGE2 +: 6]);
        end
    endfunction

    function automatic [6:0] add_drops;
        input [6:0] drops;
        input [1:0] increment;
        reg   [7:0] sum;
        begin
            sum = {1'b0, drops} + {6'd0, increment};
            add_drops = sum[7] ? 7'd127 : sum[6:0];
        end
    endfunction

    // INPUT STAGE
    reg        group_valid;
    reg [3:0]  group_channel;
    reg [2:0]  group_count;
    reg [23:0] group_data;
    reg        group_first;
    reg        group_last;
    reg [1:0]  group_rate;
    reg [4:0]  group_iteration_limit;
    reg [1:0]  group_modulation;
    reg        abort_valid;
    reg [3:0]  abort_channel;
    wire       input_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            abort_valid <= 1'b0;
        end else begin
            group_valid <= llr_valid;
            abort_valid <= llr_abort_valid;
        end
    end

    clock_gate u_input_clock_gate (
        .clk         (clk),
        .enable      (llr_valid | llr_abort_valid),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_channel <= 4'd0;
            group_count <= 3'd0;
            group_data <= 24'd0;
            group_first <= 1'b0;
            group_last <= 1'b0;
            group_rate <= 2'd0;
            group_iteration_limit <= 5'd0;
            group_modulation <= 2'd0;
            abort_channel <= 4'd0;
        end else begin
            group_channel <= llr_channel;
            group_count <= llr_count;
            group_data <= llr_data;
            group_first <= llr_first;
            group_last <= llr_last;
            group_rate <= llr_rate;
            group_iteration_limit <= llr_iteration_limit;
            group_modulation <= llr_modulation;
            abort_channel <= llr_abort_channel;
        end
    end

    // PAGE POOL
    reg  [PAGES-1:0] free_pages;
    wire [7:0]       free_groups;
    wire [2:0]       free_group;
    wire [7:0]       free_group_bits;
    wire [5:0]       lowest_free;
    wire             pool_empty;

    genvar group;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_free_group
            assign free_groups[group] = |free_pages[8*group +: 8];
        end
    endgenerate

    assign free_group = lowest_set(free_groups);
    assign free_group_bits = free_pages[8*free_group +: 8];
    assign lowest_free = {free_group, lowest_set(free_group_bits)};
    assign pool_empty = ~|free_groups;

    // CHANNEL LOOKUP
    wire [CHANNELS*STATE_BITS-1:0] channel_state;
    wire [STATE_BITS-1:0]          state = channel_state[group_channel*STATE_BITS +: STATE_BITS];
    wire [STATE_BITS-1:0]          abort_state = channel_state[abort_channel*STATE_BITS +: STATE_BITS];

    // An abort in the same cycle as a group of its channel ends the codeword in
    // progress first, and the group then counts as part of the next frame. A
    // first LLR that finds a codeword in progress drops it in the same way.
    wire       abort_same = abort_valid & (abort_channel == group_channel);
    wire       continuing = group_valid & state[ACTIVE] & ~abort_same & ~group_first;
    wire       starting = group_valid & group_first;
    wire       restarting = group_valid & state[ACTIVE] & (abort_same | group_first);
    wire       candidate = continuing | starting;

    // WRITE POSITION
    wire [1:0] page_index = starting ? 2'd0 : state[PAGE_INDEX +: 2];
    wire [4:0] word = starting ? 5'd0 : state[WORD +: 5];
    wire [3:0] nibble = starting ? 4'd0 : state[NIBBLE +: 4];
    wire [4:0] nibble_sum = {1'b0, nibble} + {2'b00, group_count};
    wire       word_done = nibble_sum[4];
    wire       page_done = word_done & (word == 5'd23);
    wire       completes = page_done & (page_index == 2'd2);
    wire       need_page = (word == 5'd0) & (nibble == 4'd0);

    wire       fail = candidate & ((need_page & pool_empty) | (group_last & ~completes));
    wire       write_ok = candidate & ~fail;
    wire       allocate = write_ok & need_page;
    wire       enqueue = write_ok & completes;

    reg  [5:0] page;

    always @(*) begin
        case (page_index)
            2'd0: page = state[PAGE0 +: 6];
            2'd1: page = state[PAGE1 +: 6];
            default: page = state[PAGE2 +: 6];
        endcase
        if (need_page)
            page = lowest_free;
    end

    // GROUP CHANNEL UPDATE
    // The sequence counter advances at every first LLR, also when that codeword
    // is dropped at once for want of a page, so consecutive headers of a
    // channel differ by the drop count plus one until the count saturates.
    wire [1:0] group_drops = {1'b0, restarting} + {1'b0, fail};
    reg  [STATE_BITS-1:0] state_after_group;

    always @(*) begin
        state_after_group = state;
        state_after_group[ACTIVE] = write_ok & ~completes;
        if (write_ok) begin
            state_after_group[PAGE_INDEX +: 2] = page_done ? page_index + 2'd1 : page_index;
            state_after_group[WORD +: 5] = page_done ? 5'd0 : word + {4'd0, word_done};
            state_after_group[NIBBLE +: 4] = nibble_sum[3:0];
        end
        if (allocate & page_index == 2'd0)
            state_after_group[PAGE0 +: 6] = lowest_free;
        if (allocate & page_index == 2'd1)
            state_after_group[PAGE1 +: 6] = lowest_free;
        if (allocate & page_index == 2'd2)
            state_after_group[PAGE2 +: 6] = lowest_free;
        if (starting)
            state_after_group[SEQUENCE +: 8] = state[SEQUENCE +: 8] + 8'd1;
        if (enqueue)
            state_after_group[DROPS +: 7] = 7'd0;
        else
            state_after_group[DROPS +: 7] = add_drops(state[DROPS +: 7], group_drops);
    end

    // ABORT CHANNEL UPDATE
    reg [STATE_BITS-1:0] state_after_abort;

    always @(*) begin
        state_after_abort = abort_state;
        state_after_abort[ACTIVE] = 1'b0;
        state_after_abort[DROPS +: 7] = add_drops(abort_state[DROPS +: 7], {1'b0, abort_state[ACTIVE]});
    end

    // CHANNEL STATE REGISTERS
    genvar channel;
    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : g_channel
            wire group_hit = group_valid & (group_channel == channel);
            wire abort_hit = abort_valid & (abort_channel == channel);
            wire channel_clk;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (group_hit | abort_hit),
                .test_enable (scan_en),
                .gated_clk   (channel_clk)
            );

            reg [STATE_BITS-1:0] value;

            always @(posedge channel_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= {STATE_BITS{1'b0}};
                else if (group_hit)
                    value <= state_after_group;
                else
                    value <= state_after_abort;
            end

            assign channel_state[channel*STATE_BITS +: STATE_BITS] = value;
        end
    endgenerate

    // DECODE QUEUE
    wire [QUEUE_DEPTH*ENTRY_BITS-1:0] queue;
    reg  [4:0]                        queue_count;
    reg                               queue_valid;
    wire [ENTRY_BITS-1:0]             head = queue[ENTRY_BITS-1:0];
    wire                              pop = cw_pop & queue_valid;
    reg                               push_valid;
    reg  [ENTRY_BITS-1:0]             push_entry;
    wire [4:0]                        push_slot = queue_count - {4'd0, pop};
    wire [4:0]                        queue_count_next = queue_count + {4'd0, push_valid} - {4'd0, pop};

    reg  [ENTRY_BITS-1:0] entry;

    always @(*) begin
        entry = {ENTRY_BITS{1'b0}};
        entry[ENTRY_CHANNEL +: 4] = group_channel;
        entry[ENTRY_PAGE0 +: 6] = state[PAGE0 +: 6];
        entry[ENTRY_PAGE1 +: 6] = state[PAGE1 +: 6];
        entry[ENTRY_PAGE2 +: 6] = state[PAGE2 +: 6];
        entry[ENTRY_RATE +: 2] = group_rate;
        entry[ENTRY_ITERATIONS +: 5] = group_iteration_limit;
        entry[ENTRY_MODULATION +: 2] = group_modulation;
        entry[ENTRY_SEQUENCE +: 8] = state[SEQUENCE +: 8] - 8'd1;
        entry[ENTRY_DROPS +: 7] = state[DROPS +: 7];
    end

    // A finished codeword joins the queue one cycle later, which keeps the
    // queue load enables off the channel update path.
    wire push_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            push_valid <= 1'b0;
        else
            push_valid <= enqueue;
    end

    clock_gate u_push_clock_gate (
        .clk         (clk),
        .enable      (enqueue),
        .test_enable (scan_en),
        .gated_clk   (push_clk)
    );

    always @(posedge push_clk or negedge rst_n) begin
        if (!rst_n)
            push_entry <= {ENTRY_BITS{1'b0}};
        else
            push_entry <= entry;
    end

    genvar slot;
    generate
        for (slot = 0; slot < QUEUE_DEPTH; slot = slot + 1) begin : g_queue
            wire take_entry = push_valid & (push_slot == slot);
            wire slot_clk;
            wire [ENTRY_BITS-1:0] behind;

            if (slot == QUEUE_DEPTH - 1) begin : g_tail
                assign behind = {ENTRY_BITS{1'b0}};
            end else begin : g_inner
                assign behind = queue[(slot+1)*ENTRY_BITS +: ENTRY_BITS];
            end

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (pop | take_entry),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            reg [ENTRY_BITS-1:0] value;

            always @(posedge slot_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= {ENTRY_BITS{1'b0}};
                else if (take_entry)
                    value <= push_entry;
                else
                    value <= behind;
            end

            assign queue[slot*ENTRY_BITS +: ENTRY_BITS] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 5'd0;
            queue_valid <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            queue_valid <= queue_count_next != 5'd0;
        end
    end

    assign cw_valid = queue_valid;
    assign cw_channel = head[ENTRY_CHANNEL +: 4];
    assign cw_rate = head[ENTRY_RATE +: 2];
    assign cw_iteration_limit = head[ENTRY_ITERATIONS +: 5];
    assign cw_modulation = head[ENTRY_MODULATION +: 2];
    assign cw_sequence = head[ENTRY_SEQUENCE +: 8];
    assign cw_drops = head[ENTRY_DROPS +: 7];

    // FREE PAGE UPDATE
    wire [PAGES-1:0] taken = allocate ? page_bit(lowest_free) : {PAGES{1'b0}};
    wire [PAGES-1:0] released_by_group = (restarting | (continuing & fail)) ? held_pages(state) : {PAGES{1'b0}};
    wire [PAGES-1:0] released_by_abort = (abort_valid & ~(abort_same & group_valid)) ? held_pages(abort_state) : {PAGES{1'b0}};
    wire [PAGES-1:0] released_by_pop = pop ? page_bit(head[ENTRY_PAGE0 +: 6]) | page_bit(head[ENTRY_PAGE1 +: 6]) | page_bit(head[ENTRY_PAGE2 +: 6]) : {PAGES{1'b0}};
    wire             pool_clk;

    clock_gate u_pool_clock_gate (
        .clk         (clk),
        .enable      (group_valid | abort_valid | cw_pop),
        .test_enable (scan_en),
        .gated_clk   (pool_clk)
    );

    always @(posedge pool_clk or negedge rst_n) begin
        if (!rst_n)
            free_pages <= {PAGES{1'b1}};
        else
            free_pages <= (free_pages & ~taken) | released_by_group | released_by_abort | released_by_pop;
    end

    // WRITE STAGE
    // The writer always wins its banks, so a conflict only ever delays a loader
    // read, which waits with ld_read held. The write buffer is this single
    // request register (one LLR group, at most two words in two different
    // banks), and an LLR group is accepted in every cycle.
    reg        write_valid;
    reg [5:0]  write_page;
    reg [4:0]  write_word;
    reg [3:0]  write_nibble;
    reg [2:0]  write_count;
    reg [23:0] write_data;
    wire       write_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= write_ok;
    end

    clock_gate u_write_clock_gate (
        .clk         (clk),
        .enable      (group_valid),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_page <= 6'd0;
            write_word <= 5'd0;
            write_nibble <= 4'd0;
            write_count <= 3'd0;
            write_data <= 24'd0;
        end else begin
            write_page <= page;
            write_word <= word;
            write_nibble <= nibble;
            write_count <= group_count;
            write_data <= group_data;
        end
    end

    // WRITE WORDS
    // A 64-QAM group can run past the end of a word. The rotated data puts the
    // overflow at the bottom nibbles, which is where the next word wants it, so
    // one data bus serves both words and only the masks differ.
    wire [4:0]   next_word = write_word + 5'd1;
    wire [1:0]   bank_first = residue({2'b00, write_word});
    wire [1:0]   bank_second = residue({2'b00, next_word});
    wire [4:0]   third_first = third({2'b00, write_word});
    wire [4:0]   third_second = third({2'b00, next_word});
    wire [8:0]   row_first = {write_page, third_first[2:0]};
    wire [8:0]   row_second = {write_page, third_second[2:0]};
    wire [31:0]  span = {26'd0, 6'b111111 >> (3'd6 - write_count)} << write_nibble;
    wire [127:0] rotated_wide = {104'd0, write_data} << {write_nibble, 2'b00};
    wire [63:0]  write_bus = rotated_wide[63:0] | rotated_wide[127:64];

    // LOAD ADDRESS
    wire [4:0] load_third = third(ld_word);
    wire [1:0] load_bank = residue(ld_word);
    reg  [5:0] load_page;

    always @(*) begin
        case (load_third[4:3])
            2'd0: load_page = head[ENTRY_PAGE0 +: 6];
            2'd1: load_page = head[ENTRY_PAGE1 +: 6];
            default: load_page = head[ENTRY_PAGE2 +: 6];
        endcase
    end

    wire [8:0] load_row = {load_page, load_third[2:0]};

    // BANKS
    wire [2:0]   bank_write;
    wire [2:0]   bank_read;
    wire [26:0]  bank_address;
    wire [191:0] bank_mask;
    wire [191:0] bank_rdata;
    reg  [2:0]   read_issued;

    assign ld_grant = ld_read & ~bank_write[load_bank];

    genvar bank;
    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
            wire        write_first = write_valid & (bank_first == bank);
            wire        write_second = write_valid & span[16] & (bank_second == bank);
            wire [15:0] nibble_mask = write_first ? span[15:0] : span[31:16];

            genvar position;
            for (position = 0; position < 16; position = position + 1) begin : g_mask
                assign bank_mask[64*bank+4*position +: 4] = {4{nibble_mask[position]}};
            end

            assign bank_write[bank] = write_first | write_second;
            assign bank_read[bank] = ld_grant & (load_bank == bank);
            assign bank_address[9*bank +: 9] = write_first ? row_first : write_second ? row_second : load_row;
        end
    endgenerate

    sram_1p_512x64 deint_bank0 (
        .clk       (clk),
        .test_hold (scan_mode),
        .en        (bank_write[0] | bank_read[0]),
        .write     (bank_write[0]),
        .addr      (bank_address[8:0]),
        .wdata     (write_bus),
        .mask      (bank_mask[63:0]),
        .rdata     (bank_rdata[63:0])
    );

    sram_1p_512x64 deint_bank1 (
        .clk       (clk),
        .test_hold (scan_mode),
        .en        (bank_write[1] | bank_read[1]),
        .write     (bank_write[1]),
        .addr      (bank_address[17:9]),
        .wdata     (write_bus),
        .mask      (bank_mask[127:64]),
        .rdata     (bank_rdata[127:64])
    );

    sram_1p_512x64 deint_bank2 (
        .clk       (clk),
        .test_hold (scan_mode),
        .en        (bank_write[2] | bank_read[2]),
        .write     (bank_write[2]),
        .addr      (bank_address[26:18]),
        .wdata     (write_bus),
        .mask      (bank_mask[191:128]),
        .rdata     (bank_rdata[191:128])
    );

    // READ CAPTURE
    wire [191:0] captures;

    generate
        for (bank = 0; bank < 3; bank = bank + 1) begin : g_capture
            wire       capture_clk;
            reg [63:0] value;

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (read_issued[bank]),
                .test_enable (scan_en),
                .gated_clk   (capture_clk)
            );

            always @(posedge capture_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 64'd0;
                else
                    value <= bank_rdata[64*bank +: 64];
            end

            assign captures[64*bank +: 64] = value;
        end
    endgenerate

    // LOAD DATA
    reg       rdata_valid;
    reg [1:0] rdata_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 3'd0;
            rdata_valid <= 1'b0;
            rdata_bank <= 2'd0;
        end else begin
            read_issued <= bank_read;
            rdata_valid <= |read_issued;
            rdata_bank <= {read_issued[2], read_issued[1]};
        end
    end

    assign ld_rdata_valid = rdata_valid;
    assign ld_rdata = captures[64*rdata_bank +: 64];

endmodule
