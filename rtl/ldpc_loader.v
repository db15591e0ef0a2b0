// Copies the head codeword from the deinterleaver into a free posterior bank.
module ldpc_loader #(
    parameter NODE_UNITS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cw_valid,
    input  wire        bank_free,
    output reg         done,            // last LLR written; also pops the queue head
    output wire        ld_read,
    output wire [6:0]  ld_word,
    input  wire        ld_grant,
    input  wire        ld_rdata_valid,
    input  wire [63:0] ld_rdata,
    output reg         write_enable,
    output reg         write_high,      // lanes N/2 and up live in the hi macro
    output reg  [7:0]  write_address,
    output wire [31:0] write_data,
    output wire [31:0] write_mask
);

    localparam GROUPS = 48 / NODE_UNITS;
    localparam HALF = NODE_UNITS / 2;

    reg        busy;

    // READ REQUESTS
    reg [6:0]  request_word;
    reg        in_flight;
    reg [63:0] buffer;
    reg        buffer_valid;
    reg [3:0]  nibble;

    // The next word is requested three nibbles early. It arrives exactly two cycles after the
    // grant, so it can never overwrite a nibble that is still to be written.
    assign ld_read = busy && request_word != 7'd72 && !in_flight && (!buffer_valid || nibble >= 4'd13);
    assign ld_word = request_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_word <= 7'd0;
            in_flight <= 1'b0;
        end else if (!busy) begin
            request_word <= 7'd0;
            in_flight <= 1'b0;
        end else begin
            if (ld_read && ld_grant) begin
                request_word <= request_word + 7'd1;
                in_flight <= 1'b1;
            end else if (ld_rdata_valid) begin
                in_flight <= 1'b0;
            end
        end
    end

    // LLR UNPACKING
    reg [4:0] column;
    reg [2:0] word;
    reg [2:0] lane;
    reg       finishing;
    reg       settling;

    wire last_nibble = (nibble == 4'd15);
    wire last_llr = last_nibble && column == 5'd23 && {29'd0, word} == GROUPS - 1 && {29'd0, lane} == NODE_UNITS - 1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer <= 64'd0;
            buffer_valid <= 1'b0;
            nibble <= 4'd0;
            column <= 5'd0;
            word <= 3'd0;
            lane <= 3'd0;
        end else if (!busy) begin
            buffer_valid <= 1'b0;
            nibble <= 4'd0;
            column <= 5'd0;
            word <= 3'd0;
            lane <= 3'd0;
        end else begin
            if (ld_rdata_valid) begin
                buffer <= ld_rdata;
                buffer_valid <= 1'b1;
            end else if (buffer_valid && last_nibble) begin
                buffer_valid <= 1'b0;
            end
            if (buffer_valid) begin
                nibble <= nibble + 4'd1;
                if (column != 5'd23) begin
                    column <= column + 5'd1;
                end else begin
                    column <= 5'd0;
                    if ({29'd0, word} != GROUPS - 1) begin
                        word <= word + 3'd1;
                    end else begin
                        word <= 3'd0;
                        lane <= lane + 3'd1;
                    end
                end
            end
        end
    end

    // POSTERIOR WRITE
    wire [3:0] llr = buffer[{nibble, 2'b00} +: 4];
    wire       high = ({29'd0, lane} >= HALF);
    reg  [7:0] write_value;
    reg  [1:0] write_byte;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            write_high <= 1'b0;
            write_address <= 8'd0;
            write_value <= 8'd0;
            write_byte <= 2'd0;
        end else begin
            write_enable <= busy && buffer_valid;
            write_high <= high;
            write_address <= {column, word};
            write_value <= {{4{llr[3]}}, llr};
            write_byte <= high ? lane[1:0] - HALF[1:0] : lane[1:0];
        end
    end

    assign write_data = {4{write_value}};
    assign write_mask = 32'hff << {write_byte, 3'b000};

    // CONTROL
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            finishing <= 1'b0;
            done <= 1'b0;
            settling <= 1'b0;
        end else begin
            done <= finishing;
            settling <= done;
            finishing <= busy && buffer_valid && last_llr;
            // Wait one cycle after the pop so that the queue head has advanced
            if (!busy && !done && !settling && cw_valid && bank_free)
                busy <= 1'b1;
            else if (finishing)
                busy <= 1'b0;
        end
    end

endmodule
