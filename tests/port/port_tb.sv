// Gate-level harness of the port compare: one case's rx stream in, tx words printed

`timescale 1ns/1ps

module port_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real AUDIO_PERIOD = 81.38;
  localparam int CASE_WORDS = 32768;
  localparam int RESET_AUDIO_CYCLES = 16;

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

  // Clocks
  // The audio clock starts a third of a core period late so that no two
  // edges of the clocks coincide at the start.
  initial forever #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(CORE_PERIOD / 3);
    forever #(AUDIO_PERIOD / 2) clk_audio = ~clk_audio;
  end

  // Case
  string case_dir = "tests/cases/workload";
  int hops = 16;
  real timeout_us = 1500.0;
  logic [31:0] case_count [0:1];
  logic [31:0] case_rx [0:CASE_WORDS-1];
  int rx_words = 0;

  initial begin
    int position;
    int found;
    int fd;

    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("hops=%d", hops));
    void'($value$plusargs("timeout_us=%f", timeout_us));

    fd = $fopen({case_dir, "/rx.hex"}, "r");
    if (fd == 0) $fatal(1, "PORT FAIL no %s/rx.hex", case_dir);
    $fclose(fd);
    $readmemh({case_dir, "/count.hex"}, case_count);
    $readmemh({case_dir, "/rx.hex"}, case_rx);
    if ($isunknown(case_count[0]) || case_count[0] > CASE_WORDS)
      $fatal(1, "PORT FAIL bad word count in %s/count.hex", case_dir);

    // Send every packet up to the end of the last hop asked for.
    position = 0;
    found = 0;
    while (position < case_count[0] && found < hops) begin
      if (case_rx[position][31:28] == 4'd1) found++;
      position += 1 + (case_rx[position][31:28] == 4'd3 ? 0 : case_rx[position][7:0]);
    end
    if (found < hops) $fatal(1, "PORT FAIL %s holds %0d hops, not %0d", case_dir, found, hops);
    rx_words = position;
    $display("PORT case %s: %0d rx words up to hop %0d", case_dir, rx_words, hops);
  end

  // Reset
  // Both resets are held for 16 audio cycles, twice the minimum, and
  // released together between clock edges.
  initial begin
    repeat (RESET_AUDIO_CYCLES) @(posedge clk_audio);
    #(AUDIO_PERIOD / 4);
    rst_core_n = 1'b1;
    rst_audio_n = 1'b1;
  end

  // rx stream
  // Ports are sampled and driven on the falling audio edge, where the
  // registered rx_ready and tx_valid are steady, so that a transfer on the
  // next rising edge is known without a race.
  int rx_next = 0;
  logic rx_taken = 1'b0;

  always @(negedge clk_audio) begin
    if (rx_taken) rx_next++;
    if (rst_audio_n && rst_core_n && rx_next < rx_words) begin
      rx_valid <= 1'b1;
      rx_data <= case_rx[rx_next];
      rx_taken <= rx_ready === 1'b1;
    end else begin
      rx_valid <= 1'b0;
      rx_data <= 32'd0;
      rx_taken <= 1'b0;
    end
  end

  // tx stream
  int tx_count = 0;
  int packets = 0;
  int packet_left = 0;
  logic [3:0] packet_kind = 4'd0;

  always @(negedge clk_audio) begin
    if (rst_audio_n && tx_valid !== 1'b0 && tx_ready) begin
      $display("TX %0d %08h", tx_count, tx_data);
      tx_count++;
      if (packet_left == 0) begin
        packet_left = $isunknown(tx_data[7:0]) ? 0 : tx_data[7:0];
        packet_kind = tx_data[31:28];
        if ($isunknown(tx_data)) $display("PORT unknown header at tx word %0d", tx_count - 1);
      end else begin
        packet_left--;
      end
      if (packet_left == 0 && packet_kind == 4'd8) begin
        packets++;
        if (packets == hops) begin
          $display("PORT END %0d output packets, %0d tx words, %0d rx words sent, at %0.1f us",
                   packets, tx_count, rx_next, $realtime / 1000.0);
          $finish;
        end
      end
    end
  end

  // Watchdog
  initial begin
    #(timeout_us * 1000.0);
    $fatal(1, "PORT FAIL timeout at %0.1f us: %0d rx words sent, %0d tx words, %0d packets",
           $realtime / 1000.0, rx_next, tx_count, packets);
  end

endmodule
