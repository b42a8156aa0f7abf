// IHP memory wrapper that still places the sky130 macro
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

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~(p0_en & ~hold)),
        .web0   (~p0_we),
        .wmask0 (4'hF),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (p0_rdata),
        .clk1   (clk),
        .csb1   (~(p1_en & ~hold)),
        .addr1  (p1_addr),
        .dout1  (p1_rdata)
    );

endmodule
