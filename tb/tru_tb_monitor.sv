// =============================================================================
// tru_tb_monitor.sv  Port protocol checks during and after reset
// =============================================================================

`timescale 1ns/1ps

module tru_tb_monitor
  import tru_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,
  input logic         req_ready,
  input logic         res_valid,
  input logic [191:0] res_quad,
  input logic         miss_valid,
  input logic [63:0]  miss_data,
  input logic         fill_credit,
  input logic         ring_out_valid,
  input logic [7:0]   ring_out_data,
  input logic [7:0]   scan_out
);

  bit judging      = 1'b0;
  bit ring_judging = 1'b0;
  bit [2:0] reset_history = 3'b111;
  int ring_edges   = 0;

  // ---------------------------------------------------------------------------
  // Core clock outputs
  // ---------------------------------------------------------------------------

  // The outputs may stay high up to the second edge after rst_n falls, and are
  // low from the value they take at that edge
  always @(posedge clk) begin
    reset_history = sample_reset(reset_history, rst_n);
    if (judging) begin
      if ($isunknown({req_ready, res_valid, miss_valid, fill_credit}))
        tru_tb_model::fail($sformatf("unknown handshake or credit output: req_ready %b res_valid %b miss_valid %b fill_credit %b",
                                     req_ready, res_valid, miss_valid, fill_credit));
      if (res_valid === 1'b1 && $isunknown(res_quad))
        tru_tb_model::fail("unknown bits in a valid result");
      if (miss_valid === 1'b1 && $isunknown(miss_data))
        tru_tb_model::fail("unknown bits in a valid miss");
      if (unit_was_held(reset_history) && (req_ready || res_valid || miss_valid || fill_credit))
        tru_tb_model::fail($sformatf("handshake or credit output high while the unit is held in reset (rst_n at the last three edges %b): req_ready %b res_valid %b miss_valid %b fill_credit %b",
                                     reset_history, req_ready, res_valid, miss_valid, fill_credit));
      if ($isunknown(scan_out))
        tru_tb_model::fail("unknown scan_out");
    end
  end

  // Outputs come from flops and change only at a rising edge of their clock,
  // also when their reset pin falls
  realtime clk_edge  = -1.0;
  realtime ring_edge = -1.0;

  always @(posedge clk)
    clk_edge = $realtime;

  always @(posedge ring_clk)
    ring_edge = $realtime;

  always @(req_ready, res_valid, res_quad, miss_valid, miss_data, fill_credit) begin
    if (judging && $realtime != clk_edge)
      tru_tb_model::fail($sformatf("a clk output changed between clock edges at %0t (edge %0t, rst_n %b): req_ready %b res_valid %b miss_valid %b fill_credit %b",
                                   $realtime, clk_edge, rst_n, req_ready, res_valid, miss_valid, fill_credit));
  end

  always @(ring_out_valid, ring_out_data) begin
    if (ring_judging && $realtime != ring_edge)
      tru_tb_model::fail($sformatf("a ring output changed between ring_clk edges at %0t (edge %0t, ring_rst_n %b): ring_out_valid %b",
                                   $realtime, ring_edge, ring_rst_n, ring_out_valid));
  end

  // ---------------------------------------------------------------------------
  // Ring clock outputs
  // ---------------------------------------------------------------------------

  always @(posedge ring_clk) begin
    ring_edges = ring_rst_n ? 0 : ring_edges + 1;
    if (ring_judging) begin
      if ($isunknown(ring_out_valid))
        tru_tb_model::fail("unknown ring_out_valid");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data))
        tru_tb_model::fail("unknown ring_out_data in a valid byte");
      if (ring_edges > RESET_WINDOW && ring_out_valid)
        tru_tb_model::fail($sformatf("ring_out_valid high at ring_clk edge %0d after ring_rst_n fell", ring_edges));
    end
  end

endmodule
