// Pass request queue, first in first out.
module eq_pass_queue #(
    parameter WIDTH = 17
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_entry,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_entry,
    output wire             two_free
);

    reg [WIDTH-1:0] entry [0:15];
    reg [3:0]       read_pointer;
    reg [3:0]       write_pointer;
    reg [4:0]       used;

    integer index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 4'd0;
            write_pointer <= 4'd0;
            used <= 5'd0;
            for (index = 0; index < 16; index = index + 1)
                entry[index] <= {WIDTH{1'b0}};
        end else begin
            if (push) begin
                entry[write_pointer] <= push_entry;
                write_pointer <= write_pointer + 4'd1;
            end
            if (pop)
                read_pointer <= read_pointer + 4'd1;
            if (push && !pop)
                used <= used + 5'd1;
            else if (pop && !push)
                used <= used - 5'd1;
        end
    end

    assign head_valid = used != 5'd0;
    assign head_entry = entry[read_pointer];
    assign two_free = used < 5'd15;

endmodule
