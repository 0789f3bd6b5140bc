// =============================================================================
// regfile_64x64_cell.v  Two-state register file model for the proofs
// =============================================================================

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [5:0]  waddr_in,
  input  wire [5:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  // Write port, bits under the mask
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Read port
  // The simulation model returns unknown data without a read and for a read
  // of the word written at the same edge. Both give zero here, because the
  // proof has two states, so a difference carried only by that data is lost.
  always @(posedge rclk)
    if (ren_in && !(wen_in && waddr_in == raddr_in))
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 64'd0;

endmodule
