// Hop packets at the ports and the root clock enable, printed with their times

`timescale 1ns/1ps

module power_window (
  input logic        clk_core,
  input logic        clk_audio,
  input logic        root_enable,
  input logic        rx_valid,
  input logic        rx_ready,
  input logic [31:0] rx_data,
  input logic        tx_valid,
  input logic        tx_ready,
  input logic [31:0] tx_data
);

  // root gate, as its latch passes it to the next rising edge
  logic root_seen = 1'bx;

  always @(posedge clk_core) begin
    if (root_enable !== root_seen) begin
      $display("POWER WINDOW root_enable %b at %0.3f ns", root_enable, $realtime);
      root_seen = root_enable;
    end
  end

  // rx framing
  int rx_left = 0;
  bit rx_hop = 1'b0;
  int rx_hops = 0;

  always @(posedge clk_audio) begin
    if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
      if (rx_left == 0) begin
        rx_hop = rx_data[31:28] == 4'd1 && rx_data[7:0] == 8'd64;
        rx_left = rx_data[31:28] == 4'd3 ? 0 : int'(rx_data[7:0]);
        if (rx_hop)
          $display("POWER WINDOW hop %0d input start at %0.3f ns", rx_hops, $realtime);
      end else begin
        rx_left--;
        if (rx_left == 0 && rx_hop) begin
          $display("POWER WINDOW hop %0d input end at %0.3f ns", rx_hops, $realtime);
          rx_hops++;
        end
      end
    end
  end

  // tx framing
  int tx_left = 0;
  bit tx_output = 1'b0;
  int tx_outputs = 0;

  always @(posedge clk_audio) begin
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      if (tx_left == 0) begin
        tx_output = tx_data[31:28] == 4'd8;
        tx_left = int'(tx_data[7:0]);
        if (tx_output)
          $display("POWER WINDOW hop %0d output start at %0.3f ns", tx_outputs, $realtime);
      end else begin
        tx_left--;
        if (tx_left == 0 && tx_output) begin
          $display("POWER WINDOW hop %0d output end at %0.3f ns", tx_outputs, $realtime);
          tx_outputs++;
        end
      end
    end
  end

endmodule

bind beamformer power_window u_power_window (
  .clk_core    (clk_core),
  .clk_audio   (clk_audio),
  .root_enable (root_enable),
  .rx_valid    (rx_valid),
  .rx_ready    (rx_ready),
  .rx_data     (rx_data),
  .tx_valid    (tx_valid),
  .tx_ready    (tx_ready),
  .tx_data     (tx_data)
);
