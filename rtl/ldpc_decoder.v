// Layered offset min-sum QC-LDPC decoder with two ping-pong posterior banks.
module ldpc_decoder #(
    parameter NODE_UNITS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        cw_valid,
    input  wire [3:0]  cw_channel,
    input  wire [1:0]  cw_rate,
    input  wire [4:0]  cw_iteration_limit,
    input  wire [1:0]  cw_modulation,
    input  wire [7:0]  cw_sequence,
    input  wire [6:0]  cw_drops,
    output wire        cw_pop,
    output wire        ld_read,
    output wire [6:0]  ld_word,
    input  wire        ld_grant,
    input  wire        ld_rdata_valid,
    input  wire [63:0] ld_rdata,
    output wire        cw_out_valid,
    output wire [31:0] cw_out_data,
    output wire        cw_out_last,
    input  wire        cw_out_ready
);

    localparam HALF = NODE_UNITS / 2;
    localparam WIDTH = NODE_UNITS * 8;

    localparam [1:0] EMPTY  = 2'd0;
    localparam [1:0] LOADED = 2'd1;
    localparam [1:0] ACTIVE = 2'd2;
    localparam [1:0] DECODED = 2'd3;

    localparam [31:0] LANE_MASK = {32{1'b1}} >> (32 - HALF*8);

    // BANK CONTROL
    reg  [1:0]  bank_state [0:1];
    reg  [3:0]  bank_channel [0:1];
    reg  [1:0]  bank_rate [0:1];
    reg  [4:0]  bank_limit [0:1];
    reg  [1:0]  bank_modulation [0:1];
    reg  [7:0]  bank_sequence [0:1];
    reg  [6:0]  bank_drops [0:1];
    reg  [23:0] bank_cycles [0:1];
    reg         load_bank;
    reg         decode_bank;
    reg         unload_bank;
    reg         decoding;
    reg  [23:0] cycle_count;
    reg  [23:0] last_write_cycles;

    wire        load_done;
    wire        unload_done;
    wire        decode_done;
    wire        first_read;
    wire        posterior_write;

    assign cw_pop = load_done;

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank_control
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    bank_state[bank] <= EMPTY;
                    bank_channel[bank] <= 4'd0;
                    bank_rate[bank] <= 2'd0;
                    bank_limit[bank] <= 5'd0;
                    bank_modulation[bank] <= 2'd0;
                    bank_sequence[bank] <= 8'd0;
                    bank_drops[bank] <= 7'd0;
                    bank_cycles[bank] <= 24'd0;
                end else begin
                    if (load_done && load_bank == bank) begin
                        bank_state[bank] <= LOADED;
                        bank_channel[bank] <= cw_channel;
                        bank_rate[bank] <= cw_rate;
                        bank_limit[bank] <= cw_iteration_limit;
                        bank_modulation[bank] <= cw_modulation;
                        bank_sequence[bank] <= cw_sequence;
                        bank_drops[bank] <= cw_drops;
                    end
                    if (!decoding && decode_bank == bank && bank_state[bank] == LOADED)
                        bank_state[bank] <= ACTIVE;
                    if (decoding && decode_done && decode_bank == bank) begin
                        bank_state[bank] <= DECODED;
                        bank_cycles[bank] <= last_write_cycles;
                    end
                    if (unload_done && unload_bank == bank)
                        bank_state[bank] <= EMPTY;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_bank <= 1'b0;
            decode_bank <= 1'b0;
            unload_bank <= 1'b0;
            decoding <= 1'b0;
        end else begin
            if (load_done)
                load_bank <= ~load_bank;
            if (unload_done)
                unload_bank <= ~unload_bank;
            if (!decoding && bank_state[decode_bank] == LOADED) begin
                decoding <= 1'b1;
            end else if (decoding && decode_done) begin
                decoding <= 1'b0;
                decode_bank <= ~decode_bank;
            end
        end
    end

    // Decoder cycles count both the first read and the last write cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 24'd0;
            last_write_cycles <= 24'd0;
        end else begin
            if (first_read)
                cycle_count <= 24'd1;
            else if (cycle_count != 24'd0 && cycle_count != 24'hffffff)
                cycle_count <= cycle_count + 24'd1;
            if (first_read)
                last_write_cycles <= 24'd0;
            else if (posterior_write)
                last_write_cycles <= cycle_count + 24'd1;
        end
    end

    // DECODER CLOCK
    // The pipeline below runs on the gated clock. The enable drops only in the cycle after the
    // scheduler reports done, when every stage is empty, so no frozen enable is left on a macro.
    wire decoder_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (decoding),
        .test_enable (scan_en),
        .gated_clk   (decoder_clk)
    );

    // POSTERIOR BANKS
    wire        read_enable;
    wire [7:0]  read_address;
    wire        unload_read_enable;
    wire [7:0]  unload_read_address;
    wire [WIDTH-1:0] write_value;
    wire [7:0]  write_address;
    wire        load_write_enable;
    wire        load_write_high;
    wire [7:0]  load_write_address;
    wire [31:0] load_write_data;
    wire [31:0] load_write_mask;

    wire [31:0] bank_rdata [0:3];
    reg  [31:0] bank_data [0:3];          // lo0, hi0, lo1, hi1

    wire [31:0] write_lo = {{(32 - HALF*8){1'b0}}, write_value[HALF*8-1:0]};
    wire [31:0] write_hi = {{(32 - HALF*8){1'b0}}, write_value[WIDTH-1:HALF*8]};

    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : gen_bank
            wire       owned = decoding && decode_bank == bank;
            wire       a_en = owned ? read_enable : unload_read_enable && unload_bank == bank;
            wire [7:0] a_addr = owned ? read_address : unload_read_address;
            wire       b_en_lo = owned ? posterior_write : load_write_enable && !load_write_high && load_bank == bank;
            wire       b_en_hi = owned ? posterior_write : load_write_enable && load_write_high && load_bank == bank;
            wire [7:0] b_addr = owned ? write_address : load_write_address;
            wire [31:0] b_wdata_lo = owned ? write_lo : load_write_data;
            wire [31:0] b_wdata_hi = owned ? write_hi : load_write_data;
            wire [31:0] b_mask = owned ? LANE_MASK : load_write_mask;

            if (bank == 0) begin : gen_even
                sram_2p_256x32 posterior0_lo (
                    .clk       (clk),
                    .test_hold (scan_mode),
                    .a_en      (a_en),
                    .a_addr    (a_addr),
                    .a_rdata   (bank_rdata[0]),
                    .b_en      (b_en_lo),
                    .b_addr    (b_addr),
                    .b_wdata   (b_wdata_lo),
                    .b_mask    (b_mask)
                );

                sram_2p_256x32 posterior0_hi (
                    .clk       (clk),
                    .test_hold (scan_mode),
                    .a_en      (a_en),
                    .a_addr    (a_addr),
                    .a_rdata   (bank_rdata[1]),
                    .b_en      (b_en_hi),
                    .b_addr    (b_addr),
                    .b_wdata   (b_wdata_hi),
                    .b_mask    (b_mask)
                );
            end else begin : gen_odd
                sram_2p_256x32 posterior1_lo (
                    .clk       (clk),
                    .test_hold (scan_mode),
                    .a_en      (a_en),
                    .a_addr    (a_addr),
                    .a_rdata   (bank_rdata[2]),
                    .b_en      (b_en_lo),
                    .b_addr    (b_addr),
                    .b_wdata   (b_wdata_lo),
                    .b_mask    (b_mask)
                );

                sram_2p_256x32 posterior1_hi (
                    .clk       (clk),
                    .test_hold (scan_mode),
                    .a_en      (a_en),
                    .a_addr    (a_addr),
                    .a_rdata   (bank_rdata[3]),
                    .b_en      (b_en_hi),
                    .b_addr    (b_addr),
                    .b_wdata   (b_wdata_hi),
                    .b_mask    (b_mask)
                );
            end
        end
    endgenerate

    // Posterior outputs are shared by decoder and unloader, so they stay on the free-running clock
    genvar macro_index;
    generate
        for (macro_index = 0; macro_index < 4; macro_index = macro_index + 1) begin : gen_bank_data
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    bank_data[macro_index] <= 32'd0;
                else
                    bank_data[macro_index] <= bank_rdata[macro_index];
            end
        end
    endgenerate

    wire [WIDTH-1:0] bank0_value = {bank_data[1][HALF*8-1:0], bank_data[0][HALF*8-1:0]};
    wire [WIDTH-1:0] bank1_value = {bank_data[3][HALF*8-1:0], bank_data[2][HALF*8-1:0]};
    wire [WIDTH-1:0] decode_value = decode_bank ? bank1_value : bank0_value;

    // LOADER AND UNLOADER
    ldpc_loader #(
        .NODE_UNITS (NODE_UNITS)
    ) u_loader (
        .clk            (clk),
        .rst_n          (rst_n),
        .cw_valid       (cw_valid),
        .bank_free      (bank_state[load_bank] == EMPTY),
        .done           (load_done),
        .ld_read        (ld_read),
        .ld_word        (ld_word),
        .ld_grant       (ld_grant),
        .ld_rdata_valid (ld_rdata_valid),
        .ld_rdata       (ld_rdata),
        .write_enable   (load_write_enable),
        .write_high     (load_write_high),
        .write_address  (load_write_address),
        .write_data     (load_write_data),
        .write_mask     (load_write_mask)
    );

    wire [NODE_UNITS-1:0] unload_signs;

    genvar lane;
    generate
        for (lane = 0; lane < NODE_UNITS; lane = lane + 1) begin : gen_sign
            assign unload_signs[lane] = unload_bank ? bank1_value[lane*8 + 7] : bank0_value[lane*8 + 7];
        end
    endgenerate

    ldpc_unloader #(
        .NODE_UNITS (NODE_UNITS)
    ) u_unloader (
        .clk             (clk),
        .rst_n           (rst_n),
        .bank_ready      (bank_state[unload_bank] == DECODED),
        .done            (unload_done),
        .channel         (bank_channel[unload_bank]),
        .rate            (bank_rate[unload_bank]),
        .modulation      (bank_modulation[unload_bank]),
        .iterations      (bank_limit[unload_bank]),
        .sequence_number (bank_sequence[unload_bank]),
        .drops           (bank_drops[unload_bank]),
        .cycles          (bank_cycles[unload_bank]),
        .read_enable     (unload_read_enable),
        .read_address    (unload_read_address),
        .read_signs      (unload_signs),
        .cw_out_valid    (cw_out_valid),
        .cw_out_data     (cw_out_data),
        .cw_out_last     (cw_out_last),
        .cw_out_ready    (cw_out_ready)
    );

    // SCHEDULER
    wire       check_ready;
    wire       check_consume;
    wire       group_closed;
    wire       writeback_idle;
    wire       scheduler_idle;
    wire       issued_valid;
    wire [3:0] issued_entry;
    wire [2:0] issued_rotation;
    wire       issued_first;
    wire       issued_last;

    ldpc_scheduler #(
        .NODE_UNITS (NODE_UNITS)
    ) u_scheduler (
        .clk             (decoder_clk),
        .rst_n           (rst_n),
        .decoding        (decoding),
        .rate            (bank_rate[decode_bank]),
        .iteration_limit (bank_limit[decode_bank]),
        .check_ready     (check_ready),
        .group_closed    (group_closed),
        .writeback_idle  (writeback_idle),
        .clear_valid     (posterior_write),
        .clear_address   (write_address),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .check_consume   (check_consume),
        .first_read      (first_read),
        .issued_valid    (issued_valid),
        .issued_entry    (issued_entry),
        .issued_rotation (issued_rotation),
        .issued_first    (issued_first),
        .issued_last     (issued_last),
        .idle            (scheduler_idle),
        .done            (decode_done)
    );

    // CHECK MESSAGES
    wire [NODE_UNITS*5-1:0]  old_row;
    wire [NODE_UNITS*28-1:0] result_word;
    wire                     result_valid;
    wire                     check_read_enable;
    wire [8:0]               check_read_address;
    wire [31:0]              even_rdata;
    wire [31:0]              odd_rdata;
    wire                     check_write_enable;
    wire [8:0]               check_write_address;
    wire [31:0]              even_wdata;
    wire [31:0]              odd_wdata;

    ldpc_check_store #(
        .NODE_UNITS (NODE_UNITS)
    ) u_check_store (
        .clk           (decoder_clk),
        .rst_n         (rst_n),
        .restart       (scheduler_idle),
        .rate          (bank_rate[decode_bank]),
        .consume       (check_consume),
        .ready         (check_ready),
        .entry         (issued_entry),
        .old_message   (old_row),
        .result_valid  (result_valid),
        .result_word   (result_word),
        .read_enable   (check_read_enable),
        .read_address  (check_read_address),
        .even_rdata    (even_rdata),
        .odd_rdata     (odd_rdata),
        .write_enable  (check_write_enable),
        .write_address (check_write_address),
        .even_wdata    (even_wdata),
        .odd_wdata     (odd_wdata)
    );

    sram_2p_512x32 check_even (
        .clk       (decoder_clk),
        .test_hold (scan_mode),
        .a_en      (check_read_enable),
        .a_addr    (check_read_address),
        .a_rdata   (even_rdata),
        .b_en      (check_write_enable),
        .b_addr    (check_write_address),
        .b_wdata   (even_wdata),
        .b_mask    (32'hffffffff)
    );

    sram_2p_512x32 check_odd (
        .clk       (decoder_clk),
        .test_hold (scan_mode),
        .a_en      (check_read_enable),
        .a_addr    (check_read_address),
        .a_rdata   (odd_rdata),
        .b_en      (check_write_enable),
        .b_addr    (check_write_address),
        .b_wdata   (odd_wdata),
        .b_mask    (32'hffffffff)
    );

    // OLD MESSAGE IN WORD ORDER
    wire [NODE_UNITS*5-1:0] old_lane;

    ldpc_rotate #(
        .LANES   (NODE_UNITS),
        .WIDTH   (5),
        .INVERSE (1)
    ) u_rotate_old (
        .amount   (issued_rotation),
        .data_in  (old_row),
        .data_out (old_lane)
    );

    reg                    subtract_valid;
    reg [3:0]              subtract_entry;
    reg [2:0]              subtract_rotation;
    reg                    subtract_first;
    reg                    subtract_last;
    reg [NODE_UNITS*5-1:0] subtract_message;

    always @(posedge decoder_clk or negedge rst_n) begin
        if (!rst_n) begin
            subtract_valid <= 1'b0;
            subtract_entry <= 4'd0;
            subtract_rotation <= 3'd0;
            subtract_first <= 1'b0;
            subtract_last <= 1'b0;
            subtract_message <= {NODE_UNITS*5{1'b0}};
        end else begin
            subtract_valid <= issued_valid;
            subtract_entry <= issued_entry;
            subtract_rotation <= issued_rotation;
            subtract_first <= issued_first;
            subtract_last <= issued_last;
            subtract_message <= old_lane;
        end
    end

    // SUBTRACT OLD MESSAGE
    reg [WIDTH-1:0] difference;
    integer         index;
    reg [8:0]       raw;

    always @(*) begin
        difference = {WIDTH{1'b0}};
        for (index = 0; index < NODE_UNITS; index = index + 1) begin
            raw = {decode_value[index*8 + 7], decode_value[index*8 +: 8]}
                - {{4{subtract_message[index*5 + 4]}}, subtract_message[index*5 +: 5]};
            if (raw[8] && raw[7:0] <= 8'd128)
                difference[index*8 +: 8] = 8'h81;
            else if (!raw[8] && raw[7])
                difference[index*8 +: 8] = 8'h7f;
            else
                difference[index*8 +: 8] = raw[7:0];
        end
    end

    reg             node_valid;
    reg [3:0]       node_entry;
    reg [2:0]       node_rotation;
    reg             node_first;
    reg             node_last;
    reg [WIDTH-1:0] node_value;

    always @(posedge decoder_clk or negedge rst_n) begin
        if (!rst_n) begin
            node_valid <= 1'b0;
            node_entry <= 4'd0;
            node_rotation <= 3'd0;
            node_first <= 1'b0;
            node_last <= 1'b0;
            node_value <= {WIDTH{1'b0}};
        end else begin
            node_valid <= subtract_valid;
            node_entry <= subtract_entry;
            node_rotation <= subtract_rotation;
            node_first <= subtract_first;
            node_last <= subtract_last;
            node_value <= difference;
        end
    end

    // NODE UNITS
    wire [WIDTH-1:0]          row_value;
    wire [NODE_UNITS*13-1:0]  result_row;

    ldpc_rotate #(
        .LANES   (NODE_UNITS),
        .WIDTH   (8),
        .INVERSE (0)
    ) u_rotate_rows (
        .amount   (node_rotation),
        .data_in  (node_value),
        .data_out (row_value)
    );

    genvar row;
    generate
        for (row = 0; row < NODE_UNITS; row = row + 1) begin : gen_node
            wire [3:0]  min1;
            wire [3:0]  min2;
            wire [3:0]  first_index;
            wire [15:0] signs;
            wire        parity;

            ldpc_node_unit u_node (
                .clk         (decoder_clk),
                .rst_n       (rst_n),
                .valid       (node_valid),
                .first       (node_first),
                .entry       (node_entry),
                .value       (row_value[row*8 +: 8]),
                .next_min1   (min1),
                .next_min2   (min2),
                .next_index  (first_index),
                .next_signs  (signs),
                .next_parity (parity)
            );

            assign result_word[row*28 +: 28] = {signs, first_index, min2, min1};
            assign result_row[row*13 +: 13] = {parity, first_index, min2, min1};
        end
    endgenerate

    assign result_valid = node_valid && node_last;

    // WRITE-BACK
    wire             fifo_write_enable;
    wire [7:0]       fifo_write_address;
    wire [WIDTH-1:0] fifo_write_value;
    wire             fifo_read_enable;
    wire [7:0]       fifo_read_address;
    // At six node units the top byte of each FIFO word is unused
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]      fifo_lo_rdata;
    wire [31:0]      fifo_hi_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    ldpc_writeback #(
        .NODE_UNITS (NODE_UNITS)
    ) u_writeback (
        .clk                (decoder_clk),
        .rst_n              (rst_n),
        .restart            (scheduler_idle),
        .rate               (bank_rate[decode_bank]),
        .push_valid         (node_valid),
        .push_value         (node_value),
        .result_valid       (result_valid),
        .result_row         (result_row),
        .fifo_write_enable  (fifo_write_enable),
        .fifo_write_address (fifo_write_address),
        .fifo_write_value   (fifo_write_value),
        .fifo_read_enable   (fifo_read_enable),
        .fifo_read_address  (fifo_read_address),
        .fifo_read_value    ({fifo_hi_rdata[HALF*8-1:0], fifo_lo_rdata[HALF*8-1:0]}),
        .write_enable       (posterior_write),
        .write_address      (write_address),
        .write_value        (write_value),
        .group_closed       (group_closed),
        .idle               (writeback_idle)
    );

    sram_2p_256x32 writeback_lo (
        .clk       (decoder_clk),
        .test_hold (scan_mode),
        .a_en      (fifo_read_enable),
        .a_addr    (fifo_read_address),
        .a_rdata   (fifo_lo_rdata),
        .b_en      (fifo_write_enable),
        .b_addr    (fifo_write_address),
        .b_wdata   ({{(32 - HALF*8){1'b0}}, fifo_write_value[HALF*8-1:0]}),
        .b_mask    (LANE_MASK)
    );

    sram_2p_256x32 writeback_hi (
        .clk       (decoder_clk),
        .test_hold (scan_mode),
        .a_en      (fifo_read_enable),
        .a_addr    (fifo_read_address),
        .a_rdata   (fifo_hi_rdata),
        .b_en      (fifo_write_enable),
        .b_addr    (fifo_write_address),
        .b_wdata   ({{(32 - HALF*8){1'b0}}, fifo_write_value[WIDTH-1:HALF*8]}),
        .b_mask    (LANE_MASK)
    );

endmodule
