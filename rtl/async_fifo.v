// Sixteen-word asynchronous FIFO with Gray-coded pointers crossing between two clocks.
module async_fifo #(
    parameter WIDTH = 32
) (
    input  wire             write_clk,
    input  wire             write_rst_n,
    input  wire             write_clear,
    input  wire             write_enable,
    input  wire [WIDTH-1:0] write_data,
    output wire [4:0]       write_used,      // words held, as seen by the writer
    input  wire             read_clk,
    input  wire             read_rst_n,
    input  wire             read_clear,
    input  wire             read_enable,
    output wire [WIDTH-1:0] read_data,
    output wire             read_empty
);

    // WRITE SIDE
    reg  [WIDTH-1:0] storage [0:15];
    reg  [4:0] write_pointer;
    reg  [4:0] write_gray;
    wire [4:0] write_pointer_next = write_pointer + 5'd1;

    always @(posedge write_clk) begin
        if (write_enable) begin
            storage[write_pointer[3:0]] <= write_data;
        end
    end

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
        end else if (write_clear) begin
            write_pointer <= 5'd0;
            write_gray <= 5'd0;
        end else if (write_enable) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // READ SIDE
    reg  [4:0] read_pointer;
    reg  [4:0] read_gray;
    wire [4:0] read_pointer_next = read_pointer + 5'd1;

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
        end else if (read_clear) begin
            read_pointer <= 5'd0;
            read_gray <= 5'd0;
        end else if (read_enable) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    assign read_data = storage[read_pointer[3:0]];

    // POINTER CROSSINGS
    // Each pointer passes two flops beyond its synchronizer, so a pointer
    // jump from a reset on the far side always arrives later than the far
    // side's alive flag, which uses a plain synchronizer.
    wire [4:0] write_gray_sync;
    wire [4:0] read_gray_sync;
    reg  [4:0] write_gray_delay;
    reg  [4:0] read_gray_delay;
    reg  [4:0] write_pointer_seen;       // writer position in the read domain
    reg  [4:0] read_pointer_seen;        // reader position in the write domain
    reg  [4:0] write_gray_decoded;
    reg  [4:0] read_gray_decoded;
    integer bit_index;

    genvar pointer_bit;
    generate
        for (pointer_bit = 0; pointer_bit < 5; pointer_bit = pointer_bit + 1) begin : g_pointer_sync
            sync_2ff u_write_gray (
                .clk   (read_clk),
                .rst_n (read_rst_n),
                .d     (write_gray[pointer_bit]),
                .q     (write_gray_sync[pointer_bit])
            );

            sync_2ff u_read_gray (
                .clk   (write_clk),
                .rst_n (write_rst_n),
                .d     (read_gray[pointer_bit]),
                .q     (read_gray_sync[pointer_bit])
            );
        end
    endgenerate

    always @(*) begin
        write_gray_decoded[4] = write_gray_delay[4];
        read_gray_decoded[4] = read_gray_delay[4];
        for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
            write_gray_decoded[bit_index] = write_gray_decoded[bit_index + 1] ^ write_gray_delay[bit_index];
            read_gray_decoded[bit_index] = read_gray_decoded[bit_index + 1] ^ read_gray_delay[bit_index];
        end
    end

    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_gray_delay <= 5'd0;
            write_pointer_seen <= 5'd0;
        end else begin
            write_gray_delay <= write_gray_sync;
            write_pointer_seen <= write_gray_decoded;
        end
    end

    always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            read_gray_delay <= 5'd0;
            read_pointer_seen <= 5'd0;
        end else begin
            read_gray_delay <= read_gray_sync;
            read_pointer_seen <= read_gray_decoded;
        end
    end

    // STATUS
    assign write_used = write_pointer - read_pointer_seen;
    assign read_empty = (read_pointer == write_pointer_seen);

endmodule
