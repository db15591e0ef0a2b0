// Host link crossing with one asynchronous FIFO in each direction and the pin registers.
module host_interface (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        host_clk,
    input  wire        host_rst_n,       // host local reset
    output wire        rx_valid,
    output wire [31:0] rx_data,
    input  wire        rx_ready,
    input  wire        tx_valid,
    input  wire [31:0] tx_data,
    output wire        tx_ready,
    output wire        link_down,
    input  wire [31:0] host_in_data,
    input  wire        host_in_valid,
    output wire        host_in_ready,
    output wire [31:0] host_out_data,
    output wire        host_out_valid,
    input  wire        host_out_ready
);

    // Reset rules of the link, and why no phantom or stale word can appear.
    //
    // Each side has an alive flag that its own reset clears at once. The far
    // side sees the flag through a synchronizer and, while it reads low,
    // holds its half of both FIFOs cleared and its ports closed. It also
    // echoes what it sees back through a second synchronizer. Alive rises
    // again only after the echo has been seen low, so even a short reset is
    // always noticed and acted on by the far side. A side opens only after
    // the echo has been seen high as well, so it never moves a word before
    // the far side is certain to notice its next reset, and it then waits
    // four more cycles.
    //
    // A reset throws the pointers of its own side to zero in one jump. The
    // pointers cross through a synchronizer and two further flops, while the
    // alive flag crosses through the synchronizer alone. The far side
    // therefore closes at least one cycle before the first value of the jump
    // can reach its pointer compare, and it stays closed until its own
    // pointers are zero and the delayed copies of the reset pointers read
    // zero as well. From then on both sides start from equal pointers, so
    // a reader can only see words written after the clear (no stale word),
    // and every pointer step it sees is a single Gray step of a real write
    // (no phantom word). Storage is never cleared because a slot can only be
    // read after the pointer step that follows its write has crossed over.

    wire unused_scan = scan_en | scan_mode;

    // LINK HANDSHAKE
    wire core_alive;
    wire core_echo;
    wire core_clear;
    wire core_active;
    wire host_alive;
    wire host_echo;
    wire host_clear;
    wire host_active;

    link_handshake u_core_link (
        .clk       (clk),
        .rst_n     (rst_n),
        .far_alive (host_alive),
        .far_echo  (host_echo),
        .alive     (core_alive),
        .echo      (core_echo),
        .clear     (core_clear),
        .active    (core_active)
    );

    link_handshake u_host_link (
        .clk       (host_clk),
        .rst_n     (host_rst_n),
        .far_alive (core_alive),
        .far_echo  (core_echo),
        .alive     (host_alive),
        .echo      (host_echo),
        .clear     (host_clear),
        .active    (host_active)
    );

    assign link_down = ~core_active;

    // HOST IN PINS
    reg        in_ready_reg;
    reg        in_valid_reg;
    reg [31:0] in_data_reg;
    wire [4:0] in_used;

    // Ready may rise only with room for the word in the pin register and the
    // two that can be accepted before the used count reflects them.
    wire in_room = (in_used <= 5'd13);

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            in_ready_reg <= 1'b0;
            in_valid_reg <= 1'b0;
            in_data_reg <= 32'd0;
        end else begin
            in_ready_reg <= host_active & in_room;
            in_valid_reg <= host_in_valid & in_ready_reg & host_active;
            in_data_reg <= host_in_data;
        end
    end

    assign host_in_ready = in_ready_reg;

    // HOST TO CORE FIFO
    wire        rx_empty;
    wire        rx_pop;
    wire [31:0] rx_fifo_data;

    async_fifo #(
        .WIDTH (32)
    ) u_rx_fifo (
        .write_clk    (host_clk),
        .write_rst_n  (host_rst_n),
        .write_clear  (host_clear),
        .write_enable (in_valid_reg & host_active),
        .write_data   (in_data_reg),
        .write_used   (in_used),
        .read_clk     (clk),
        .read_rst_n   (rst_n),
        .read_clear   (core_clear),
        .read_enable  (rx_pop),
        .read_data    (rx_fifo_data),
        .read_empty   (rx_empty)
    );

    // RECEIVE REGISTER
    // The sequencer parses from a register, not from the FIFO's read mux, which
    // kept the 16-way word select and the parser in one cycle.
    reg        rx_valid_reg;
    reg [31:0] rx_data_reg;

    assign rx_pop = core_active & ~rx_empty & (~rx_valid_reg | rx_ready);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_valid_reg <= 1'b0;
            rx_data_reg <= 32'd0;
        end else if (core_clear | ~core_active) begin
            rx_valid_reg <= 1'b0;
        end else if (rx_pop) begin
            rx_valid_reg <= 1'b1;
            rx_data_reg <= rx_fifo_data;
        end else if (rx_ready) begin
            rx_valid_reg <= 1'b0;
        end
    end

    assign rx_valid = rx_valid_reg;
    assign rx_data = rx_data_reg;

    // CORE TO HOST FIFO
    // Words offered while the link is down are taken and dropped so that the
    // packet sources never stall on a host in reset.
    wire [4:0] tx_used;
    wire       tx_full = (tx_used == 5'd16);
    wire       out_empty;
    wire [31:0] out_word;
    wire       out_pop;

    assign tx_ready = ~core_active | ~tx_full;

    async_fifo #(
        .WIDTH (32)
    ) u_tx_fifo (
        .write_clk    (clk),
        .write_rst_n  (rst_n),
        .write_clear  (core_clear),
        .write_enable (tx_valid & core_active & ~tx_full),
        .write_data   (tx_data),
        .write_used   (tx_used),
        .read_clk     (host_clk),
        .read_rst_n   (host_rst_n),
        .read_clear   (host_clear),
        .read_enable  (out_pop),
        .read_data    (out_word),
        .read_empty   (out_empty)
    );

    // HOST OUT PINS
    // An offered word holds until it is taken: host_out_valid and host_out_data stay until a host_clk cycle in
    // which host_out_ready is high, and host_out_ready may wait for host_out_valid. host_out_ready is registered
    // at the pin, so the block learns one cycle late whether the word offered in a cycle was taken. The words
    // therefore wait in a buffer of two slots: the slot at the head is offered, and the other takes the next
    // word from the FIFO, so that a taken word is followed by the next in the following cycle. The outputs are
    // the head slot, selected by flops alone.
    reg [31:0] out_slot0;
    reg [31:0] out_slot1;
    reg  [1:0] out_full;            // slot holds a word not yet taken
    reg        out_head;            // slot offered, before this cycle's acknowledge
    reg        out_offered;         // host_out_valid in the previous cycle
    reg        out_ready_reg;       // host_out_ready in the previous cycle

    // The word offered in the previous cycle was taken at its end.
    wire       out_ack = out_offered & out_ready_reg;
    wire       head_now = out_head ^ out_ack;
    wire [1:0] full_now = out_full & ~({out_ack & out_head, out_ack & ~out_head});
    wire       offer = head_now ? full_now[1] : full_now[0];
    // The FIFO's word goes to the head slot when both are empty, else to the other one.
    wire       fill_slot = offer ? ~head_now : head_now;

    assign out_pop = host_active & ~out_empty & ~(full_now[0] & full_now[1]);

    always @(posedge host_clk or negedge host_rst_n) begin
        if (!host_rst_n) begin
            out_ready_reg <= 1'b0;
            out_offered <= 1'b0;
            out_full <= 2'b00;
            out_head <= 1'b0;
            out_slot0 <= 32'd0;
            out_slot1 <= 32'd0;
        end else begin
            out_ready_reg <= host_out_ready;
            if (!host_active) begin
                out_offered <= 1'b0;
                out_full <= 2'b00;
            end else begin
                out_offered <= offer;
                out_head <= head_now;
                out_full <= full_now | {out_pop & fill_slot, out_pop & ~fill_slot};
                if (out_pop & ~fill_slot)
                    out_slot0 <= out_word;
                if (out_pop & fill_slot)
                    out_slot1 <= out_word;
            end
        end
    end

    // While the link is down the slots are empty, so nothing is offered.
    assign host_out_valid = offer;
    assign host_out_data = head_now ? out_slot1 : out_slot0;

endmodule
