// 512x32 memory on the sky130 1RW+1R macro, port 0 read/write, port 1 read.
// hold deselects both ports whatever the enables, so that scan shift, whose
// shifted state drives the enables, neither writes nor reads the macro.
// Each port's clock runs only in a cycle that selects the port and in the
// cycle after it, and throughout clocks_on (the core reset) and hold. The
// edge after a read clears the macro's read data, so the data stays valid for
// exactly one cycle, as on a free-running clock, and the idle edges in reset
// arm the macro model's same-address check before the first access.
module sram_512x32 (
    input  wire        clk,
    input  wire        hold,
    input  wire        clocks_on,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_en,
    input  wire [8:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    wire p0_select = p0_en & ~hold;
    wire p1_select = p1_en & ~hold;

    // port clocks
    wire clocks_forced = hold | clocks_on;
    reg  p0_selected;
    reg  p1_selected;
    wire p0_clk;
    wire p1_clk;

    always @(posedge clk) begin
        p0_selected <= p0_select;
        p1_selected <= p1_select;
    end

    clock_gate u_gate_p0 (
        .clk         (clk),
        .enable      (p0_select | p0_selected),
        .test_enable (clocks_forced),
        .gated_clk   (p0_clk)
    );

    clock_gate u_gate_p1 (
        .clk         (clk),
        .enable      (p1_select | p1_selected),
        .test_enable (clocks_forced),
        .gated_clk   (p1_clk)
    );

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (p0_clk),
        .csb0   (~p0_select),
        .web0   (~p0_we),
        .wmask0 (4'hF),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (p1_clk),
        .csb1   (~p1_select),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
