// Index bounds of the lane arrays, bound into every lane

`timescale 1ns/1ps

module lane_index_check (
  input logic       clk,
  input logic       rst_n,
  input logic [5:0] phase,
  input logic [1:0] history_ref,
  input logic [1:0] tap_from_re,
  input logic [1:0] tap_from_im,
  input logic [1:0] power_ref,
  input logic [4:0] filter_index,
  input logic [1:0] reference_new,
  input logic [1:0] reference_index,
  input logic [4:0] update_index,
  input logic [1:0] write_ref,
  input logic       write_history
);

  localparam int HISTORY_WORDS = 12;
  localparam int REFERENCE_WORDS = 3;
  localparam int STEER_WORDS = 3;
  localparam int BACK_WORDS = 12;

  task automatic check(string array, string access, int index, int words);
    if (index >= words)
      $error("lane index check: %m: %s[%0d] %s in phase %0d, past its %0d entries",
             array, index, access, phase, words);
  endtask

  // Each access is checked in the phases whose value the lane uses, the same
  // for the _re and _im array of a pair. The operand muxes hold their branch
  // beyond those phases, and there a lane without index bounds points past
  // an array (reference_re[3] in phase 39, steer_re[3] in phases 7, 35 and
  // 39), but the operands taken there are dropped before any result.
  always @(posedge clk) begin
    if (rst_n) begin
      // history written from the bank
      if (phase >= 6'd2 && phase <= 6'd7) begin
        check("history", "written", {history_ref, tap_from_re}, HISTORY_WORDS);
        check("history", "written", {history_ref, tap_from_im}, HISTORY_WORDS);
      end

      // filter operands: old and new powers, then the taps
      if (phase >= 6'd9 && phase <= 6'd11)
        check("history", "read for the old power", {power_ref, 2'd0}, HISTORY_WORDS);
      if (phase >= 6'd12 && phase <= 6'd14)
        check("reference", "read for the new power", power_ref, REFERENCE_WORDS);
      if (phase >= 6'd15 && phase <= 6'd38) begin
        if (filter_index[1:0] == 2'd0)
          check("reference", "read as tap 0", filter_index[3:2], REFERENCE_WORDS);
        else
          check("history", "read as a filter tap", filter_index[3:0], HISTORY_WORDS);
      end

      // new references
      if (phase >= 6'd3 && phase <= 6'd5)
        check("reference", "written", reference_new, REFERENCE_WORDS);

      // update operands: steering vectors, then the back taps
      if (phase <= 6'd2)
        check("steer", "read", reference_index, STEER_WORDS);
      if (phase >= 6'd11 && phase <= 6'd34)
        check("back", "read for an update", update_index[3:0], BACK_WORDS);
      if (write_history)
        check("back", "read for the history write", {write_ref, 2'd0}, BACK_WORDS);
    end
  end

endmodule

bind lane lane_index_check u_index_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .phase           (phase),
  .history_ref     (history_ref),
  .tap_from_re     (tap_from_re),
  .tap_from_im     (tap_from_im),
  .power_ref       (power_ref),
  .filter_index    (filter_index),
  .reference_new   (reference_new),
  .reference_index (reference_index),
  .update_index    (update_index),
  .write_ref       (write_ref),
  .write_history   (write_history)
);
