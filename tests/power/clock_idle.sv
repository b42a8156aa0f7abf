// Gated core clocks held to the gating rules in reset, on access and between hops

`timescale 1ns/1ps

package clock_idle_state;

  class gated_clock;
    string       name;
    int unsigned rises;
    int unsigned rises_taken;
    int unsigned parent_rises;
    int unsigned parent_rises_taken;
    bit          selected_now;
    bit          selected_before;
    bit          hold_now;

    function new(string name);
      this.name = name;
    endfunction

    function bit rose();
      rose = rises != rises_taken;
      rises_taken = rises;
    endfunction

    function bit parent_rose();
      parent_rose = parent_rises != parent_rises_taken;
      parent_rises_taken = parent_rises;
    endfunction

    // The gate's latch passes what stood at its enable just before the edge.
    function void parent_edge(bit selected, bit hold);
      parent_rises++;
      selected_before = selected_now;
      selected_now = selected;
      hold_now = hold;
    endfunction
  endclass

  gated_clock ports[$];

  function automatic string scope_of(string path);
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".")
        return path.substr(0, index - 1);
    return path;
  endfunction

endpackage


module clock_idle_port (
  input logic clk,
  input logic hold,
  input logic p0_en,
  input logic p1_en,
  input logic p0_clk,
  input logic p1_clk
);

  import clock_idle_state::*;

  gated_clock port_0;
  gated_clock port_1;

  initial begin
    string wrapper;
    wrapper = scope_of($sformatf("%m"));
    port_0 = new({wrapper, " port 0"});
    port_1 = new({wrapper, " port 1"});
    ports.push_back(port_0);
    ports.push_back(port_1);
  end

  // selects at the wrapper's inputs
  always @(posedge clk) begin
    if (clk === 1'b1 && port_0 != null) begin
      port_0.parent_edge($sampled(p0_en) !== 1'b0 && $sampled(hold) !== 1'b1, $sampled(hold) === 1'b1);
      port_1.parent_edge($sampled(p1_en) !== 1'b0 && $sampled(hold) !== 1'b1, $sampled(hold) === 1'b1);
    end
  end

  // clocks at the macro's pins
  always @(posedge p0_clk)
    if (p0_clk === 1'b1 && port_0 != null)
      port_0.rises++;

  always @(posedge p1_clk)
    if (p1_clk === 1'b1 && port_1 != null)
      port_1.rises++;

endmodule


module clock_idle #(
  parameter LANES = 2
) (
  input logic        clk_core,
  input logic        clk_audio,
  // the core's own reset, which begins only once the audio side has seen the
  // pin and which clocks_on follows
  input logic        core_rst_n,
  input logic        rst_audio_n,
  input logic        rx_valid,
  input logic        rx_ready,
  input logic [31:0] rx_data,
  input logic        tx_valid,
  input logic        tx_ready,
  input logic [31:0] tx_data,
  input logic        root_clk,
  input logic        engine_clk,
  input logic        command_clk
);

  import clock_idle_state::*;

  localparam int MACROS = 14;
  localparam int FAULT_LIMIT = 5;

  // Longest the core may run between hops after the last word at either
  // port or the end of the core reset, which covers the 512-cycle sweep.
  localparam int QUIET_LIMIT = 2048;

  string      scope;
  gated_clock root;
  gated_clock units[$];

  initial begin
    scope = {scope_of($sformatf("%m")), "."};
    root = new("u_gate_root");
    units.push_back(new("u_gate_engine"));
    units.push_back(new("u_gate_command"));
  end

  always @(posedge root_clk)
    if (root_clk === 1'b1 && root != null)
      root.rises++;

  always @(posedge engine_clk)
    if (engine_clk === 1'b1 && units.size() > 0)
      units[0].rises++;

  always @(posedge command_clk)
    if (command_clk === 1'b1 && units.size() > 1)
      units[1].rises++;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gates
    gated_clock gate;

    initial begin
      #0;
      gate = new($sformatf("u_lane[%0d].u_gate", lane));
      units.push_back(gate);
    end

    always @(posedge u_lane[lane].lane_clk)
      if (u_lane[lane].lane_clk === 1'b1 && gate != null)
        gate.rises++;
  end

  // Hop framing at the ports. A reset of either side drops the hop in progress.
  int rx_left = 0;
  bit rx_hop = 1'b0;
  int tx_left = 0;
  bit tx_output = 1'b0;
  int hops_started = 0;
  int hops_finished = 0;
  bit transfer_seen = 1'b0;

  always @(posedge clk_audio) begin
    if (rst_audio_n !== 1'b1) begin
      rx_left = 0;
      tx_left = 0;
      hops_finished = hops_started;
    end else begin
      if (rx_valid === 1'b1 && rx_ready === 1'b1) begin
        transfer_seen = 1'b1;
        if (rx_left == 0) begin
          rx_hop = rx_data[31:28] == 4'd1 && rx_data[7:0] == 8'd64;
          rx_left = rx_data[31:28] == 4'd3 ? 0 : int'(rx_data[7:0]);
          if (rx_hop)
            hops_started++;
        end else begin
          rx_left--;
        end
      end
      if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
        transfer_seen = 1'b1;
        if (tx_left == 0) begin
          tx_output = tx_data[31:28] == 4'd8;
          tx_left = int'(tx_data[7:0]);
          if (tx_output && tx_left == 0)
            hops_finished++;
        end else begin
          tx_left--;
          if (tx_left == 0 && tx_output)
            hops_finished++;
        end
      end
    end
  end

  // state at each clk_core edge
  bit  armed = 1'b0;
  bit  reset_edge = 1'b0;
  bit  between_hops = 1'b0;
  int  quiet_cycles = 0;
  real edge_time;

  always @(posedge clk_core) begin
    edge_time = $realtime;
    if ($sampled(core_rst_n) === 1'b0) begin
      armed = 1'b1;
      reset_edge = 1'b1;
      hops_finished = hops_started;
    end else begin
      reset_edge = 1'b0;
    end
    if (reset_edge || transfer_seen)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    transfer_seen = 1'b0;
    between_hops = hops_started == hops_finished;
  end

  // counts and faults
  longint reset_checks = 0;
  longint select_checks = 0;
  longint closed_checks = 0;
  longint idle_checks = 0;
  int     longest_root_run = 0;
  int     faults = 0;

  function automatic void fault(string name, string rule, string detail);
    if (name.len() > scope.len() && name.substr(0, scope.len() - 1) == scope)
      name = name.substr(scope.len(), name.len() - 1);
    faults++;
    if (faults <= FAULT_LIMIT)
      $display("CLOCK IDLE FAIL %s %s: %s at %0.3f ns", name, rule, detail, edge_time);
  endfunction

  function automatic void check_idle(gated_clock clock, bit rose, bit root_rose);
    if (!root_rose && clock != root) begin
      closed_checks++;
      if (rose)
        fault(clock.name, "closed", "runs below the closed root gate between hops");
    end
    if (quiet_cycles > QUIET_LIMIT) begin
      idle_checks++;
      if (rose)
        fault(clock.name, "idle", $sformatf("runs %0d core cycles after the last port word between hops", quiet_cycles));
    end
  endfunction

  // Every gated clock has risen by the falling edge, so each cycle is judged there.
  always @(negedge clk_core) begin
    bit         root_rose;
    bit         rose;
    bit         wrapper_rose;
    gated_clock port;

    if (root != null)
      root_rose = root.rose();

    foreach (units[index]) begin
      rose = units[index].rose();
      if (armed && !reset_edge && between_hops)
        check_idle(units[index], rose, root_rose);
    end

    if (armed && !reset_edge && between_hops) begin
      check_idle(root, root_rose, root_rose);
      if (root_rose && quiet_cycles > longest_root_run)
        longest_root_run = quiet_cycles;
    end

    foreach (ports[index]) begin
      port = ports[index];
      rose = port.rose();
      wrapper_rose = port.parent_rose();
      if (!armed)
        continue;

      if (reset_edge) begin
        reset_checks++;
        if (!rose)
          fault(port.name, "reset", "stays low on a clk_core edge in the core reset");
        continue;
      end

      if (rose && !wrapper_rose)
        fault(port.name, "select", "rises without an edge of the wrapper's clock");
      if (wrapper_rose && !port.hold_now) begin
        select_checks++;
        if (rose && !port.selected_now && !port.selected_before)
          fault(port.name, "select", "rises with the port not selected for this edge or the one before");
      end

      if (between_hops)
        check_idle(port, rose, root_rose);
    end

    if (faults >= FAULT_LIMIT) begin
      $display("CLOCK IDLE stopped after %0d faults", faults);
      $finish;
    end
  end

  // Verdict, which a run that checked nothing must not pass
  final begin
    int    macros;
    string missing;

    macros = ports.size() / 2;
    $display("CLOCK IDLE SUMMARY %0d of %0d macros, edges checked: reset %0d, select %0d, closed %0d, idle %0d; %0d faults",
             macros, MACROS, reset_checks, select_checks, closed_checks, idle_checks, faults);
    $display("CLOCK IDLE longest root gate run between hops: %0d core cycles after the last port word (limit %0d)",
             longest_root_run, QUIET_LIMIT);
    missing = "";
    if (macros < MACROS)
      missing = $sformatf("%s, %0d macros seen", missing, macros);
    if (reset_checks == 0)
      missing = {missing, ", no reset edge"};
    if (select_checks == 0)
      missing = {missing, ", no select edge"};
    if (closed_checks == 0)
      missing = {missing, ", no closed edge"};
    if (idle_checks == 0)
      missing = {missing, ", no idle edge"};
    if (faults > 0)
      $display("CLOCK IDLE FAIL %0d faults%s", faults, missing);
    else if (missing != "")
      $display("CLOCK IDLE FAIL checked too little%s", missing);
    else
      $display("CLOCK IDLE PASS");
  end

endmodule


bind beamformer clock_idle #(
  .LANES (LANES)
) u_clock_idle (
  .clk_core    (clk_core),
  .clk_audio   (clk_audio),
  .core_rst_n  (core_rst_n),
  .rst_audio_n (rst_audio_n),
  .rx_valid    (rx_valid),
  .rx_ready    (rx_ready),
  .rx_data     (rx_data),
  .tx_valid    (tx_valid),
  .tx_ready    (tx_ready),
  .tx_data     (tx_data),
  .root_clk    (root_clk),
  .engine_clk  (engine_clk),
  .command_clk (command_clk)
);

bind sram_512x32 clock_idle_port u_clock_idle_port (
  .clk    (clk),
  .hold   (hold),
  .p0_en  (p0_en),
  .p1_en  (p1_en),
  .p0_clk (u_macro.clk0),
  .p1_clk (u_macro.clk1)
);
