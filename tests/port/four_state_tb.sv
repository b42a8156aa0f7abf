// Four-state harness: a netlist from X, its resets, a register read and one hop

`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real AUDIO_PERIOD = 81.38;
  localparam int SHOWN = 20;

  logic clk_core = 1'b0;
  logic clk_audio = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_audio_n = 1'b0;
  logic rx_valid = 1'b0;
  logic [31:0] rx_data = 32'd0;
  logic tx_ready = 1'b1;
  wire rx_ready;
  wire tx_valid;
  wire [31:0] tx_data;
  wire [15:0] scan_out;

  beamformer dut (
    .clk_core    (clk_core),
    .clk_audio   (clk_audio),
    .rst_core_n  (rst_core_n),
    .rst_audio_n (rst_audio_n),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .tx_valid    (tx_valid),
    .tx_ready    (tx_ready),
    .tx_data     (tx_data),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(CORE_PERIOD / 3);
    forever #(AUDIO_PERIOD / 2) clk_audio = ~clk_audio;
  end

  // Resets
  // Both are asserted from time 0 and released apart, the audio reset first,
  // so that each domain leaves reset while the other is still held.
  int audio_release = 10;
  int core_release = 14;
  int settle_cycles = 4;
  real timeout_us = 100.0;
  int audio_cycle = 0;

  initial begin
    void'($value$plusargs("audio_release=%d", audio_release));
    void'($value$plusargs("core_release=%d", core_release));
    void'($value$plusargs("timeout_us=%f", timeout_us));
  end

  always @(posedge clk_audio) begin
    audio_cycle <= audio_cycle + 1;
    if (audio_cycle == audio_release) rst_audio_n <= #(AUDIO_PERIOD / 4) 1'b1;
    if (audio_cycle == core_release) rst_core_n <= #(AUDIO_PERIOD / 3) 1'b1;
  end

  // Packets: a read of the 14 registers, then one hop of small samples
  localparam int RX_WORDS = 1 + 65;
  logic [31:0] rx_words [0:RX_WORDS-1];
  localparam int TX_WORDS = 15 + 33;

  initial begin
    rx_words[0] = 32'h3000_000E;
    rx_words[1] = 32'h1000_0040;
    for (int index = 0; index < 64; index++) begin
      rx_words[2 + index] = (index % 4 == 0) ? 32'h0000_0100 * index : 32'hFFFF_FF00 + index;
    end
  end

  // Ports, sampled and driven on the falling audio edge
  int rx_next = 0;
  logic rx_taken = 1'b0;
  int tx_count = 0;
  int unknowns = 0;

  task automatic report_unknown(input string what);
    if (unknowns < SHOWN) $display("FOUR STATE UNKNOWN %s at %0.3f ns", what, $realtime);
    unknowns++;
  endtask

  always @(negedge clk_audio) begin
    if (rx_taken) rx_next++;
    if (rst_audio_n && rst_core_n && rx_next < RX_WORDS) begin
      rx_valid <= 1'b1;
      rx_data <= rx_words[rx_next];
      rx_taken <= rx_ready === 1'b1;
    end else begin
      rx_valid <= 1'b0;
      rx_data <= 32'd0;
      rx_taken <= 1'b0;
    end

    if (tx_valid === 1'b1) begin
      if ($isunknown(tx_data)) report_unknown($sformatf("tx_data %08h in tx word %0d", tx_data, tx_count));
      tx_count++;
    end
  end

  // Control outputs, from a few audio cycles into the reset on
  always @(clk_audio) begin
    if (audio_cycle > settle_cycles) begin
      if ($isunknown(rx_ready)) report_unknown($sformatf("rx_ready (audio cycle %0d)", audio_cycle));
      if ($isunknown(tx_valid)) report_unknown($sformatf("tx_valid (audio cycle %0d)", audio_cycle));
    end
  end

  // End
  initial begin
    fork
      wait (tx_count == TX_WORDS);
      #(timeout_us * 1000.0);
    join_any
    repeat (8) @(posedge clk_audio);
    $display("FOUR STATE END %0d rx words, %0d of %0d tx words, %0d unknowns, at %0.1f us",
             rx_next, tx_count, TX_WORDS, unknowns, $realtime / 1000.0);
    if (unknowns != 0) $error("FOUR STATE FAIL %0d unknown control or data values", unknowns);
    else if (tx_count != TX_WORDS) $error("FOUR STATE FAIL %0d of %0d tx words", tx_count, TX_WORDS);
    else $display("FOUR STATE PASS");
    $finish;
  end

endmodule
