// Pass request queue, first in first out, with the head and its channel select held in registers.
module eq_pass_queue #(
    parameter WIDTH = 17
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_entry,
    input  wire             pop,
    output reg              head_valid,
    output reg  [WIDTH-1:0] head_entry,
    output reg  [15:0]      head_select,   // one-hot of the channel in the top four bits
    output wire             two_free
);

    reg [WIDTH-1:0] entry [0:15];
    reg [3:0]       read_pointer;
    reg [3:0]       write_pointer;
    reg [4:0]       used;

    // The head register is loaded from the entry behind the one being popped, or
    // straight from the pushed entry when the queue is about to hold only that one.
    wire [3:0] next_pointer = read_pointer + 4'd1;
    wire       refill = pop && used != 5'd1;
    wire       bypass = push && (used == 5'd0 || (pop && used == 5'd1));
    wire [WIDTH-1:0] next_head = bypass ? push_entry : entry[next_pointer];

    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
            write_pointer <= 4'd0;
            used <= 5'd0;
            head_valid <= 1'b0;
            head_entry <= {WIDTH{1'b0}};
            head_select <= 16'd1;
            for (index = 0; index < 16; index = index + 1)
                entry[index] <= {WIDTH{1'b0}};
        end else begin
            if (push) begin
                entry[write_pointer] <= push_entry;
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop)
                read_pointer <= next_pointer;
            if (push && !pop)
                used <= used + 5'd1;
            else if (pop && !push)
                used <= used - 5'd1;
            if (push && !pop)
                head_valid <= 1'b1;
            else if (pop && !push)
                head_valid <= used != 5'd1;
            if (bypass || refill) begin
                head_entry <= next_head;
                head_select <= 16'd1 << next_head[WIDTH-1:WIDTH-4];
            end
        end
    end

    assign two_free = used < 5'd15;

endmodule
