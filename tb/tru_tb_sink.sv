// =============================================================================
// tru_tb_sink.sv  Downstream result sink on the result port
// =============================================================================

`timescale 1ns/1ps

module tru_tb_sink
  import tru_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         res_valid,
  input  logic [191:0] res_quad,
  output logic         res_ready
);

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------

  int       ready_percent = 100;
  longint   hold_until    = -1;
  bit       judging       = 1'b0;
  longint   taken         = 0;
  longint   last_taken    = -1;
  bit [2:0] reset_history = 3'b111;

  logic         offered;
  logic [191:0] offered_quad;

  initial begin
    res_ready = 1'b0;
    offered   = 1'b0;
  end

  // Hold res_ready low for a number of cycles from now
  function automatic void hold(int cycles);
    hold_until = tru_tb_model::cycle + cycles;
  endfunction

  // Release mode: res_ready is low except at one chosen clk edge, the given
  // number of edges after a time, so that a held result transfers there
  bit      releasing     = 1'b0;
  realtime release_from  = 0.0;
  int      release_edge  = 0;
  int      release_count = 0;
  int      released_edge = -1;

  function automatic void hold_for_release();
    releasing     = 1'b1;
    release_from  = tru_tb_model::NEVER;
    release_count = 0;
    released_edge = -1;
  endfunction

  function automatic void release_at(realtime from, int at_edge);
    release_from  = from;
    release_edge  = at_edge;
    release_count = 0;
    released_edge = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Results and their stability
  // ---------------------------------------------------------------------------

  // A result taken at the first or second edge after rst_n falls is a real one
  always @(posedge clk) begin
    reset_history = sample_reset(reset_history, rst_n);
    if (releasing && $realtime > release_from)
      release_count++;
    if (judging && reset_history != 3'b000) begin
      if (rst_n && offered && !(res_valid && res_quad == offered_quad))
        tru_tb_model::fail("result withdrawn or changed before it was taken");
      if (res_valid && res_ready) begin
        if (has_fault_lane(res_quad))
          tru_tb_model::flag_fault_result($realtime);
        tru_tb_model::check_result(res_quad);
        taken++;
        last_taken = tru_tb_model::cycle;
        if (releasing)
          released_edge = release_count;
      end
    end
    // An offer at the second edge after rst_n falls is withdrawn by the reset
    offered      <= judging && reset_history == 3'b111 && res_valid && !res_ready;
    offered_quad <= res_quad;

    if (releasing)
      res_ready <= #(INPUT_DELAY) (release_count == release_edge - 1 && $realtime > release_from);
    else if (tru_tb_model::cycle < hold_until)
      res_ready <= #(INPUT_DELAY) 1'b0;
    else
      res_ready <= #(INPUT_DELAY) ($urandom_range(99) < ready_percent);
  end

endmodule
