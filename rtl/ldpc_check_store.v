// Check-message pack and unpack around the check_even and check_odd memories.
module ldpc_check_store #(
    parameter NODE_UNITS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     restart,
    input  wire [1:0]               rate,
    input  wire                     consume,          // first read of a row group issued
    output reg                      ready,
    input  wire [3:0]               entry,
    output wire [NODE_UNITS*5-1:0]  old_message,      // R_old per row, row order
    input  wire                     result_valid,
    input  wire [NODE_UNITS*28-1:0] result_word,      // {signs, idx, min2, min1} per row
    output wire                     read_enable,
    output wire [8:0]               read_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]              even_rdata,
    input  wire [31:0]              odd_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire                     write_enable,
    output wire [8:0]               write_address,
    output wire [31:0]              even_wdata,
    output wire [31:0]              odd_wdata
);

    localparam GROUPS = 48 / NODE_UNITS;
    localparam HALF = NODE_UNITS / 2;

    // ITERATION SIZE
    localparam integer LAST_GROUP_12 = 12 * GROUPS - 1;
    localparam integer LAST_GROUP_8 = 8 * GROUPS - 1;
    localparam integer LAST_GROUP_6 = 6 * GROUPS - 1;

    reg [6:0] last_group;
    reg [8:0] last_address;

    always @(*) begin
        case (rate)
            2'd1: begin
                last_group = LAST_GROUP_8[6:0];
                last_address = 9'd191;
            end
            2'd2: begin
                last_group = LAST_GROUP_6[6:0];
                last_address = 9'd143;
            end
            default: begin
                last_group = LAST_GROUP_12[6:0];
                last_address = 9'd287;
            end
        endcase
    end

    // READ AHEAD
    reg [6:0] read_group;
    reg       first_iteration;
    reg [8:0] read_pointer;
    reg       fetching;
    reg       issuing;
    reg [1:0] issue_count;
    reg       landing_valid;
    reg [1:0] landing_slot;
    reg       load_valid;
    reg [1:0] load_slot;
    reg [27:0] even_data;
    reg [27:0] odd_data;

    wire start_fetch = !fetching && (!ready || consume);
    wire last_issue = ({30'd0, issue_count} == HALF - 1);

    assign read_enable = issuing;
    assign read_address = read_pointer;

    // Bits 31:28 of a stored message are always zero and are not registered
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_data <= 28'd0;
            odd_data <= 28'd0;
        end else begin
            even_data <= even_rdata[27:0];
            odd_data <= odd_rdata[27:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_group <= 7'd0;
            first_iteration <= 1'b1;
            read_pointer <= 9'd0;
            fetching <= 1'b0;
            issuing <= 1'b0;
            issue_count <= 2'd0;
            landing_valid <= 1'b0;
            landing_slot <= 2'd0;
            load_valid <= 1'b0;
            load_slot <= 2'd0;
        end else if (restart) begin
            read_group <= 7'd0;
            first_iteration <= 1'b1;
            read_pointer <= 9'd0;
            fetching <= 1'b0;
            issuing <= 1'b0;
            issue_count <= 2'd0;
            landing_valid <= 1'b0;
            load_valid <= 1'b0;
        end else begin
            if (start_fetch) begin
                if (read_group == last_group) begin
                    read_group <= 7'd0;
                    first_iteration <= 1'b0;
                end else begin
                    read_group <= read_group + 7'd1;
                end
                if (!first_iteration) begin
                    fetching <= 1'b1;
                    issuing <= 1'b1;
                    issue_count <= 2'd0;
                end
            end

            if (issuing) begin
                read_pointer <= (read_pointer == last_address) ? 9'd0 : read_pointer + 9'd1;
                issue_count <= issue_count + 2'd1;
                if (last_issue)
                    issuing <= 1'b0;
            end
            landing_valid <= issuing;
            landing_slot <= issue_count;
            load_valid <= landing_valid;
            load_slot <= landing_slot;
            if (load_valid && {30'd0, load_slot} == HALF - 1)
                fetching <= 1'b0;
        end
    end

    // NEXT AND CURRENT MESSAGE SETS
    reg  [NODE_UNITS*28-1:0] next_word;
    reg  [NODE_UNITS-1:0]    next_parity;
    reg                      next_zero;
    reg  [NODE_UNITS*28-1:0] current_word;
    reg  [NODE_UNITS-1:0]    current_parity;
    reg                      current_zero;

    wire loaded_last = load_valid && ({30'd0, load_slot} == HALF - 1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            next_zero <= 1'b0;
            current_zero <= 1'b0;
        end else if (restart) begin
            ready <= 1'b0;
        end else begin
            if (consume) begin
                ready <= 1'b0;
                current_zero <= next_zero;
            end
            if (start_fetch && first_iteration) begin
                ready <= 1'b1;
                next_zero <= 1'b1;
            end else if (loaded_last) begin
                ready <= 1'b1;
                next_zero <= 1'b0;
            end
        end
    end

    genvar row;
    generate
        for (row = 0; row < NODE_UNITS; row = row + 1) begin : gen_row
            wire [27:0] stored = (row % 2 == 0) ? even_data : odd_data;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    next_word[row*28 +: 28] <= 28'd0;
                    next_parity[row] <= 1'b0;
                    current_word[row*28 +: 28] <= 28'd0;
                    current_parity[row] <= 1'b0;
                end else begin
                    if (load_valid && {30'd0, load_slot} == row / 2) begin
                        next_word[row*28 +: 28] <= stored[27:0];
                        next_parity[row] <= ^stored[27:12];
                    end
                    if (consume) begin
                        current_word[row*28 +: 28] <= next_word[row*28 +: 28];
                        current_parity[row] <= next_parity[row];
                    end
                end
            end

            // OLD MESSAGE OF THIS ENTRY
            wire [15:0] signs = current_word[row*28 + 12 +: 16];
            wire [3:0]  index = current_word[row*28 + 8 +: 4];
            wire [3:0]  min2 = current_word[row*28 + 4 +: 4];
            wire [3:0]  min1 = current_word[row*28 +: 4];
            wire [3:0]  chosen = (entry == index) ? min2 : min1;
            wire [3:0]  offset = (chosen == 4'd0) ? 4'd0 : chosen - 4'd1;
            wire        negative = current_parity[row] ^ signs[entry];
            wire [4:0]  magnitude = current_zero ? 5'd0 : {1'b0, offset};

            assign old_message[row*5 +: 5] = negative ? -magnitude : magnitude;
        end
    endgenerate

    // WRITE STAGING
    reg [NODE_UNITS*28-1:0] staged_word;
    reg                     writing;
    reg [1:0]               write_count;
    reg [8:0]               write_pointer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            staged_word <= {NODE_UNITS*28{1'b0}};
            writing <= 1'b0;
            write_count <= 2'd0;
            write_pointer <= 9'd0;
        end else if (restart) begin
            writing <= 1'b0;
            write_count <= 2'd0;
            write_pointer <= 9'd0;
        end else begin
            if (result_valid) begin
                staged_word <= result_word;
                writing <= 1'b1;
                write_count <= 2'd0;
            end else if (writing) begin
                write_count <= write_count + 2'd1;
                if ({30'd0, write_count} == HALF - 1)
                    writing <= 1'b0;
            end
            if (writing)
                write_pointer <= (write_pointer == last_address) ? 9'd0 : write_pointer + 9'd1;
        end
    end

    reg [27:0] even_row;
    reg [27:0] odd_row;
    integer    pair;

    always @(*) begin
        even_row = 28'd0;
        odd_row = 28'd0;
        for (pair = 0; pair < HALF; pair = pair + 1) begin
            if ({30'd0, write_count} == pair) begin
                even_row = staged_word[(2*pair)*28 +: 28];
                odd_row = staged_word[(2*pair + 1)*28 +: 28];
            end
        end
    end

    assign write_enable = writing;
    assign write_address = write_pointer;
    assign even_wdata = {4'd0, even_row};
    assign odd_wdata = {4'd0, odd_row};

endmodule
