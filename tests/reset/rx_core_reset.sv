// Core reset in the middle of an rx packet, with rx held to the core's reset nets

`timescale 1ns/1ps

module rx_core_reset_tb #(
  parameter LANES = 2
);

  localparam real AUDIO_PERIOD = 81.38;
  localparam int PHASES = 12;
  localparam int RESET_CYCLES = 8;
  localparam int PACKET_WORDS = 200;
  localparam int CUT_AFTER = 20;
  localparam int SPEC_SPACE = 4;
  localparam int REGISTER_WORDS = 16;
  localparam int REG_FRAMING_ERRORS = 'hD;
  localparam int SWEEP_CYCLES = 512;
  localparam int READY_CORE_CYCLES = 660;
  localparam int READY_AUDIO_CYCLES = 20;
  localparam int LATE_WORDS = 3;

  // Pins

  logic clk_core = 1'b0;
  logic clk_audio = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_audio_n = 1'b1;
  logic rx_valid = 1'b0;
  logic [31:0] rx_data = 32'd0;
  logic tx_ready = 1'b1;
  wire rx_ready;
  wire tx_valid;
  wire [31:0] tx_data;
  wire [15:0] scan_out;

  beamformer #(.LANES(LANES)) dut (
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

  real core_period = 10.0;
  real core_start;
  real audio_start = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_start = 1.0 + 0.37 * core_period;
    $display("rx core reset: LANES %0d, clk_core %0.2f ns, clk_audio %0.2f ns, %0d phases", LANES, core_period, AUDIO_PERIOD, PHASES);
    #(core_start);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(audio_start);
    forever begin
      clk_audio = 1'b1;
      #(AUDIO_PERIOD / 2.0);
      clk_audio = 1'b0;
      #(AUDIO_PERIOD / 2.0);
    end
  end

  // Pin moves keep 50 ps from every clk_core edge, where the order of the
  // pin and the edge would be left to the simulator.
  function automatic bit near_core_edge(real moment);
    real offset;
    offset = moment - core_start;
    offset = offset - $floor(offset / (core_period / 2.0)) * (core_period / 2.0);
    return offset < 0.05 || offset > core_period / 2.0 - 0.05;
  endfunction

  function automatic real clear_moment(real moment, real length);
    while (near_core_edge(moment) || near_core_edge(moment + length))
      moment += 0.1;
    return moment;
  endfunction

  // Errors and the verdict

  int phase = -1;
  int errors = 0;
  int words_in_reset = 0;

  task automatic error(string message);
    errors++;
    if (errors <= 50)
      $display("RX RESET ERROR phase %0d at %0.3f ns: %s", phase, $realtime, message);
  endtask

  task automatic finish_run();
    if (words_in_reset == 0 && errors == 0)
      $display("RX RESET PASS");
    else begin
      $display("RX RESET FAIL: %0d words taken in core reset, %0d other errors", words_in_reset, errors);
      $error("rx core reset bench failed");
    end
    $finish;
  endtask

  initial begin
    #(2000.0 * 1000.0);
    error("watchdog: still running after 2000 us");
    finish_run();
  end

  // Monitor of the core reset nets

  int fall_edges = 0;
  int phase_words_in_reset = 0;
  int reset_edges = 0;
  int last_late_edge = 0;

  always @(negedge rst_core_n) begin
    fall_edges = 0;
    last_late_edge = 0;
  end

  always @(posedge clk_audio) begin
    bit taken;
    bit own_low;
    bit link_low;
    string nets;
    fall_edges++;
    taken = $sampled(rx_valid) === 1'b1 && $sampled(rx_ready) === 1'b1;
    own_low = $sampled(dut.core_rst_n) !== 1'b1;
    link_low = $sampled(dut.core_link_rst_n) !== 1'b1;
    if (own_low || link_low)
      reset_edges++;
    if (taken && (own_low || link_low)) begin
      nets = own_low && link_low ? "core_rst_n and core_link_rst_n" : own_low ? "core_rst_n" : "core_link_rst_n";
      words_in_reset++;
      phase_words_in_reset++;
      $display("RX RESET FAIL phase %0d: word %h taken at clk_audio edge %0d after rst_core_n fell, %s low, at %0.3f ns",
               phase, $sampled(rx_data), fall_edges, nets, $realtime);
    end
    if ($sampled(rst_core_n) === 1'b0) begin
      if (taken)
        last_late_edge = fall_edges;
      if (fall_edges > LATE_WORDS && $sampled(rx_ready) !== 1'b0)
        error($sformatf("rx_ready is %b at clk_audio edge %0d after rst_core_n fell", $sampled(rx_ready), fall_edges));
    end
  end

  // Host

  logic [31:0] rx_queue [$];
  logic [31:0] tx_words [$];
  longint rx_taken = 0;
  real audio_edge_time = 0.0;
  real ready_time = 0.0;

  // The sequence below waits on this event rather than on the clock, so that
  // it always sees the host state of the edge that woke it.
  event host_edge;

  always @(posedge clk_audio) begin
    logic [31:0] word;
    audio_edge_time = $realtime;
    if ($sampled(rx_ready) === 1'b1 && ready_time == 0.0)
      ready_time = $realtime;

    if ($sampled(rx_valid) === 1'b1 && $sampled(rx_ready) === 1'b1) begin
      word = $sampled(rx_data);
      if (rx_queue.size() == 0)
        error($sformatf("rx took %h with nothing offered", word));
      else if (rx_queue[0] !== word)
        error($sformatf("rx took %h, the host offered %h", word, rx_queue[0]));
      else
        void'(rx_queue.pop_front());
      rx_taken++;
    end

    if ($sampled(tx_valid) === 1'b1 && $sampled(tx_ready) === 1'b1)
      tx_words.push_back($sampled(tx_data));
    -> host_edge;

    // A word on offer in every cycle while the host has one
    #1.0;
    rx_valid = rx_queue.size() > 0;
    rx_data = rx_queue.size() > 0 ? rx_queue[0] : 32'h0BAD_F00D;
  end

  function automatic logic [31:0] header(int kind, int space, int address, int length);
    return {4'(kind), 4'(space), 9'(address), 7'd0, 8'(length)};
  endfunction

  function automatic logic [31:0] register_reset(int address);
    case (address)
      'h0: return 32'h4246_0001 | (32'(LANES) << 8);
      'h1: return 32'h1;
      'h2: return 32'h1000;
      'h3: return 32'h1_0000;
      'h4: return 32'h40;
      'h5: return 32'h80;
      'h6: return 32'h2;
      'h7: return 32'h3;
      'h8: return 32'h1;
      'h9: return 32'hC0;
      default: return 32'h0;
    endcase
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic wait_audio(int count);
    repeat (count) @(host_edge);
  endtask

  // rx_ready must come up within the interface's bound after a core reset.
  // The sweep holds it low for at least 512 core cycles.
  task automatic wait_ready(real release_time, output int cycles);
    real limit;
    limit = release_time + READY_CORE_CYCLES * core_period + READY_AUDIO_CYCLES * AUDIO_PERIOD;
    ready_time = 0.0;
    while (ready_time == 0.0 && $realtime < limit)
      @(host_edge);
    if (ready_time == 0.0) begin
      error($sformatf("rx_ready still low %0.0f ns after the release", $realtime - release_time));
      finish_run();
    end
    cycles = int'((ready_time - release_time) / core_period);
    if (ready_time < release_time + SWEEP_CYCLES * core_period)
      error($sformatf("rx_ready rose %0d core cycles after the release, inside the sweep", cycles));
  endtask

  task automatic wait_taken(longint count, int limit_cycles, string what);
    int cycles = 0;
    while (rx_taken < count) begin
      @(host_edge);
      cycles++;
      if (cycles > limit_cycles) begin
        error($sformatf("%s: %0d of %0d words taken after %0d clk_audio cycles", what, rx_taken, count, limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_tx(int count, int limit_cycles, string what);
    int cycles = 0;
    while (tx_words.size() < count) begin
      @(host_edge);
      cycles++;
      if (cycles > limit_cycles) begin
        error($sformatf("%s: %0d of %0d tx words after %0d clk_audio cycles", what, tx_words.size(), count, limit_cycles));
        finish_run();
      end
    end
  endtask

  // Reads one block and checks its response header; the words stay in tx_words.
  task automatic read_block(int space, int address, int length, string what);
    logic [31:0] response;
    rx_queue.push_back(header(3, space, address, length));
    wait_tx(1 + length, 400 + 2 * length, what);
    response = tx_words.pop_front();
    if (response !== header(9, space, address, length))
      error($sformatf("%s: response header %h, expected %h", what, response, header(9, space, address, length)));
  endtask

  task automatic reset_both();
    real moment;
    real release_time;
    int cycles;
    @(host_edge);
    moment = clear_moment(audio_edge_time + 20.0, RESET_CYCLES * AUDIO_PERIOD);
    wait_until(moment);
    rst_core_n = 1'b0;
    rst_audio_n = 1'b0;
    #(RESET_CYCLES * AUDIO_PERIOD);
    rst_core_n = 1'b1;
    rst_audio_n = 1'b1;
    release_time = $realtime;
    wait_ready(release_time, cycles);
  endtask

  task automatic run_phase(int index);
    real offset;
    real cut_edge;
    real fall_time;
    real release_time;
    longint start;
    int ready_cycles;
    int cut_reset_edges;
    int framing_errors;
    int nonzero;
    logic [31:0] word;

    phase = index;
    phase_words_in_reset = 0;
    reset_both();
    wait_audio(2);
    if (tx_words.size() != 0)
      error($sformatf("%0d tx words after the reset of both domains", tx_words.size()));
    tx_words.delete();

    // Write packet to the spectra, cut by the core reset
    start = rx_taken;
    rx_queue.push_back(header(2, SPEC_SPACE, 0, PACKET_WORDS));
    for (int word_index = 0; word_index < PACKET_WORDS; word_index++)
      rx_queue.push_back({8'(index + 1), 8'hA5, 16'(word_index + 1)});
    wait_taken(start + CUT_AFTER, CUT_AFTER + 20, "write packet before the cut");

    offset = (index + 0.5) * AUDIO_PERIOD / PHASES;
    cut_edge = audio_edge_time;
    fall_time = clear_moment(cut_edge + offset, RESET_CYCLES * AUDIO_PERIOD);
    wait_until(fall_time);
    reset_edges = 0;
    rst_core_n = 1'b0;
    #(RESET_CYCLES * AUDIO_PERIOD);
    rst_core_n = 1'b1;
    release_time = $realtime;
    if (reset_edges == 0)
      error("the monitor saw no clk_audio edge with the core in reset");
    if (last_late_edge > LATE_WORDS)
      error($sformatf("rx took a word at clk_audio edge %0d after rst_core_n fell", last_late_edge));

    // Rest of the packet, taken and dropped
    wait_ready(release_time, ready_cycles);
    cut_reset_edges = reset_edges;
    wait_taken(start + 1 + PACKET_WORDS, PACKET_WORDS + 40, "rest of the cut packet");

    // The next packets must be executed and answered.
    read_block(0, 0, REGISTER_WORDS, "register read after the cut");
    for (int address = 0; address < REGISTER_WORDS; address++) begin
      word = tx_words.pop_front();
      if (address == REG_FRAMING_ERRORS)
        framing_errors = word;
      else if (word !== register_reset(address))
        error($sformatf("register %0h reads %h, its reset value is %h", address, word, register_reset(address)));
    end
    if (framing_errors != 1)
      error($sformatf("FRAMING_ERRORS reads %0d, expected 1 for the cut write packet", framing_errors));

    // The sweep cleared what was written before the cut, and the rest was dropped.
    read_block(SPEC_SPACE, 0, PACKET_WORDS, "spectra read after the cut");
    nonzero = 0;
    for (int address = 0; address < PACKET_WORDS; address++) begin
      word = tx_words.pop_front();
      if (word !== 32'd0) begin
        if (nonzero == 0)
          error($sformatf("spectra word %0d reads %h after the core reset", address, word));
        nonzero++;
      end
    end
    wait_audio(4);
    if (tx_words.size() != 0)
      error($sformatf("%0d tx words after the last response", tx_words.size()));

    $display("RX RESET phase %0d: rst_core_n fell %0.2f ns after a clk_audio edge, last word at edge %0d after the fall, core in reset at %0d edges, rx_ready up %0d core cycles after the release, FRAMING_ERRORS %0d, %0d nonzero spectra words, %0d words taken in reset",
             index, fall_time - cut_edge, last_late_edge, cut_reset_edges, ready_cycles, framing_errors, nonzero,
             phase_words_in_reset);
  endtask

  initial begin
    for (int index = 0; index < PHASES; index++)
      run_phase(index);
    finish_run();
  end

endmodule
