// 512x32 memory on the IHP two-port macro, port A read/write, port B read.
// hold deselects both ports whatever the enables, so that scan shift, whose
// shifted state drives the enables, neither writes nor reads the macro.
// The macro's clock is not gated here, so clocks_on is not read.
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

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (p0_select),
        .A_WEN       (p0_select & p0_we),
        .A_REN       (p0_select & ~p0_we),
        .A_ADDR      (p0_addr),
        .A_DIN       (p0_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (p0_rdata),
        .A_BM        (32'hFFFF_FFFF),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (p1_select),
        .B_WEN       (1'b0),
        .B_REN       (p1_select),
        .B_ADDR      (p1_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (p1_rdata),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
