// Adds the new check message to the buffered Q values and writes the posteriors back.
module ldpc_writeback #(
    parameter NODE_UNITS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     restart,
    input  wire [1:0]               rate,
    input  wire                     push_valid,        // Q of one block, word lane order
    input  wire [NODE_UNITS*8-1:0]  push_value,
    input  wire                     result_valid,      // row group minima are final
    input  wire [NODE_UNITS*13-1:0] result_row,        // {parity, idx, min2, min1} per row
    output wire                     fifo_write_enable,
    output wire [7:0]               fifo_write_address,
    output wire [NODE_UNITS*8-1:0]  fifo_write_value,
    output wire                     fifo_read_enable,
    output wire [7:0]               fifo_read_address,
    input  wire [NODE_UNITS*8-1:0]  fifo_read_value,
    output reg                      write_enable,
    output reg  [7:0]               write_address,
    output reg  [NODE_UNITS*8-1:0]  write_value,
    output reg                      group_closed,
    output wire                     idle
);

    // FIFO POINTERS
    reg [7:0] push_pointer;
    reg [7:0] pop_pointer;

    assign fifo_write_enable = push_valid;
    assign fifo_write_address = push_pointer;
    assign fifo_write_value = push_value;

    // RESULT QUEUE
    reg [NODE_UNITS*13-1:0] queue_row [0:2];
    reg [1:0]               queue_tail;
    reg [1:0]               queue_head;
    reg [1:0]               waiting;          // results whose write-back has not started

    // REPLAY OF THE READ ORDER
    // A second walker regenerates the block order, because at eight node units the FIFO word
    // has no spare bits to carry the address and rotation along with Q.
    wire       block_valid;
    wire [7:0] block_address;
    wire [2:0] block_rotation;
    wire [3:0] block_entry;
    wire       block_first;
    wire       block_last;
    wire       take;

    ldpc_walker #(
        .NODE_UNITS (NODE_UNITS)
    ) u_walker (
        .clk      (clk),
        .rst_n    (rst_n),
        .restart  (restart),
        .rate     (rate),
        .take     (take),
        .valid    (block_valid),
        .address  (block_address),
        .rotation (block_rotation),
        .entry    (block_entry),
        .first    (block_first),
        .last     (block_last),
        /* verilator lint_off PINCONNECTEMPTY */
        .code_end ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // A result that arrives this cycle is usable, because its rotation stage runs next cycle
    assign take = block_valid && (!block_first || waiting != 2'd0 || result_valid);
    assign fifo_read_enable = take;
    assign fifo_read_address = pop_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_pointer <= 8'd0;
            pop_pointer <= 8'd0;
            queue_tail <= 2'd0;
            waiting <= 2'd0;
        end else if (restart) begin
            push_pointer <= 8'd0;
            pop_pointer <= 8'd0;
            queue_tail <= 2'd0;
            waiting <= 2'd0;
        end else begin
            if (push_valid)
                push_pointer <= push_pointer + 8'd1;
            if (take)
                pop_pointer <= pop_pointer + 8'd1;
            if (result_valid)
                queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
            if (result_valid && !(take && block_first))
                waiting <= waiting + 2'd1;
            else if (!result_valid && take && block_first)
                waiting <= waiting - 2'd1;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 3; slot = slot + 1) begin : gen_slot
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    queue_row[slot] <= {NODE_UNITS*13{1'b0}};
                else if (result_valid && queue_tail == slot)
                    queue_row[slot] <= result_row;
            end
        end
    endgenerate

    // FIFO DATA AND ROTATED MESSAGE
    reg                    fetched_valid;
    reg [7:0]              fetched_address;
    reg [2:0]              fetched_rotation;
    reg [3:0]              fetched_entry;
    reg                    fetched_last;
    reg [NODE_UNITS*8-1:0] fifo_value;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_valid <= 1'b0;
            fetched_address <= 8'd0;
            fetched_rotation <= 3'd0;
            fetched_entry <= 4'd0;
            fetched_last <= 1'b0;
        end else begin
            fetched_valid <= take && !restart;
            fetched_address <= block_address;
            fetched_rotation <= block_rotation;
            fetched_entry <= block_entry;
            fetched_last <= block_last;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            fifo_value <= {NODE_UNITS*8{1'b0}};
        else
            fifo_value <= fifo_read_value;
    end

    wire [NODE_UNITS*13-1:0] head_row = queue_row[queue_head];
    wire [NODE_UNITS*5-1:0]  row_message;
    wire [NODE_UNITS*5-1:0]  lane_message;

    genvar row;
    generate
        for (row = 0; row < NODE_UNITS; row = row + 1) begin : gen_row
            wire       parity = head_row[row*13 + 12];
            wire [3:0] index = head_row[row*13 + 8 +: 4];
            wire [3:0] min2 = head_row[row*13 + 4 +: 4];
            wire [3:0] min1 = head_row[row*13 +: 4];
            wire [3:0] chosen = (fetched_entry == index) ? min2 : min1;
            wire [3:0] offset = (chosen == 4'd0) ? 4'd0 : chosen - 4'd1;

            assign row_message[row*5 +: 5] = {parity, offset};
        end
    endgenerate

    ldpc_rotate #(
        .LANES   (NODE_UNITS),
        .WIDTH   (5),
        .INVERSE (1)
    ) u_rotate (
        .amount   (fetched_rotation),
        .data_in  (row_message),
        .data_out (lane_message)
    );

    reg                    merge_valid;
    reg [7:0]              merge_address;
    reg [NODE_UNITS*5-1:0] merge_message;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_valid <= 1'b0;
            merge_address <= 8'd0;
            merge_message <= {NODE_UNITS*5{1'b0}};
            queue_head <= 2'd0;
            group_closed <= 1'b0;
        end else if (restart) begin
            merge_valid <= 1'b0;
            queue_head <= 2'd0;
            group_closed <= 1'b0;
        end else begin
            merge_valid <= fetched_valid;
            merge_address <= fetched_address;
            merge_message <= lane_message;
            group_closed <= fetched_valid && fetched_last;
            if (fetched_valid && fetched_last)
                queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
        end
    end

    // NEW POSTERIOR
    reg [NODE_UNITS*8-1:0] merged;
    integer lane;
    reg       negative;
    reg [8:0] message;
    reg [8:0] sum;

    always @(*) begin
        merged = {NODE_UNITS*8{1'b0}};
        for (lane = 0; lane < NODE_UNITS; lane = lane + 1) begin
            negative = merge_message[lane*5 + 4] ^ fifo_value[lane*8 + 7];
            message = {5'd0, merge_message[lane*5 +: 4]};
            if (negative)
                message = -message;
            sum = {fifo_value[lane*8 + 7], fifo_value[lane*8 +: 8]} + message;
            if (sum[8] && sum[7:0] <= 8'd128)
                merged[lane*8 +: 8] = 8'h81;
            else if (!sum[8] && sum[7])
                merged[lane*8 +: 8] = 8'h7f;
            else
                merged[lane*8 +: 8] = sum[7:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_address <= 8'd0;
            write_value <= {NODE_UNITS*8{1'b0}};
        end else begin
            write_enable <= merge_valid && !restart;
            write_address <= merge_address;
            write_value <= merged;
        end
    end

    assign idle = !fetched_valid && !merge_valid && !write_enable && waiting == 2'd0;

endmodule
