// 512x32 memory on the sky130 1RW+1R macro, port 0 read/write, port 1 read.
// hold deselects both ports whatever the enables, so that scan shift, whose
// shifted state drives the enables, neither writes nor reads the macro.
module sram_512x32 (
    input  wire        clk,
    input  wire        hold,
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

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_select),
        .web0   (~p0_we),
        .wmask0 (4'hF),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (~p1_select),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
