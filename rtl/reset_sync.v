// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    wire released;

    sync_2ff #(
        .RESET_VALUE (1'b0)
    ) u_release (
        .clk   (clk),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (released)
    );

    // Scan drives the local reset from the pin so that the tester controls it.
    assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
