// Reads a decoded bank, checks every parity row and sends the codeword packet.
module ldpc_unloader #(
    parameter NODE_UNITS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    bank_ready,
    output reg                     done,
    input  wire [3:0]              channel,
    input  wire [1:0]              rate,
    input  wire [1:0]              modulation,
    input  wire [4:0]              iterations,
    input  wire [7:0]              sequence_number,
    input  wire [6:0]              drops,
    input  wire [23:0]             cycles,
    output wire                    read_enable,
    output wire [7:0]              read_address,
    input  wire [NODE_UNITS-1:0]   read_signs,     // registered memory output, one sign per lane
    output reg                     cw_out_valid,
    output reg  [31:0]             cw_out_data,
    output reg                     cw_out_last,
    input  wire                    cw_out_ready
);

    localparam GROUPS = 48 / NODE_UNITS;

    localparam IDLE    = 3'd0;
    localparam PARITY  = 3'd1;
    localparam HEADER  = 3'd2;
    localparam READ    = 3'd3;
    localparam COLLECT = 3'd4;
    localparam SEND    = 3'd5;

    reg [2:0] state;
    reg [1:0] header_word;
    reg [4:0] column;
    reg [2:0] word;
    reg [1:0] collect_wait;
    reg       send_half;
    reg       parity_ok;
    reg       sweep_done;

    wire [4:0] last_column = (rate == 2'd2) ? 5'd17 : (rate == 2'd1) ? 5'd15 : 5'd11;
    wire [5:0] data_words = (rate == 2'd2) ? 6'd36 : (rate == 2'd1) ? 6'd32 : 6'd24;
    wire       out_free = !cw_out_valid || cw_out_ready;

    // PARITY SWEEP IN DECODING ORDER
    wire       block_valid;
    wire [7:0] block_address;
    wire [2:0] block_rotation;
    wire       block_first;
    wire       block_last;
    wire       block_code_end;
    wire       sweep_take = (state == PARITY) && block_valid && !sweep_done;

    ldpc_walker #(
        .NODE_UNITS (NODE_UNITS)
    ) u_walker (
        .clk      (clk),
        .rst_n    (rst_n),
        .restart  (state != PARITY),
        .rate     (rate),
        .take     (sweep_take),
        .valid    (block_valid),
        .address  (block_address),
        .rotation (block_rotation),
        /* verilator lint_off PINCONNECTEMPTY */
        .entry    (),
        /* verilator lint_on PINCONNECTEMPTY */
        .first    (block_first),
        .last     (block_last),
        .code_end (block_code_end)
    );

    wire read_info = (state == READ);

    assign read_enable = sweep_take || read_info;
    assign read_address = read_info ? {column, word} : block_address;

    // Read data is back two cycles after the request
    reg [1:0] sweep_valid;
    reg [2:0] sweep_rotation [0:1];
    reg [1:0] sweep_first;
    reg [1:0] sweep_last;
    reg [1:0] sweep_end;
    reg [1:0] info_valid;
    reg [2:0] info_word [0:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_valid <= 2'd0;
            sweep_rotation[0] <= 3'd0;
            sweep_rotation[1] <= 3'd0;
            sweep_first <= 2'd0;
            sweep_last <= 2'd0;
            sweep_end <= 2'd0;
            info_valid <= 2'd0;
            info_word[0] <= 3'd0;
            info_word[1] <= 3'd0;
        end else begin
            sweep_valid <= {sweep_valid[0], sweep_take};
            sweep_rotation[0] <= block_rotation;
            sweep_rotation[1] <= sweep_rotation[0];
            sweep_first <= {sweep_first[0], block_first};
            sweep_last <= {sweep_last[0], block_last};
            sweep_end <= {sweep_end[0], block_code_end};
            info_valid <= {info_valid[0], read_info};
            info_word[0] <= word;
            info_word[1] <= info_word[0];
        end
    end

    // HARD DECISIONS
    wire [NODE_UNITS-1:0] hard = read_signs;
    wire [NODE_UNITS-1:0] hard_rows;

    ldpc_rotate #(
        .LANES   (NODE_UNITS),
        .WIDTH   (1),
        .INVERSE (0)
    ) u_rotate (
        .amount   (sweep_rotation[1]),
        .data_in  (hard),
        .data_out (hard_rows)
    );

    reg  [NODE_UNITS-1:0] check;
    wire [NODE_UNITS-1:0] check_next = sweep_first[1] ? hard_rows : check ^ hard_rows;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check <= {NODE_UNITS{1'b0}};
        end else if (sweep_valid[1]) begin
            check <= check_next;
        end
    end

    reg [47:0] column_bits;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1) begin : gen_bit
            localparam integer WORD = bit_index % GROUPS;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    column_bits[bit_index] <= 1'b0;
                else if (info_valid[1] && {29'd0, info_word[1]} == WORD)
                    column_bits[bit_index] <= hard[bit_index / GROUPS];
            end
        end
    endgenerate

    // PACKET
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            done <= 1'b0;
            header_word <= 2'd0;
            column <= 5'd0;
            word <= 3'd0;
            collect_wait <= 2'd0;
            send_half <= 1'b0;
            parity_ok <= 1'b1;
            sweep_done <= 1'b0;
            cw_out_valid <= 1'b0;
            cw_out_data <= 32'd0;
            cw_out_last <= 1'b0;
        end else begin
            done <= 1'b0;
            if (cw_out_valid && cw_out_ready)
                cw_out_valid <= 1'b0;

            case (state)
                IDLE: begin
                    parity_ok <= 1'b1;
                    sweep_done <= 1'b0;
                    if (bank_ready && !done) begin
                        state <= PARITY;
                    end
                end

                PARITY: begin
                    if (sweep_take && block_code_end)
                        sweep_done <= 1'b1;
                    if (sweep_valid[1] && sweep_last[1] && check_next != {NODE_UNITS{1'b0}})
                        parity_ok <= 1'b0;
                    if (sweep_valid[1] && sweep_end[1]) begin
                        header_word <= 2'd0;
                        state <= HEADER;
                    end
                end

                HEADER: begin
                    if (out_free) begin
                        cw_out_valid <= 1'b1;
                        cw_out_last <= 1'b0;
                        if (header_word == 2'd0) begin
                            cw_out_data <= {1'b1, 3'd1, channel, sequence_number, rate, modulation, iterations,
                                            parity_ok, data_words};
                            header_word <= 2'd1;
                        end else begin
                            cw_out_data <= {1'b0, drops, cycles};
                            column <= 5'd0;
                            word <= 3'd0;
                            state <= READ;
                        end
                    end
                end

                READ: begin
                    if ({29'd0, word} == GROUPS - 1) begin
                        word <= 3'd0;
                        collect_wait <= 2'd0;
                        state <= COLLECT;
                    end else begin
                        word <= word + 3'd1;
                    end
                end

                COLLECT: begin
                    collect_wait <= collect_wait + 2'd1;
                    if (collect_wait == 2'd2) begin
                        send_half <= 1'b0;
                        state <= SEND;
                    end
                end

                SEND: begin
                    if (out_free) begin
                        cw_out_valid <= 1'b1;
                        send_half <= 1'b1;
                        if (!send_half) begin
                            cw_out_data <= {8'd0, column_bits[23:0]};
                            cw_out_last <= 1'b0;
                        end else begin
                            cw_out_data <= {8'd0, column_bits[47:24]};
                            cw_out_last <= (column == last_column);
                            if (column == last_column) begin
                                done <= 1'b1;
                                state <= IDLE;
                            end else begin
                                column <= column + 5'd1;
                                state <= READ;
                            end
                        end
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

endmodule
