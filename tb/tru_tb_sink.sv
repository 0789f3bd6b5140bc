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

  // ---------------------------------------------------------------------------
  // Results and their stability
  // ---------------------------------------------------------------------------

  // A result taken at the first or second edge after rst_n falls is a real one
  always @(posedge clk) begin
    reset_history = sample_reset(reset_history, rst_n);
    if (judging && reset_history != 3'b000) begin
      if (rst_n && offered && !(res_valid && res_quad == offered_quad))
        tru_tb_model::fail("result withdrawn or changed before it was taken");
      if (res_valid && res_ready) begin
        tru_tb_model::check_result(res_quad);
        taken++;
        last_taken = tru_tb_model::cycle;
      end
    end
    // An offer at the second edge after rst_n falls is withdrawn by the reset
    offered      <= judging && reset_history == 3'b111 && res_valid && !res_ready;
    offered_quad <= res_quad;

    if (tru_tb_model::cycle < hold_until)
      res_ready <= #(INPUT_DELAY) 1'b0;
    else
      res_ready <= #(INPUT_DELAY) ($urandom_range(99) < ready_percent);
  end

endmodule
