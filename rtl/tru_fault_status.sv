// =============================================================================
// tru_fault_status.sv  Tail fault flag and its clear, core side
// =============================================================================

module tru_fault_status (
  input  logic clk,
  input  logic rst_n,

  input  logic result_fault,

  input  logic clear_request,
  output logic clear_acknowledge,
  output logic fault_seen
);

  logic clear_request_sync;
  logic clear_taken;

  tru_sync u_clear_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (clear_request),
    .q     (clear_request_sync)
  );

  // Clear handshake
  // The acknowledge follows the request also in reset, so a request that
  // arrives while the core is reset takes no clear edge after the reset.
  always_ff @(posedge clk) begin
    clear_acknowledge <= clear_request_sync;
  end

  assign clear_taken = clear_request_sync && !clear_acknowledge;

  // Flag
  // A fault at the clear's own edge wins, so no fault after a clear is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fault_seen <= 1'b0;
    end else if (result_fault) begin
      fault_seen <= 1'b1;
    end else if (clear_taken) begin
      fault_seen <= 1'b0;
    end
  end

endmodule
