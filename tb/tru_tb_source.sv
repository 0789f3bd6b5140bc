// =============================================================================
// tru_tb_source.sv  Upstream quad source on the request port
// =============================================================================

`timescale 1ns/1ps

module tru_tb_source
  import tru_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_ready,
  output logic         req_valid,
  output logic [255:0] req_quad
);

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------

  bit [255:0] queue [$];
  int         valid_percent            = 100;
  bit         judging                  = 1'b0;
  bit [2:0]   reset_history            = 3'b111;
  bit         watch_first              = 1'b0;
  longint     first_after_reset_accept = -1;

  // The quad on the port, known at once; the port follows INPUT_DELAY later
  bit         presenting = 1'b0;
  bit [255:0] current    = '0;

  initial begin
    req_valid = 1'b0;
    req_quad  = '0;
  end

  function automatic void push(quad_t quad);
    queue.push_back(pack_quad(quad));
  endfunction

  function automatic int pending();
    return queue.size() + (presenting ? 1 : 0);
  endfunction

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    bit taken;
    reset_history = sample_reset(reset_history, rst_n);
    taken = 1'b0;
    if (judging && req_valid && req_ready) begin
      // The reset synchronizer takes two edges to act, for assertion and release
      if (in_reset_window(reset_history)) begin
        tru_tb_model::note_dropped();
        taken = 1'b1;
      end else if (reset_history != 3'b111) begin
        tru_tb_model::fail($sformatf("request handshake while the unit is in reset (rst_n at the last three edges %b)",
                                     reset_history));
      end else begin
        tru_tb_model::note_accept(req_quad);
        taken = 1'b1;
        if (watch_first) begin
          first_after_reset_accept = tru_tb_model::cycle;
          watch_first = 1'b0;
        end
      end
    end

    if (presenting && !taken) begin
      presenting = 1'b1;
    end else if (queue.size() > 0 && ($urandom_range(99) < valid_percent)) begin
      presenting = 1'b1;
      current    = queue.pop_front();
    end else begin
      presenting = 1'b0;
      current    = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    req_valid <= #(INPUT_DELAY) presenting;
    req_quad  <= #(INPUT_DELAY) current;
  end

endmodule
