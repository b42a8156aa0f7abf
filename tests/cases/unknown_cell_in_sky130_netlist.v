// sky130 netlist with a flop size that the kit does not have
module beamformer(clk_audio, rst_audio_n, tx_ready, tx_data);
  input clk_audio;
  input rst_audio_n;
  input tx_ready;
  output [1:0] tx_data;
  wire _000001_;
  wire _000002_;
  wire _000003_;
  sky130_fd_sc_hd__inv_1 _000101_ (
    .A(tx_ready),
    .Y(_000001_)
  );
  sky130_fd_sc_hd__inv_1 _000102_ (
    .A(_000001_),
    .Y(_000002_)
  );
  sky130_fd_sc_hd__dfrtp_1 \u_packet.tx_data[0]$_DFFE_PN0P_  (
    .CLK(clk_audio),
    .D(_000001_),
    .Q(tx_data[0]),
    .RESET_B(rst_audio_n)
  );
  sky130_fd_sc_hd__dfrtp_3 \u_packet.tx_data[1]$_DFFE_PN0P_  (
    .CLK(clk_audio),
    .D(_000002_),
    .Q(tx_data[1]),
    .RESET_B(rst_audio_n)
  );
endmodule
