// Offset min-sum check node for one row of a row group.
module ldpc_node_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        valid,
    input  wire        first,          // first block of the row
    input  wire [3:0]  entry,          // block position in table order
    input  wire [7:0]  value,          // Q for this row, saturated to +-127
    output reg  [3:0]  next_min1,
    output reg  [3:0]  next_min2,
    output reg  [3:0]  next_index,
    output reg  [15:0] next_signs,
    output reg         next_parity
);

    reg [3:0]  min1;
    reg [3:0]  min2;
    reg [3:0]  index;
    reg [15:0] signs;
    reg        parity;

    // MAGNITUDE
    wire       negative = value[7];
    wire [7:0] flipped = negative ? ~value : value;
    wire [7:0] absolute = flipped + {7'd0, negative};
    wire [3:0] magnitude = (absolute[7:4] != 4'd0) ? 4'd15 : absolute[3:0];

    // COMPARE AND UPDATE
    always @(*) begin
        if (first) begin
            next_min1 = magnitude;
            next_min2 = 4'd15;
            next_index = entry;
            next_signs = 16'd0;
            next_parity = negative;
        end else begin
            next_min1 = min1;
            next_min2 = min2;
            next_index = index;
            next_signs = signs;
            next_parity = parity ^ negative;
            if (magnitude < min1) begin
                next_min1 = magnitude;
                next_min2 = min1;
                next_index = entry;
            end else if (magnitude < min2) begin
                next_min2 = magnitude;
            end
        end
        next_signs[entry] = negative;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            min1 <= 4'd0;
            min2 <= 4'd0;
            index <= 4'd0;
            signs <= 16'd0;
            parity <= 1'b0;
        end else if (valid) begin
            min1 <= next_min1;
            min2 <= next_min2;
            index <= next_index;
            signs <= next_signs;
            parity <= next_parity;
        end
    end

endmodule
