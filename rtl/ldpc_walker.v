// Walks the code table in decoding order and yields one block descriptor per cycle.
module ldpc_walker #(
    parameter NODE_UNITS = 8
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       restart,
    input  wire [1:0] rate,
    input  wire       take,           // consumer takes the output this cycle
    output reg        valid,
    output reg  [7:0] address,        // {column, word}
    output reg  [2:0] rotation,
    output reg  [3:0] entry,
    output reg        first,
    output reg        last,           // last block of the row group
    output reg        code_end        // last block of the iteration
);

    localparam GROUPS = 48 / NODE_UNITS;

    reg [6:0] index;
    reg [6:0] layer_start;
    reg [2:0] group;
    reg [3:0] position;

    wire [4:0] table_column;
    wire [5:0] table_shift;
    wire       table_last_in_layer;
    wire       table_last_in_code;

    ldpc_code_table u_code_table (
        .rate          (rate),
        .index         (index),
        .column        (table_column),
        .shift         (table_shift),
        .last_in_layer (table_last_in_layer),
        .last_in_code  (table_last_in_code)
    );

    // FETCH STAGE
    reg       fetch_valid;
    reg [4:0] fetch_column;
    reg [5:0] fetch_shift;
    reg [2:0] fetch_group;
    reg [3:0] fetch_entry;
    reg       fetch_last;
    reg       fetch_code_end;

    wire move_output = !valid || take;
    wire move_fetch = !fetch_valid || move_output;
    wire group_wrap = ({29'd0, group} == GROUPS - 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index <= 7'd0;
            layer_start <= 7'd0;
            group <= 3'd0;
            position <= 4'd0;
            fetch_valid <= 1'b0;
            fetch_column <= 5'd0;
            fetch_shift <= 6'd0;
            fetch_group <= 3'd0;
            fetch_entry <= 4'd0;
            fetch_last <= 1'b0;
            fetch_code_end <= 1'b0;
        end else if (restart) begin
            index <= 7'd0;
            layer_start <= 7'd0;
            group <= 3'd0;
            position <= 4'd0;
            fetch_valid <= 1'b0;
        end else if (move_fetch) begin
            fetch_valid <= 1'b1;
            fetch_column <= table_column;
            fetch_shift <= table_shift;
            fetch_group <= group;
            fetch_entry <= position;
            fetch_last <= table_last_in_layer;
            fetch_code_end <= table_last_in_layer && table_last_in_code && group_wrap;
            if (!table_last_in_layer) begin
                index <= index + 7'd1;
                position <= position + 4'd1;
            end else if (!group_wrap) begin
                index <= layer_start;
                group <= group + 3'd1;
                position <= 4'd0;
            end else begin
                index <= table_last_in_code ? 7'd0 : index + 7'd1;
                layer_start <= table_last_in_code ? 7'd0 : index + 7'd1;
                group <= 3'd0;
                position <= 4'd0;
            end
        end
    end

    // WORD AND ROTATION
    wire [6:0] shifted = {1'b0, fetch_shift} + {4'd0, fetch_group};
    wire [5:0] circular = (shifted >= 7'd48) ? shifted[5:0] - 6'd48 : shifted[5:0];
    reg [2:0] word;
    reg [2:0] lane_step;
    integer   remainder;
    integer   quotient;

    always @(*) begin
        word = 3'd0;
        lane_step = 3'd0;
        for (quotient = 0; quotient < NODE_UNITS; quotient = quotient + 1) begin
            for (remainder = 0; remainder < GROUPS; remainder = remainder + 1) begin
                if ({26'd0, circular} == quotient * GROUPS + remainder) begin
                    word = remainder[2:0];
                    lane_step = quotient[2:0];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 1'b0;
            address <= 8'd0;
            rotation <= 3'd0;
            entry <= 4'd0;
            first <= 1'b0;
            last <= 1'b0;
            code_end <= 1'b0;
        end else if (restart) begin
            valid <= 1'b0;
        end else if (move_output) begin
            valid <= fetch_valid;
            address <= {fetch_column, word};
            rotation <= lane_step;
            entry <= fetch_entry;
            first <= (fetch_entry == 4'd0);
            last <= fetch_last;
            code_end <= fetch_code_end;
        end
    end

endmodule
