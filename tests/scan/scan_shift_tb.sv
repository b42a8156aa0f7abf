// Scan shift through all sixteen chains of a stitched netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam real AUDIO_OFFSET = 17.0;
  localparam real DRIVE_DELAY = 10.0;
  localparam real SAMPLE_DELAY = 30.0;
  localparam int CHAINS = 16;
  localparam int ONES = 32;
  localparam int ZEROS = 32;
  localparam int MARKER_SPACING = 16;

  int cycles = 0;
  logic [CHAINS-1:0] audio_chains = 16'h8000;
  logic scan_en = 1'b0;

  logic clk_core = 1'b0;
  logic clk_audio = 1'b0;
  logic [CHAINS-1:0] core_bits = 'x;
  logic [CHAINS-1:0] audio_bits = 'x;
  wire [CHAINS-1:0] scan_in = (core_bits & ~audio_chains) | (audio_bits & audio_chains);
  wire [CHAINS-1:0] scan_out;
  wire rx_ready;
  wire tx_valid;
  wire [31:0] tx_data;

  // Shift mode, resets held off
  beamformer dut (
    .clk_core    (clk_core),
    .clk_audio   (clk_audio),
    .rst_core_n  (1'b1),
    .rst_audio_n (1'b1),
    .rx_valid    (1'b0),
    .rx_ready    (rx_ready),
    .rx_data     (32'd0),
    .tx_valid    (tx_valid),
    .tx_ready    (1'b0),
    .tx_data     (tx_data),
    .test_mode   (1'b1),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // Both run at the shift rate. The audio clock starts later, so that the
  // two domains never share an edge.
  initial forever #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(AUDIO_OFFSET);
    forever #(PERIOD / 2) clk_audio = ~clk_audio;
  end

  // Macro selects
  // Shifted state reaches the macro pins, so a select that is not held high
  // while scan_en is high lets the shift write or read that macro.
`include "scan_macros.svh"

  int select_edges [MACROS][2];
  int select_misses [MACROS][2];
  realtime first_miss [MACROS][2];

  task automatic sample_select(input int macro, input int port, input logic select);
    if (scan_en !== 1'b1) return;
    select_edges[macro][port]++;
    if (select !== 1'b1) begin
      if (select_misses[macro][port] == 0) first_miss[macro][port] = $realtime;
      select_misses[macro][port]++;
    end
  endtask

  task automatic report_selects();
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int port = 0; port < 2; port++) begin
        if (select_misses[macro][port] == 0) begin
          $display("SHIFT MACRO %s csb%0d %0d 0 none", MACRO_NAMES[macro], port, select_edges[macro][port]);
        end else begin
          $display("SHIFT MACRO %s csb%0d %0d %0d %0.1f", MACRO_NAMES[macro], port, select_edges[macro][port],
                   select_misses[macro][port], first_miss[macro][port]);
        end
      end
    end
  endtask

  // Pattern
  // Each chain gets a run of ones, a run of zeros, a single one at its own
  // place in the marker window, then bits of its own LFSR.
  function automatic logic pattern_bit(int chain, int cycle, ref logic [31:0] lfsr);
    int marker_start = ONES + ZEROS;
    int random_start = marker_start + MARKER_SPACING * CHAINS;
    if (cycle < ONES) return 1'b1;
    if (cycle < marker_start) return 1'b0;
    if (cycle < random_start) return cycle - marker_start == MARKER_SPACING * chain;
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  // Inputs change a quarter period after the edge and outputs are read
  // three quarters after it, so a lockup latch at either end of a chain,
  // open while the clock is low, has settled before the read.
  task automatic shift(input string name, input logic audio);
    logic [31:0] lfsr [CHAINS];
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (audio) @(posedge clk_audio);
      else @(posedge clk_core);
      #(DRIVE_DELAY);
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = pattern_bit(chain, cycle, lfsr[chain]);
      if (audio) audio_bits = bits;
      else core_bits = bits;
      #(SAMPLE_DELAY - DRIVE_DELAY);
      $display("SHIFT %s %0d %b %b", name, cycle, bits, scan_out);
    end
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0) $fatal(1, "SHIFT needs +cycles=N");
    void'($value$plusargs("audio_chains=%h", audio_chains));
    scan_en = 1'b1;
    fork
      shift("core", 1'b0);
      shift("audio", 1'b1);
    join
    report_selects();
    $display("SHIFT END");
    $finish;
  end

endmodule
