// Alive and echo handshake that opens one side of the host link after a reset on either side.
module link_handshake (
    input  wire clk,
    input  wire rst_n,
    input  wire far_alive,        // far side alive flag, asynchronous
    input  wire far_echo,         // far side view of our alive flag, asynchronous
    output reg  alive,
    output reg  echo,
    output wire clear,            // synchronous clear for this side of both FIFOs
    output wire active            // ports may move words this cycle
);

    wire far_alive_seen;
    wire far_echo_seen;
    reg  [1:0] settle_count;
    reg  open;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_far_alive (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (far_alive),
        .q     (far_alive_seen)
    );

    // Resets to 1 so that a fresh reset waits for a real low echo from the far side.
    sync_2ff #(
        .RESET_VALUE (1'b1)
    ) u_far_echo (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (far_echo),
        .q     (far_echo_seen)
    );

    // The link also waits for the far side to echo our alive flag high, so a
    // side only moves words once the far side is sure to see its next reset.
    wire link = alive & far_alive_seen & far_echo_seen;

    assign clear = ~link;
    assign active = open & far_alive_seen;

    // ALIVE AND ECHO
    // Alive rises only once the far side has echoed our low alive flag back,
    // so the far side has cleared its half of both FIFOs however short our
    // reset pulse was.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alive <= 1'b0;
            echo <= 1'b0;
        end else begin
            alive <= alive | ~far_echo_seen;
            echo <= far_alive_seen;
        end
    end

    // SETTLE AND OPEN
    // Opening waits four cycles after the link comes up so that the far
    // pointers, which cross through four flops, show their cleared values.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= 2'd0;
            open <= 1'b0;
        end else begin
            if (!link) begin
                settle_count <= 2'd0;
            end else if (settle_count != 2'd3) begin
                settle_count <= settle_count + 2'd1;
            end
            open <= link & (settle_count == 2'd3);
        end
    end

endmodule
