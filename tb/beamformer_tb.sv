// Top-level testbench of the beamformer, checked against the reference model's cases

`timescale 1ns/1ps

module beamformer_tb;

  localparam real AUDIO_PERIOD = 81.38;
  localparam int CASE_WORDS = 40000;
  localparam int LATENCY_LIMIT = 3500;
  localparam int SWEEP_CYCLES = 512;
  localparam int REGISTER_WORDS = 14;

  localparam int REG_ID = 'h0;
  localparam int REG_HOP_COUNT = 'hA;
  localparam int REG_HOP_CYCLES = 'hB;
  localparam int REG_PACKET_ERRORS = 'hC;
  localparam int REG_FRAMING_ERRORS = 'hD;

  // Core cycles of a hop from its start to the end of its overlap-add. Every
  // phase has a fixed length whatever the data, so with tx_ready high the
  // count changes only with the schedule. Back-pressure on tx lengthens it.
  localparam int SCHEDULE_CYCLES_2 = 3209;
  localparam int SCHEDULE_CYCLES_4 = 2583;

  localparam int TX_LOOSE = 0;
  localparam int TX_EXACT = 1;
  localparam int TX_PAD = 2;

  localparam int FLUSH_NONE = 0;
  localparam int FLUSH_KEEP_PACKET = 1;
  localparam int FLUSH_ALL = 2;

  // Pins

  logic clk_core = 1'b0;
  logic clk_audio = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_audio_n = 1'b1;
  logic rx_valid = 1'b0;
  logic [31:0] rx_data = 32'd0;
  logic tx_ready = 1'b0;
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

  // Run options

  string test_name = "workload";
  real core_period = 10.0;
  int seed = 1;
  real timeout_us = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($urandom(seed));
  end

  // Clocks

  real core_start;
  real audio_start;
  longint core_cycles = 0;
  event audio_sample;

  initial begin
    #0.001;
    core_start = $realtime + 1.0 + $urandom_range(0, 999) * core_period / 1000.0;
    #(core_start - $realtime);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  always @(posedge clk_core)
    core_cycles <= core_cycles + 1;

  // The bench samples the ports 10 ps before each rising clk_audio edge and
  // drives its inputs 1 ns after it, so that netlists with zero-delay cells
  // see the same handshakes as the RTL.
  initial begin
    #0.001;
    audio_start = $realtime + 1.0 + $urandom_range(0, 999) * AUDIO_PERIOD / 1000.0;
    #(audio_start - $realtime - 0.01);
    forever begin
      -> audio_sample;
      #0.01;
      clk_audio = 1'b1;
      #(AUDIO_PERIOD / 2.0);
      clk_audio = 1'b0;
      #(AUDIO_PERIOD / 2.0 - 0.01);
    end
  end

  // Failures and the verdict

  int errors = 0;
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s seed %0d: %0d errors at %0.1f ns, %0d rx words, %0d tx words",
             test_name, seed, errors, $realtime, rx_taken, tx_taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 40)
      finish_run();
  endtask

  initial begin
    real limit;
    #0.002;
    limit = timeout_us;
    if (limit == 0.0) begin
      case (test_name)
        "workload": limit = 2500.0;
        "real_rate": limit = 3000.0;
        "config", "silence_noise": limit = 6000.0;
        "queued", "hop_wrap": limit = 40000.0;
        "reset_core", "reset_audio", "reset_both", "reset_mixed": limit = 20000.0;
        default: limit = 3000.0;
      endcase
    end
    #(limit * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit));
    finish_run();
  end

  // Case data

  logic [31:0] case_rx [CASE_WORDS];
  logic [31:0] case_tx [CASE_WORDS];
  logic [31:0] case_count [2];
  int case_rx_count;
  int case_tx_count;
  string case_name;
  int lanes = 4;

  function automatic int schedule_cycles();
    return lanes == 2 ? SCHEDULE_CYCLES_2 : SCHEDULE_CYCLES_4;
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    folder = $sformatf("tests/cases/%s", name);
    if (lanes != 4 && file_exists($sformatf("tests/cases/lanes%0d/%s/count.hex", lanes, name)))
      folder = $sformatf("tests/cases/lanes%0d/%s", lanes, name);
    case_name = name;
    if (!file_exists({folder, "/count.hex"}) || !file_exists({folder, "/rx.hex"}) || !file_exists({folder, "/tx.hex"})) begin
      fail($sformatf("case %s is missing in %s", name, folder));
      finish_run();
    end
    case_count[0] = 0;
    case_count[1] = 0;
    $readmemh({folder, "/count.hex"}, case_count);
    case_rx_count = case_count[0];
    case_tx_count = case_count[1];
    if (case_rx_count <= 0 || case_rx_count > CASE_WORDS || case_tx_count < 0 || case_tx_count > CASE_WORDS) begin
      fail($sformatf("case %s has unusable word counts %0d and %0d", name, case_rx_count, case_tx_count));
      finish_run();
    end
    $readmemh({folder, "/rx.hex"}, case_rx);
    if (case_tx_count > 0)
      $readmemh({folder, "/tx.hex"}, case_tx);
    $display("case %s from %s: %0d rx words, %0d tx words", name, folder, case_rx_count, case_tx_count);
  endtask

  // Payload words after a header, for either direction
  function automatic int payload_words(logic [31:0] header);
    return header[31:28] == 4'd3 ? 0 : int'(header[7:0]);
  endfunction

  // Word index of the start of the n-th hop packet (0-based) in the case's rx words
  function automatic int rx_hop_start(int number);
    int index = 0;
    int found = 0;
    while (index < case_rx_count) begin
      if (case_rx[index][31:28] == 4'd1 && case_rx[index][7:0] == 8'd64) begin
        if (found == number)
          return index;
        found++;
      end
      index += 1 + payload_words(case_rx[index]);
    end
    return -1;
  endfunction

  // Word index of the start of the n-th output packet in the case's tx words
  function automatic int tx_output_start(int number);
    int index = 0;
    int found = 0;
    while (index < case_tx_count) begin
      if (case_tx[index][31:28] == 4'd8) begin
        if (found == number)
          return index;
        found++;
      end
      index += 1 + int'(case_tx[index][7:0]);
    end
    return -1;
  endfunction

  function automatic int case_hops();
    int index = 0;
    int found = 0;
    while (index < case_rx_count) begin
      if (case_rx[index][31:28] == 4'd1 && case_rx[index][7:0] == 8'd64)
        found++;
      index += 1 + payload_words(case_rx[index]);
    end
    return found;
  endfunction

  // Host state, kept by the sampling process below

  logic [31:0] rx_queue [$];
  longint rx_taken = 0;
  longint rx_hold_at = -1;
  bit rx_hold_hit = 1'b0;
  int rx_flush = FLUSH_NONE;
  int rx_gap_percent = 0;
  bit rx_in_packet = 1'b0;
  int rx_left = 0;
  bit rx_is_hop = 1'b0;
  int rx_word_in_packet = 0;

  longint tx_taken = 0;
  longint tx_hold_at = -1;
  bit tx_hold_hit = 1'b0;
  int tx_stall_percent = 0;
  int tx_mode = TX_LOOSE;
  bit pad_pending = 1'b0;
  bit tx_in_packet = 1'b0;
  int tx_left = 0;
  logic [31:0] tx_header;
  int tx_word_in_packet = 0;
  int exp_pointer = 0;
  int exp_count = 0;
  int out_count = 0;
  int last_out_hop = -1;
  int next_out_hop = -1;
  int resp_count = 0;
  logic [31:0] resp_header;
  logic [31:0] resp_data [256];
  int resp_fill = 0;

  bit random_inputs = 1'b1;
  bit checking = 1'b0;
  bit tx_exempt = 1'b1;
  int core_low_edges = 0;
  real sweep_until = 0.0;
  bit access_pending = 1'b0;
  real access_deadline = 0.0;
  longint audio_edges = 0;

  bit latency_on = 1'b0;
  real hop_end_times [$];
  int worst_latency = 0;
  int latency_hops = 0;

  // Packet state after each of the first clk_audio edges of a core reset,
  // one of which is where the reset reaches the port
  bit cut_rx_after [5];
  bit cut_tx_after [5];
  bit cut_offered [5];

  bit tx_prev_valid = 1'b0;
  bit tx_prev_ready = 1'b0;
  logic [31:0] tx_prev_data = 32'd0;

  logic rx_valid_next = 1'b0;
  logic [31:0] rx_data_next = 32'd0;
  logic tx_ready_next = 1'b0;

  task automatic rx_accept(logic [31:0] word, real moment);
    logic [31:0] offered;
    rx_taken++;
    if (rx_queue.size() == 0) begin
      fail($sformatf("rx took %h with nothing offered", word));
      return;
    end
    offered = rx_queue.pop_front();
    if (offered !== word)
      fail($sformatf("rx took %h, the bench offered %h", word, offered));

    if (!rx_in_packet) begin
      rx_left = payload_words(word);
      rx_is_hop = word[31:28] == 4'd1 && word[7:0] == 8'd64;
      rx_in_packet = rx_left != 0;
      rx_word_in_packet = rx_in_packet ? 1 : 0;
    end else begin
      rx_left--;
      rx_word_in_packet++;
      if (rx_left == 0) begin
        rx_in_packet = 1'b0;
        rx_word_in_packet = 0;
        if (rx_is_hop && latency_on)
          hop_end_times.push_back(moment);
      end
    end
  endtask

  task automatic tx_accept(logic [31:0] word, real moment);
    tx_taken++;

    if (!tx_in_packet) begin
      tx_header = word;
      tx_left = int'(word[7:0]);
      tx_in_packet = tx_left != 0;
      tx_word_in_packet = tx_in_packet ? 1 : 0;
      if (word[31:28] != 4'd8 && word[31:28] != 4'd9)
        fail($sformatf("tx header %h has kind %0d", word, word[31:28]));
      if (word[14:8] != 7'd0)
        fail($sformatf("tx header %h has bits [14:8] set", word));
      if (word[31:28] == 4'd8) begin
        if (word[27:24] != 4'd0 || word[7:0] != 8'd32)
          fail($sformatf("output header %h is not space 0, length 32", word));
        if (tx_mode == TX_LOOSE && next_out_hop >= 0 && int'(word[23:15]) != next_out_hop % 512)
          fail($sformatf("output header %h names hop %0d, expected hop %0d", word, word[23:15], next_out_hop % 512));
        out_count++;
        last_out_hop = int'(word[23:15]);
        if (next_out_hop >= 0)
          next_out_hop++;
      end
      if (word[31:28] == 4'd9) begin
        resp_header = word;
        resp_fill = 0;
        if (!tx_in_packet)
          resp_count++;
      end
    end else begin
      if (tx_mode == TX_PAD && word !== 32'd0)
        fail($sformatf("padding word %0d of cut packet %h is %h, not zero", tx_word_in_packet, tx_header, word));
      if (tx_header[31:28] == 4'd8) begin
        if (word[31:24] != {8{word[23]}})
          fail($sformatf("output sample %h of packet %h is not sign extended", word, tx_header));
        if (tx_word_in_packet == 1 && latency_on && tx_mode != TX_PAD) begin
          if (hop_end_times.size() == 0)
            fail("an output packet started with no hop waiting for it");
          else
            note_latency(moment - hop_end_times.pop_front());
        end
      end
      if (tx_header[31:28] == 4'd9)
        resp_data[resp_fill++] = word;
      tx_left--;
      tx_word_in_packet++;
      if (tx_left == 0) begin
        tx_in_packet = 1'b0;
        tx_word_in_packet = 0;
        if (tx_header[31:28] == 4'd9)
          resp_count++;
        if (tx_mode == TX_PAD)
          tx_mode = TX_LOOSE;
      end
    end

    if (tx_mode == TX_EXACT && exp_pointer < exp_count) begin
      if (word !== case_tx[exp_pointer])
        fail($sformatf("case %s tx word %0d is %h, expected %h", case_name, exp_pointer, word, case_tx[exp_pointer]));
      exp_pointer++;
    end

    // The word kept through a core reset is real, and padding follows it.
    if (pad_pending) begin
      pad_pending = 1'b0;
      tx_mode = tx_in_packet ? TX_PAD : TX_LOOSE;
    end
  endtask

  task automatic note_latency(real span);
    int cycles;
    cycles = int'(span / core_period + 0.5);
    latency_hops++;
    if (cycles > worst_latency)
      worst_latency = cycles;
    if (cycles > LATENCY_LIMIT)
      fail($sformatf("hop %0d: first output sample %0d core cycles after its last sample, over %0d",
                     latency_hops, cycles, LATENCY_LIMIT));
  endtask

  task automatic check_ports(real moment);
    if (!rst_audio_n) begin
      assert (!rx_ready) else fail("rx_ready is high while rst_audio_n is low");
      assert (!tx_valid) else fail("tx_valid is high while rst_audio_n is low");
    end

    // The core reset reaches the audio side through a two-stage
    // synchronizer. A tx word offered before it stays until taken, but no
    // new word may follow.
    if (core_low_edges >= 4) begin
      assert (!rx_ready) else fail("rx_ready is high while rst_core_n is low");
      assert (!tx_valid || (tx_prev_valid && !tx_prev_ready && tx_data === tx_prev_data))
        else fail($sformatf("new tx word %h while rst_core_n is low", tx_data));
    end

    if (moment < sweep_until)
      assert (!rx_ready) else fail("rx_ready rose before the core could have ended its sweep");

    if (!tx_exempt && tx_prev_valid && !tx_prev_ready) begin
      assert (tx_valid) else fail($sformatf("tx_valid fell with %h not taken", tx_prev_data));
      assert (tx_data === tx_prev_data) else fail($sformatf("tx_data changed from %h to %h before it was taken", tx_prev_data, tx_data));
    end

    if (access_pending && moment > access_deadline) begin
      access_pending = 1'b0;
      fail("the first word offered after a reset was not taken in time");
    end
  endtask

  task automatic apply_flush();
    logic [31:0] kept [$];
    if (rx_flush == FLUSH_KEEP_PACKET && rx_in_packet)
      for (int index = 0; index < rx_left && index < rx_queue.size(); index++)
        kept.push_back(rx_queue[index]);
    rx_queue = kept;
    if (rx_flush == FLUSH_ALL) begin
      rx_in_packet = 1'b0;
      rx_left = 0;
      rx_word_in_packet = 0;
    end
    rx_flush = FLUSH_NONE;
  endtask

  always @(audio_sample) begin
    bit rx_take;
    bit tx_take;
    real moment;
    moment = $realtime + 0.01;
    audio_edges++;
    core_low_edges = rst_core_n ? 0 : core_low_edges + 1;
    rx_take = rx_valid && rx_ready && rst_audio_n;
    tx_take = tx_valid && tx_ready && rst_audio_n;

    if (checking)
      check_ports(moment);
    if (core_low_edges >= 1 && core_low_edges <= 4)
      cut_offered[core_low_edges] = tx_valid;

    if (checking && rx_take) begin
      rx_accept(rx_data, moment);
      access_pending = 1'b0;
    end
    if (checking && tx_take)
      tx_accept(tx_data, moment);
    if (core_low_edges <= 4) begin
      cut_rx_after[core_low_edges] = rx_in_packet;
      cut_tx_after[core_low_edges] = tx_in_packet;
    end

    if (rst_core_n && rst_audio_n && tx_exempt && !tx_valid)
      tx_exempt = 1'b0;
    tx_prev_valid = tx_valid;
    tx_prev_ready = tx_ready;
    tx_prev_data = tx_data;

    if (rx_flush != FLUSH_NONE)
      apply_flush();

    // Next rx offer
    if (random_inputs) begin
      rx_valid_next = 1'($urandom);
      rx_data_next = $urandom;
    end else if (rx_hold_at >= 0 && rx_taken >= rx_hold_at) begin
      rx_hold_hit = 1'b1;
      rx_valid_next = 1'b0;
      rx_data_next = $urandom;
    end else if (rx_queue.size() > 0 && $urandom_range(99, 0) >= rx_gap_percent) begin
      rx_valid_next = 1'b1;
      rx_data_next = rx_queue[0];
    end else begin
      rx_valid_next = 1'b0;
      rx_data_next = $urandom;
    end

    // Next tx_ready
    if (random_inputs)
      tx_ready_next = 1'($urandom);
    else if (tx_hold_at >= 0 && tx_taken >= tx_hold_at) begin
      tx_hold_hit = 1'b1;
      tx_ready_next = 1'b0;
    end else
      tx_ready_next = $urandom_range(99, 0) >= tx_stall_percent;
  end

  always @(posedge clk_audio) begin
    #1.0;
    rx_valid = rx_valid_next;
    rx_data = rx_data_next;
    tx_ready = tx_ready_next;
  end

  // Waiting with limits

  task automatic wait_audio(int count);
    repeat (count) @(posedge clk_audio);
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_rx_drained(int limit_cycles, string what);
    int count = 0;
    while (rx_queue.size() > 0 || rx_in_packet) begin
      @(posedge clk_audio);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: %0d rx words still waiting after %0d audio cycles", what, rx_queue.size(), limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_expected(int limit_cycles, string what);
    int count = 0;
    while (exp_pointer < exp_count) begin
      @(posedge clk_audio);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: got %0d of %0d expected tx words after %0d audio cycles",
                       what, exp_pointer, exp_count, limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_response(int earlier, int limit_cycles, string what);
    int count = 0;
    while (resp_count == earlier) begin
      @(posedge clk_audio);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: no response after %0d audio cycles", what, limit_cycles));
        finish_run();
      end
    end
  endtask

  task automatic wait_rx_hold(int limit_cycles, string what);
    int count = 0;
    while (!rx_hold_hit) begin
      @(posedge clk_audio);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: rx never reached word %0d (at %0d)", what, rx_hold_at, rx_taken));
        finish_run();
      end
    end
  endtask

  task automatic wait_tx_hold(int limit_cycles, string what);
    int count = 0;
    while (!tx_hold_hit) begin
      @(posedge clk_audio);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: tx never reached word %0d (at %0d)", what, tx_hold_at, tx_taken));
        finish_run();
      end
    end
  endtask

  task automatic wait_tx_offered(int limit_cycles, string what);
    int count = 0;
    while (!tx_valid) begin
      @(posedge clk_audio);
      count++;
      if (count > limit_cycles) begin
        fail($sformatf("%s: tx_valid never rose", what));
        finish_run();
      end
    end
  endtask

  // Packets from the bench itself

  function automatic logic [31:0] header(int kind, int space, int address, int length);
    return {4'(kind), 4'(space), 9'(address), 7'd0, 8'(length)};
  endfunction

  int read_before;

  task automatic queue_read(int space, int address, int length);
    read_before = resp_count;
    rx_queue.push_back(header(3, space, address, length));
  endtask

  task automatic finish_read(int space, int address, int length, string what);
    wait_response(read_before, 2000 + 20 * length + 8000, what);
    if (resp_header !== header(9, space, address, length))
      fail($sformatf("%s: response header %h to a read of space %0d, address %0d, length %0d",
                     what, resp_header, space, address, length));
  endtask

  task automatic read_words(int space, int address, int length, string what);
    queue_read(space, address, length);
    finish_read(space, address, length, what);
  endtask

  logic [31:0] registers [REGISTER_WORDS];

  task automatic read_registers(string what);
    read_words(0, 0, REGISTER_WORDS, what);
    for (int index = 0; index < REGISTER_WORDS; index++)
      registers[index] = resp_data[index];
    if ((registers[REG_ID] & 32'hFFFF_F0FF) !== 32'h4246_0001 || registers[REG_ID][11:8] != 4'(lanes))
      fail($sformatf("%s: ID reads %h", what, registers[REG_ID]));
  endtask

  // Resets

  function automatic real phase_in(real origin, real period);
    real offset;
    offset = $realtime - origin;
    return offset - $floor(offset / period) * period;
  endfunction

  // Reset pins move at random phases, but never within 50 ps of a clock
  // edge, where the RTL and a netlist could resolve the race differently.
  task automatic random_phase(real span);
    real audio_phase;
    real core_phase;
    #(span * $urandom_range(0, 9999) / 10000.0);
    for (int tries = 0; tries < 20; tries++) begin
      audio_phase = phase_in(audio_start, AUDIO_PERIOD / 2.0);
      core_phase = phase_in(core_start, core_period / 2.0);
      if (audio_phase > 0.05 && audio_phase < AUDIO_PERIOD / 2.0 - 0.06 && core_phase > 0.05 && core_phase < core_period / 2.0 - 0.05)
        break;
      #0.07;
    end
  endtask

  real assert_time;

  task automatic assert_resets(bit core, bit audio);
    assert_time = $realtime;
    if (audio)
      tx_exempt = 1'b1;
    if (core)
      rst_core_n = 1'b0;
    if (audio) begin
      rst_audio_n = 1'b0;
      tx_in_packet = 1'b0;
      tx_left = 0;
      tx_word_in_packet = 0;
      tx_mode = TX_LOOSE;
    end
  endtask

  real release_time;

  // The length counts from the assertion.
  task automatic release_resets(bit core, bit audio, real length);
    if (assert_time + length > $realtime)
      #(assert_time + length - $realtime);
    random_phase(0.0);
    if (core && audio && $urandom_range(1, 0)) begin
      rst_audio_n = 1'b1;
      random_phase(2.0 * AUDIO_PERIOD);
      rst_core_n = 1'b1;
      sweep_until = $realtime + SWEEP_CYCLES * core_period;
    end else if (core && audio) begin
      rst_core_n = 1'b1;
      sweep_until = $realtime + SWEEP_CYCLES * core_period;
      random_phase(2.0 * AUDIO_PERIOD);
      rst_audio_n = 1'b1;
    end else if (core) begin
      rst_core_n = 1'b1;
      sweep_until = $realtime + SWEEP_CYCLES * core_period;
    end else
      rst_audio_n = 1'b1;
    release_time = $realtime;
  endtask

  function automatic real reset_length(int iteration);
    if (iteration % 2 == 0)
      return 8.0 * AUDIO_PERIOD;
    return (8.0 + $urandom_range(40, 0)) * AUDIO_PERIOD + $urandom_range(999, 0) * AUDIO_PERIOD / 1000.0;
  endfunction

  task automatic expect_access(bit core);
    access_deadline = release_time + 20.0 * AUDIO_PERIOD + (core ? 660.0 * core_period : 0.0);
    access_pending = rx_queue.size() > 0;
  endtask

  // First reset of every run, from random inputs and a random state
  task automatic start_run();
    bit core_first;
    #(50.0 + $urandom_range(300, 0));
    random_phase(AUDIO_PERIOD);
    core_first = 1'($urandom);
    assert_resets(core_first, !core_first);
    random_phase(2.0 * AUDIO_PERIOD);
    assert_resets(1'b1, 1'b1);
    checking = 1'b1;
    @(audio_sample);
    random_inputs = 1'b0;
    rx_queue.delete();
    queue_read(0, REG_ID, 1);
    release_resets(1'b1, 1'b1, 8.0 * AUDIO_PERIOD + $urandom_range(20, 0) * AUDIO_PERIOD);
    expect_access(1'b1);
    lanes = 4;
    finish_read(0, REG_ID, 1, "ID after the first reset");
    lanes = int'(resp_data[0][11:8]);
    if ((resp_data[0] & 32'hFFFF_F0FF) !== 32'h4246_0001 || (lanes != 2 && lanes != 4))
      fail($sformatf("ID reads %h", resp_data[0]));
    $display("ID %h, %0d lanes", resp_data[0], lanes);
  endtask

  // Core reset between cases, with the bench idle
  task automatic fresh_reset();
    random_phase(AUDIO_PERIOD);
    assert_resets(1'b1, 1'b1);
    queue_read(0, REG_ID, 1);
    release_resets(1'b1, 1'b1, 8.0 * AUDIO_PERIOD + $urandom_range(20, 0) * AUDIO_PERIOD);
    expect_access(1'b1);
    out_count = 0;
    finish_read(0, REG_ID, 1, "ID after a reset");
  endtask

  // Case streams

  // Queues the case's rx words up to (not including) word last, with hops
  // started at least spacing core cycles apart.
  task automatic feed_case(int last, int spacing);
    int index = 0;
    longint last_hop = -1;
    while (index < last) begin
      int length;
      length = 1 + payload_words(case_rx[index]);
      if (spacing > 0 && case_rx[index][31:28] == 4'd1) begin
        while (rx_queue.size() > 0 || (last_hop >= 0 && core_cycles < last_hop + spacing))
          @(posedge clk_core);
        last_hop = core_cycles;
      end
      for (int word = 0; word < length && index + word < case_rx_count; word++)
        rx_queue.push_back(case_rx[index + word]);
      index += length;
    end
  endtask

  task automatic expect_case(int count);
    exp_pointer = 0;
    exp_count = count;
    tx_mode = TX_EXACT;
  endtask

  function automatic int case_limit(int rx_words, int hops);
    return 2000 + 3 * rx_words + (hops * 4500 * int'(core_period)) / 81 + 2 * 660;
  endfunction

  task automatic check_hop_count(int hops, string what);
    read_registers(what);
    if (registers[REG_HOP_COUNT] != 32'(hops))
      fail($sformatf("%s: HOP_COUNT is %0d, expected %0d", what, registers[REG_HOP_COUNT], hops));
    if (hops > 0 && tx_stall_percent == 0 && registers[REG_HOP_CYCLES] != 32'(schedule_cycles()))
      fail($sformatf("%s: HOP_CYCLES is %0d, the schedule takes %0d", what, registers[REG_HOP_CYCLES], schedule_cycles()));
  endtask

  task automatic run_case(string name, int slow_factor);
    int hops;
    load_case(name);
    hops = case_hops();
    expect_case(case_tx_count);
    feed_case(case_rx_count, 0);
    wait_expected(slow_factor * case_limit(case_rx_count + case_tx_count, hops), {"case ", name});
    wait_rx_drained(1000, {"case ", name});
    tx_mode = TX_LOOSE;
    check_hop_count(hops, {"after case ", name});
  endtask

  // Runs

  task automatic run_workload();
    int hops;
    load_case("workload");
    hops = case_hops();
    latency_on = 1'b1;
    expect_case(case_tx_count);
    feed_case(case_rx_count, 0);
    wait_expected(case_limit(case_rx_count + case_tx_count, hops), "workload");
    wait_rx_drained(1000, "workload");
    latency_on = 1'b0;
    tx_mode = TX_LOOSE;
    if (latency_hops != hops)
      fail($sformatf("latency measured on %0d of %0d hops", latency_hops, hops));
    check_hop_count(hops, "after the workload");
    if (registers[REG_HOP_CYCLES][15:0] == 16'd0 || registers[REG_HOP_CYCLES][31:16] != 16'd0)
      fail($sformatf("HOP_CYCLES reads %h after %0d hops", registers[REG_HOP_CYCLES], hops));
    $display("FIGURE hop_latency_cycles %0d", worst_latency);
    $display("FIGURE hop_cycles %0d", registers[REG_HOP_CYCLES][15:0]);
  endtask

  task automatic run_real_rate();
    int hops = 3;
    int spacing = 50000;
    int rx_last;
    int tx_last;
    void'($value$plusargs("hops=%d", hops));
    load_case("workload");
    if (case_hops() < hops + 1 || tx_output_start(hops - 1) < 0) begin
      fail("the workload case has too few hops for this run");
      finish_run();
    end
    rx_last = rx_hop_start(hops);
    tx_last = tx_output_start(hops - 1) + 33;
    latency_on = 1'b1;
    expect_case(tx_last);
    feed_case(rx_last, spacing);
    wait_expected(case_limit(rx_last + tx_last, hops) + hops * spacing / 8, "real-rate hops");
    wait_rx_drained(1000, "real-rate hops");
    latency_on = 1'b0;
    tx_mode = TX_LOOSE;
    wait_audio(200);
    if (out_count != hops)
      fail($sformatf("%0d output packets for %0d hops", out_count, hops));
    check_hop_count(hops, "after the real-rate hops");
    $display("real-rate hops: worst latency %0d core cycles over %0d hops", worst_latency, latency_hops);
  endtask

  task automatic run_stalls();
    rx_gap_percent = 35;
    tx_stall_percent = 45;
    run_case("every_band", 4);
    fresh_reset();
    run_case("malformed", 4);
    rx_gap_percent = 0;
    tx_stall_percent = 0;
  endtask

  task automatic run_cases(string first, string second);
    run_case(first, 1);
    if (second != "") begin
      fresh_reset();
      run_case(second, 1);
    end
  endtask

  // Reset runs. Each iteration cuts an rx hop packet or a tx output packet at
  // one word position, holds the host there and asserts the reset a few core
  // cycles later, so that the reset meets the word in each cycle of its way
  // between the clocks.

  int cut_hop = 0;
  bit early_resume = 1'b0;

  function automatic int cut_delay(int iteration);
    return (iteration * 7 + seed * 3) % 32;
  endfunction

  task automatic place_cut(bit on_rx, int position, int delay, longint rx_base, longint tx_base, string what);
    if (on_rx) begin
      rx_hold_hit = 1'b0;
      rx_hold_at = rx_base + position;
      wait_rx_hold(case_limit(case_rx_count + case_tx_count, 2), what);
    end else begin
      tx_hold_hit = 1'b0;
      tx_hold_at = tx_base + position;
      wait_tx_hold(case_limit(case_rx_count + case_tx_count, 3), what);
      if (position == 0)
        wait_tx_offered(case_limit(case_rx_count, 2), what);
    end
    wait_core(delay);
    random_phase(core_period);
  endtask

  task automatic resume_host();
    rx_hold_at = -1;
    rx_hold_hit = 1'b0;
    tx_hold_at = -1;
    tx_hold_hit = 1'b0;
  endtask

  task automatic core_reset_iteration(bit audio_too, bit on_rx, int position, int delay, int iteration);
    string what;
    int rx_start;
    int tx_start;
    bit rx_cut;
    bit tx_cut;
    int outputs;
    int rx_held;
    int tx_held;
    bit tx_cut_held;
    bit [2:0] framing_allowed;
    what = $sformatf("%s reset at %s word %0d", audio_too ? "both" : "core", on_rx ? "rx" : "tx", position);
    rx_start = rx_hop_start(cut_hop);
    tx_start = tx_output_start(cut_hop);

    next_out_hop = -1;
    expect_case(case_tx_count);
    resume_host();
    begin
      longint rx_base = rx_taken + rx_start;
      longint tx_base = tx_taken + tx_start;
      feed_case(case_rx_count, 0);
      place_cut(on_rx, position, delay, rx_base, tx_base, what);
    end

    rx_held = rx_in_packet ? rx_word_in_packet : 0;
    tx_held = tx_in_packet ? tx_word_in_packet : 0;
    tx_cut_held = tx_in_packet || tx_valid;

    // The port may still move words for a few cycles after rst_core_n
    // falls. The host normally waits that out, so that the cut lands on the
    // chosen word, and the read goes in only once the link reset has acted.
    // Every fourth iteration the host also holds tx_ready low until after
    // the release, so that an offered word must outlast the reset.
    assert_resets(1'b1, audio_too);
    if (early_resume)
      resume_host();
    rx_flush = audio_too ? FLUSH_ALL : FLUSH_KEEP_PACKET;
    wait_audio(5);
    rx_hold_at = -1;
    rx_hold_hit = 1'b0;
    if (iteration % 4 != 3)
      resume_host();
    if (rx_flush != FLUSH_NONE)
      fail("the rx flush was not applied");
    queue_read(0, 0, REGISTER_WORDS);

    release_resets(1'b1, audio_too, reset_length(iteration));
    expect_access(1'b1);

    // A tx packet counts as cut when the reset reaches the port before all of
    // its words are taken, even where the word kept through the reset is its
    // last. With the host held, that is the state at the assertion. A host
    // that resumes at once may still move words until the reset arrives, at
    // one of the first three clk_audio edges, so the count after any of them
    // is accepted. The state at the release is too late, because the host
    // may by then have taken a last word that was on offer when the reset
    // arrived.
    framing_allowed = 3'b000;
    for (int edge_number = 0; edge_number < 4; edge_number++)
      framing_allowed[int'(cut_rx_after[edge_number]) + int'(cut_tx_after[edge_number] || cut_offered[edge_number + 1])] = 1'b1;
    rx_cut = rx_in_packet;
    if (tx_valid) begin
      tx_cut = tx_in_packet ? tx_left > 1 : tx_data[7:0] != 8'd0;
      pad_pending = 1'b1;
    end else begin
      tx_cut = tx_in_packet;
      tx_mode = tx_cut ? TX_PAD : TX_LOOSE;
    end
    if (!early_resume) begin
      tx_cut = tx_cut_held;
      framing_allowed = 3'b000;
      framing_allowed[int'(rx_cut) + int'(tx_cut)] = 1'b1;
    end
    if (audio_too)
      framing_allowed = 3'b001;
    outputs = out_count;
    wait_audio(3);
    resume_host();
    $display("%s: held at rx %0d, tx %0d, cut rx %0d, tx %0d, delay %0d", what, rx_held, tx_held,
             rx_cut ? rx_word_in_packet : 0, tx_cut ? tx_word_in_packet : 0, delay);

    finish_read(0, 0, REGISTER_WORDS, what);
    if (out_count != outputs)
      fail($sformatf("%s: an output packet came after the reset", what));
    if (resp_data[REG_HOP_COUNT] !== 32'd0 || resp_data[REG_HOP_CYCLES] !== 32'd0 || resp_data[REG_PACKET_ERRORS] !== 32'd0)
      fail($sformatf("%s: HOP_COUNT %0d, HOP_CYCLES %0d, PACKET_ERRORS %0d after the reset", what,
                     resp_data[REG_HOP_COUNT], resp_data[REG_HOP_CYCLES], resp_data[REG_PACKET_ERRORS]));
    if (resp_data[REG_FRAMING_ERRORS] > 32'd2 || !framing_allowed[resp_data[REG_FRAMING_ERRORS][1:0]])
      fail($sformatf("%s: FRAMING_ERRORS %0d, expected %s", what, resp_data[REG_FRAMING_ERRORS],
                     framing_allowed == 3'b001 ? "0" : framing_allowed == 3'b010 ? "1" : framing_allowed == 3'b100 ? "2" :
                     framing_allowed == 3'b011 ? "0 or 1" : framing_allowed == 3'b110 ? "1 or 2" : "0, 1 or 2"));
    if (resp_data[REG_ID][11:8] != 4'(lanes))
      fail($sformatf("%s: ID reads %h", what, resp_data[REG_ID]));
  endtask

  task automatic audio_reset_iteration(bit on_rx, int position, int delay, int iteration, inout int hops);
    string what;
    int outputs;
    int answered;
    longint rx_base;
    longint tx_base;
    int expected;
    what = $sformatf("audio reset at %s word %0d", on_rx ? "rx" : "tx", position);
    resume_host();
    rx_base = rx_taken;
    tx_base = tx_taken;
    next_out_hop = hops;
    for (int word = 0; word < 65; word++)
      rx_queue.push_back(case_rx[rx_hop_start(0) + word]);
    place_cut(on_rx, position, delay, rx_base, tx_base, what);
    $display("%s: cut rx %0d, tx %0d, delay %0d", what, rx_in_packet ? rx_word_in_packet : 0,
             tx_in_packet ? tx_word_in_packet : 0, delay);

    outputs = out_count;
    assert_resets(1'b0, 1'b1);
    resume_host();
    rx_flush = FLUSH_ALL;
    wait_audio(2);
    queue_read(0, 0, REGISTER_WORDS);
    release_resets(1'b0, 1'b1, reset_length(iteration));
    expect_access(1'b0);
    finish_read(0, 0, REGISTER_WORDS, what);
    answered = out_count - outputs;

    // A hop that was whole in the core completes. Its output packet then
    // comes whole, if it started after the link was up again, or not at all.
    // Within 40 core cycles of the last sample, the reset may also meet that
    // sample in the FIFO, and the hop is then lost.
    if (on_rx && position < 65)
      expected = hops;
    else if (on_rx && delay < 40)
      expected = int'(resp_data[REG_HOP_COUNT]) == hops ? hops : hops + 1;
    else
      expected = hops + 1;
    if (resp_data[REG_HOP_COUNT] !== 32'(expected))
      fail($sformatf("%s: HOP_COUNT %0d, expected %0d", what, resp_data[REG_HOP_COUNT], expected));
    if (on_rx && position == 65) begin
      if (answered > expected - hops)
        fail($sformatf("%s: %0d output packets for a hop that was cut", what, answered));
      $display("%s: %0d hop completed, %0d output packet", what, expected - hops, answered);
    end else if (answered != 0)
      fail($sformatf("%s: an output packet came after the cut", what));
    for (int index = 0; index < REGISTER_WORDS; index++)
      if (index != REG_HOP_COUNT && index != REG_HOP_CYCLES && resp_data[index] !== registers[index])
        fail($sformatf("%s: register %0d changed from %h to %h", what, index, registers[index], resp_data[index]));
    if (!on_rx && position > 0 && last_out_hop != hops % 512)
      fail($sformatf("%s: the output header before the cut named hop %0d, expected %0d", what, last_out_hop, hops % 512));
    hops = expected;
  endtask

  task automatic run_resets(bit core, bit audio);
    int first = 0;
    int step = 1;
    int count = 107;
    int hops;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("step=%d", step));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("cut_hop=%d", cut_hop));
    load_case("restart");
    if (case_hops() < cut_hop + 1 || tx_output_start(cut_hop) < 0) begin
      fail("the restart case has too few hops for the reset runs");
      finish_run();
    end

    if (!core) begin
      run_case("restart", 1);
      hops = int'(registers[REG_HOP_COUNT]);
    end

    // Positions interleave rx and tx (rx 0, tx 0, rx 1, tx 1, and so on)
    // up to rx 65, a hop packet taken whole. Eight later cuts meet the hop
    // while the core processes it.
    for (int iteration = first; iteration < 107 && iteration < first + count * step; iteration += step) begin
      bit on_rx;
      int position;
      int delay;
      delay = cut_delay(iteration);
      if (iteration < 66) begin
        on_rx = iteration % 2 == 0;
        position = iteration / 2;
      end else if (iteration < 99) begin
        on_rx = 1'b1;
        position = iteration - 33;
      end else begin
        on_rx = 1'b1;
        position = 65;
        delay = 40 + (iteration - 99) * 480;
      end
      if (core)
        core_reset_iteration(audio, on_rx, position, delay, iteration);
      else
        audio_reset_iteration(on_rx, position, delay, iteration, hops);
    end

    // The block must work normally once the resets are over.
    if (core) begin
      out_count = 0;
      next_out_hop = -1;
      run_case("restart", 1);
    end else begin
      int outputs;
      outputs = out_count;
      next_out_hop = hops;
      for (int word = 0; word < 65; word++)
        rx_queue.push_back(case_rx[rx_hop_start(0) + word]);
      check_hop_count(hops + 1, "after the audio resets");
      if (out_count != outputs + 1)
        fail("the hop after the audio resets got no output packet");
    end
  endtask

  // Random reset kinds, positions and lengths, with the host offering words
  // through the synchronizer window and both ports stalling at random
  task automatic run_mixed();
    int count = 24;
    int hops = 0;
    bit fresh = 1'b1;
    void'($value$plusargs("count=%d", count));
    early_resume = 1'b1;
    rx_gap_percent = 20;
    tx_stall_percent = 20;
    load_case("restart");
    for (int iteration = 0; iteration < count; iteration++) begin
      int kind;
      bit on_rx;
      int position;
      int delay;
      kind = $urandom_range(2, 0);
      on_rx = 1'($urandom);
      position = on_rx ? $urandom_range(65, 0) : $urandom_range(32, 0);
      delay = on_rx && position == 65 ? $urandom_range(3400, 0) : $urandom_range(31, 0);
      cut_hop = $urandom_range(1, 0);
      if (kind == 1) begin
        if (fresh) begin
          run_case("restart", 2);
          hops = int'(registers[REG_HOP_COUNT]);
          fresh = 1'b0;
        end
        audio_reset_iteration(on_rx, position, delay, iteration, hops);
      end else begin
        if (!fresh)
          fresh_reset();
        core_reset_iteration(kind == 2, on_rx, position, delay, iteration);
        fresh = 1'b1;
      end
    end
    if (!fresh)
      fresh_reset();
    next_out_hop = -1;
    run_case("restart", 2);
  endtask

  // Main sequence

  initial begin
    #0.003;
    start_run();
    case (test_name)
      "workload": run_workload();
      "real_rate": run_real_rate();
      "config": run_case("config", 1);
      "stalls": run_stalls();
      "malformed": run_case("malformed", 1);
      "queued": run_cases("queued", "hop_wrap");
      "hop_wrap": run_case("hop_wrap", 1);
      "silence_noise": run_case("silence_noise", 1);
      "divider": run_cases("divider_min", "saturation");
      "reset_core": run_resets(1'b1, 1'b0);
      "reset_audio": run_resets(1'b0, 1'b1);
      "reset_both": run_resets(1'b1, 1'b1);
      "reset_mixed": run_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_audio(50);
    if (tx_in_packet)
      fail($sformatf("run ended inside tx packet %h", tx_header));
    finish_run();
  end

endmodule
