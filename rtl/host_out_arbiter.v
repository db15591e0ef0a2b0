// Round-robin packet arbiter between decoded codewords and readback packets on the host link.
module host_out_arbiter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        link_down,
    input  wire        cw_valid,
    input  wire [31:0] cw_data,
    input  wire        cw_last,
    output wire        cw_ready,
    input  wire        rb_valid,
    input  wire [31:0] rb_data,
    input  wire        rb_last,
    output wire        rb_ready,
    output wire        tx_valid,
    output wire [31:0] tx_data,
    input  wire        tx_ready
);

    wire unused_scan = scan_en | scan_mode;

    reg        busy;                // a packet is in progress
    reg        owner;               // 0 decoder, 1 readback
    reg        discard;
    reg        out_valid;
    reg [31:0] out_data;

    // SOURCE SELECTION
    // A free arbiter prefers the source that did not send the previous packet.
    wire pick = (cw_valid & rb_valid) ? ~owner : rb_valid;
    wire select = busy ? owner : pick;
    wire select_valid = select ? rb_valid : cw_valid;
    wire select_last = select ? rb_last : cw_last;
    wire [31:0] select_data = select ? rb_data : cw_data;

    // While the link is down words are taken and dropped, and dropping goes
    // on after it comes back until the packet in progress has ended, so the
    // host never sees a packet without its first word.
    wire dropping = link_down | (discard & busy);
    wire space = ~out_valid | tx_ready;
    wire take = select_valid & (dropping | space);
    wire busy_next = take ? ~select_last : busy;

    assign cw_ready = ~select & (dropping | space);
    assign rb_ready = select & (dropping | space);

    // PACKET STATE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            owner <= 1'b1;
            discard <= 1'b0;
        end else begin
            busy <= busy_next;
            if (take & ~busy) begin
                owner <= select;
            end
            discard <= link_down | (dropping & busy_next);
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
        end else if (take & ~dropping) begin
            out_valid <= 1'b1;
            out_data <= select_data;
        end else if (tx_ready) begin
            out_valid <= 1'b0;
        end
    end

    assign tx_valid = out_valid;
    assign tx_data = out_data;

endmodule
