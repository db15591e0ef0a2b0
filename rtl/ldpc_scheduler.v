// Issues posterior reads in table order and holds reads whose write-back is still pending.
module ldpc_scheduler #(
    parameter NODE_UNITS = 8
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       decoding,
    input  wire [1:0] rate,
    input  wire [4:0] iteration_limit,
    input  wire       check_ready,       // messages of the next row group are loaded
    input  wire       group_closed,      // write-back has taken the last block of a group
    input  wire       writeback_idle,
    input  wire       clear_valid,       // posterior write issued
    input  wire [7:0] clear_address,
    output wire       read_enable,
    output wire [7:0] read_address,
    output wire       check_consume,
    output wire       first_read,
    output reg        issued_valid,
    output reg  [3:0] issued_entry,
    output reg  [2:0] issued_rotation,
    output reg        issued_first,
    output reg        issued_last,
    output wire       idle,
    output wire       done
);

    localparam GROUPS = 48 / NODE_UNITS;
    localparam HALF = NODE_UNITS / 2;

    localparam IDLE   = 2'd0;
    localparam RUN    = 2'd1;
    localparam DRAIN  = 2'd2;
    localparam FINISH = 2'd3;

    reg [1:0] state;
    reg [4:0] iteration;
    reg [1:0] open_groups;
    reg [2:0] since_last;
    reg       started;

    // BLOCK STREAM
    wire       block_valid;
    wire [7:0] block_address;
    wire [2:0] block_rotation;
    wire [3:0] block_entry;
    wire       block_first;
    wire       block_last;
    wire       block_code_end;
    wire       issue;

    ldpc_walker #(
        .NODE_UNITS (NODE_UNITS)
    ) u_walker (
        .clk      (clk),
        .rst_n    (rst_n),
        .restart  (state == IDLE),
        .rate     (rate),
        .take     (issue),
        .valid    (block_valid),
        .address  (block_address),
        .rotation (block_rotation),
        .entry    (block_entry),
        .first    (block_first),
        .last     (block_last),
        .code_end (block_code_end)
    );

    // SCOREBOARD
    wire [255:0] pending;

    genvar column;
    genvar word;
    generate
        for (column = 0; column < 32; column = column + 1) begin : gen_column
            for (word = 0; word < 8; word = word + 1) begin : gen_word
                if (column < 24 && word < GROUPS) begin : gen_flag
                    localparam [7:0] ADDRESS = column*8 + word;
                    reg flag;

                    always @(posedge clk or negedge rst_n) begin
                        if (!rst_n)
                            flag <= 1'b0;
                        else if (issue && block_address == ADDRESS)
                            flag <= 1'b1;
                        else if (clear_valid && clear_address == ADDRESS)
                            flag <= 1'b0;
                    end

                    assign pending[column*8 + word] = flag;
                end else begin : gen_none
                    assign pending[column*8 + word] = 1'b0;
                end
            end
        end
    endgenerate

    // ISSUE
    // A new row group also needs its old check messages and one of the three result slots of
    // the write-back. The last read of a group waits until N/2 cycles after the previous
    // group's last read, because the check-message write of a group takes N/2 cycles.
    wire hazard = pending[block_address];
    wire group_blocked = block_first && (!check_ready || open_groups == 2'd3);
    wire spacing_blocked = block_last && ({29'd0, since_last} < HALF - 1);
    assign issue = (state == RUN) && block_valid && !hazard && !group_blocked && !spacing_blocked;

    assign read_enable = issue;
    assign read_address = block_address;
    assign check_consume = issue && block_first;
    assign first_read = issue && !started;
    assign idle = (state == IDLE);
    assign done = (state == FINISH);

    wire final_block = block_code_end && (iteration == iteration_limit - 5'd1);

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            iteration <= 5'd0;
            started <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    iteration <= 5'd0;
                    started <= 1'b0;
                    if (decoding)
                        state <= RUN;
                end
                RUN: begin
                    if (issue)
                        started <= 1'b1;
                    if (issue && block_code_end)
                        iteration <= iteration + 5'd1;
                    if (issue && final_block)
                        state <= DRAIN;
                end
                DRAIN: begin
                    if (open_groups == 2'd0 && writeback_idle)
                        state <= FINISH;
                end
                default: state <= IDLE;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_groups <= 2'd0;
            since_last <= 3'd7;
        end else begin
            if (check_consume && !group_closed)
                open_groups <= open_groups + 2'd1;
            else if (group_closed && !check_consume)
                open_groups <= open_groups - 2'd1;
            if (issue && block_last)
                since_last <= 3'd0;
            else if (since_last != 3'd7)
                since_last <= since_last + 3'd1;
        end
    end

    // ISSUED BLOCK
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            issued_entry <= 4'd0;
            issued_rotation <= 3'd0;
            issued_first <= 1'b0;
            issued_last <= 1'b0;
        end else begin
            issued_valid <= issue;
            issued_entry <= block_entry;
            issued_rotation <= block_rotation;
            issued_first <= block_first;
            issued_last <= block_last;
        end
    end

endmodule
