// Clock gate on the sky130 scan-enabled gating cell
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // the tree builder buffers after the gate, so the smallest cell serves
    sky130_fd_sc_hd__sdlclkp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
