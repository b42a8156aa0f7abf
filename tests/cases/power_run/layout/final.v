module beamformer (clk_core,
    rx_data);
 input clk_core;
 input [31:0] rx_data;

 wire root_clk;
 wire leaf_clk;
 wire next_back;
 wire \u_lane[0].u_core.adapt_back ;

 sky130_fd_sc_hd__sdlclkp_2 \u_gate_root.u_cell  (.CLK(clk_core),
    .GATE(\u_lane[0].u_core.adapt_back ),
    .SCE(1'b0),
    .GCLK(root_clk));
 sky130_fd_sc_hd__clkbuf_8 clkbuf_leaf_0_root_clk (.A(root_clk),
    .X(leaf_clk));
 sky130_fd_sc_hd__nand2_1 _000100_ (.A(rx_data[0]),
    .B(\u_lane[0].u_core.adapt_back ),
    .Y(next_back));
 sky130_fd_sc_hd__sedfxtp_1 \u_lane[0].u_core.adapt_back$_DFFE_PP_  (.CLK(leaf_clk),
    .D(next_back),
    .DE(1'b1),
    .SCD(1'b0),
    .SCE(1'b0),
    .Q(\u_lane[0].u_core.adapt_back ));
 sky130_sram_2kbyte_1rw1r_32x512_8 \u_coef.u_macro  (.clk0(leaf_clk),
    .csb0(next_back),
    .addr0({rx_data[2],
    rx_data[1]}));
endmodule
