// =============================================================================
// tru_counters.sv  Event counters and their held snapshot
// =============================================================================

module tru_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              count_quad,
  input  logic              count_pass,
  input  logic [2:0]        count_hits,
  input  logic [2:0]        count_misses,
  input  logic [2:0]        count_reissues,
  input  logic [2:0]        count_replays,
  input  logic              count_conflict_pass,
  input  logic              count_fill,

  // ring_clk domain
  input  logic              snapshot_request,

  output logic [7:0][31:0]  snapshot,
  output logic              snapshot_acknowledge
);

  localparam int COUNTERS = 8;

  logic [COUNTERS-1:0][2:0]  events;
  logic [COUNTERS-1:0][31:0] count;
  logic                      snapshot_request_sync;
  logic                      capture;
  logic                      snapshot_clock_enable;
  logic                      snapshot_clk;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  assign events[0] = {2'b00, count_quad};
  assign events[1] = {2'b00, count_pass};
  assign events[2] = count_hits;
  assign events[3] = count_misses;
  assign events[4] = count_reissues;
  assign events[5] = count_replays;
  assign events[6] = {2'b00, count_conflict_pass};
  assign events[7] = {2'b00, count_fill};

  for (genvar k = 0; k < COUNTERS; k++) begin : counter
    logic        count_clock_enable;
    logic        count_clk;
    logic [31:0] value;

    assign count_clock_enable = (events[k] != 3'd0) || !rst_n;

    tru_clock_gate u_count_gate (
      .clk       (clk),
      .enable    (count_clock_enable),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        value <= 32'd0;
      end else begin
        value <= value + {29'd0, events[k]};
      end
    end

    assign count[k] = value;
  end

  // ---------------------------------------------------------------------------
  // Snapshot capture
  // ---------------------------------------------------------------------------

  // Level handshake. The request synchronizer and the acknowledge run through
  // rst_n, as the read-back's do, so a core reset neither drops nor repeats
  // an answer: every request is answered once, also while the core is held in
  // reset, and the acknowledge falls only after the request has fallen.
  tru_sync u_snapshot_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  always_ff @(posedge clk) begin
    snapshot_acknowledge <= snapshot_request_sync;
  end

  assign capture = snapshot_request_sync && !snapshot_acknowledge;

  // Held words have no reset of their own. They take all eight counters at
  // the capture edge, in or out of reset, and hold them while the acknowledge
  // is high, so the ring always copies the counts of one edge. Outside a
  // handshake they take the cleared counters while the reset lasts.
  assign snapshot_clock_enable = capture || (!rst_n && !snapshot_acknowledge);

  tru_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= count;
  end

endmodule
