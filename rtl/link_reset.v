// Link reset of one clock domain. It is asserted at once by the domain's own
// pin and, through a synchronizer on this clock, by the other domain's reset,
// so the other domain acts here only on our own clock edges.
module link_reset (
    input  wire clk,
    input  wire pin_rst_n,
    input  wire own_rst_n,
    input  wire other_rst_n,
    input  wire test_mode,
    output wire link_rst_n
);

    wire other_rst_n_sync;

    sync_cell u_other_sync (
        .clk   (clk),
        .rst_n (own_rst_n),
        .d     (other_rst_n),
        .q     (other_rst_n_sync)
    );

    // in test the pin alone resets the link, so scan sees no synchronizer here
    wire link_request_n = pin_rst_n & (other_rst_n_sync | test_mode);

    reset_sync u_link_sync (
        .clk       (clk),
        .rst_n     (link_request_n),
        .test_mode (test_mode),
        .rst_n_out (link_rst_n)
    );

endmodule
