// =============================================================================
// tru_registers.sv  Ring registers, configuration handshakes and counters
// =============================================================================

module tru_registers (
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic              scan_en,

  input  logic              ring_in_valid,
  input  logic [7:0]        ring_in_data,
  output logic              ring_out_valid,
  output logic [7:0]        ring_out_data,

  output tru_pkg::config_t  core_config,
  output logic              accept_enable,
  input  logic              unit_empty,

  input  logic              count_quad,
  input  logic              count_pass,
  input  logic              count_conflict_pass,
  input  logic [2:0]        count_hits,
  input  logic [2:0]        count_misses,
  input  logic [2:0]        count_reissues,
  input  logic [2:0]        count_replays,
  input  logic              count_fill,

  input  logic              fault_seen,
  output logic              clear_fault_request,
  input  logic              clear_fault_acknowledge
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [6:0] ADDRESS_REISSUE_LIMIT = 7'h10;
  localparam logic [6:0] ADDRESS_CONTROL       = 7'h11;
  localparam logic [6:0] ADDRESS_STATUS        = 7'h12;

  logic              access_valid;
  logic              access_write;
  logic [6:0]        access_address;
  logic [7:0]        access_write_data;
  logic [7:0]        access_read_data;

  logic              write_shape;
  logic              write_reissue_limit;
  logic              write_control;
  logic              write_commit;
  logic              write_refused;
  logic              config_lost;

  tru_pkg::config_t  ring_config;
  tru_pkg::config_t  committed_config;
  logic              config_locked;
  logic              config_clock_enable;
  logic              config_clk;
  logic              committed_clock_enable;
  logic              committed_clk;
  logic              default_load;
  logic              reload_load;
  logic              commit_start;

  logic              commit_pending;
  logic              copy_request;
  logic              reload_request;
  logic              load_request;
  logic              load_request_sync;
  logic              copy_acknowledge;
  logic              copy_acknowledge_sync;
  logic              reload_acknowledge;
  logic              reload_acknowledge_sync;
  logic              core_loaded;

  logic              snapshot_write;
  logic              snapshot_idle;
  logic              snapshot_pending;
  logic              snapshot_request;
  logic              snapshot_acknowledge;
  logic              snapshot_acknowledge_sync;
  logic              count_load;
  logic              count_clock_enable;
  logic              count_clk;
  logic [7:0][31:0]  snapshot;
  logic [7:0][31:0]  count_register;

  logic              clear_fault_write;
  logic              clear_fault_idle;
  logic              clear_fault_pending;
  logic              clear_fault_acknowledge_sync;
  logic              fault_seen_sync;

  // ---------------------------------------------------------------------------
  // Ring node
  // ---------------------------------------------------------------------------

  tru_ring_node u_node (
    .ring_clk          (ring_clk),
    .rst_n             (ring_rst_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data)
  );

  assign write_shape         = access_valid && access_write && access_address[6:4] == 3'd0;
  assign write_reissue_limit = access_valid && access_write && access_address == ADDRESS_REISSUE_LIMIT;
  assign write_control       = access_valid && access_write && access_address == ADDRESS_CONTROL;
  assign write_commit        = write_control && access_write_data[0];

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  always_comb begin
    if (access_address[6:4] == 3'd0) begin
      access_read_data = ring_config.shape[access_address[3:0]];
    end else if (access_address == ADDRESS_REISSUE_LIMIT) begin
      access_read_data = {5'd0, ring_config.reissue_limit};
    end else if (access_address == ADDRESS_STATUS) begin
      access_read_data = {3'd0,
                          fault_seen_sync,
                          config_lost,
                          reload_request,
                          snapshot_request || snapshot_pending,
                          (commit_pending || copy_request) && !reload_request};
    end else if (access_address[6:5] == 2'b01) begin
      access_read_data = count_register[access_address[4:2]][8*access_address[1:0] +: 8];
    end else begin
      access_read_data = 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Shape and reissue limit registers
  // ---------------------------------------------------------------------------

  // Writes are refused only while a read-back from the core is still due,
  // and a refusal sets the lost bit. The core never reads these registers,
  // so a commit in progress does not lock them.
  assign config_locked = reload_request;

  assign write_refused = (write_shape || write_reissue_limit || write_commit) && config_locked;

  assign reload_load = reload_request && reload_acknowledge_sync;

  // A ring reset reaches the registers one edge late. A commit that the core
  // is finishing as the reset hits then still copies stable values.
  assign default_load = !ring_rst_n && reload_request && !reload_load;

  assign config_clock_enable = reload_load
                            || default_load
                            || ((write_shape || write_reissue_limit) && !config_locked);

  tru_clock_gate u_config_gate (
    .clk       (ring_clk),
    .enable    (config_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reload_load) begin
      ring_config <= core_config;
    end else if (default_load) begin
      ring_config <= tru_pkg::CONFIG_DEFAULT;
    end else if (write_shape) begin
      ring_config.shape[access_address[3:0]] <= access_write_data;
    end else begin
      ring_config.reissue_limit <= access_write_data[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Committed configuration
  // ---------------------------------------------------------------------------

  // The core loads only this set, at a commit and after a core reset. It
  // changes only while no copy to the core is pending, so the core always
  // samples held data and never an uncommitted write.
  assign commit_start = write_commit
                     && !commit_pending
                     && !copy_request
                     && !reload_request;

  assign committed_clock_enable = reload_load || default_load || commit_start;

  tru_clock_gate u_committed_gate (
    .clk       (ring_clk),
    .enable    (committed_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (reload_load) begin
      committed_config <= core_config;
    end else if (default_load) begin
      committed_config <= tru_pkg::CONFIG_DEFAULT;
    end else begin
      committed_config <= ring_config;
    end
  end

  // ---------------------------------------------------------------------------
  // Commit and load: copy to the core
  // ---------------------------------------------------------------------------

  tru_sync u_load_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (load_request),
    .q     (load_request_sync)
  );

  tru_sync u_copy_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (copy_acknowledge),
    .q     (copy_acknowledge_sync)
  );

  // A ring reset leaves a pending commit standing until the read-back, which
  // cancels it and reports it in the lost bit. The copy request falls with
  // the reset, so the core drops the copy.
  always_ff @(posedge ring_clk) begin
    if (reload_load) begin
      commit_pending <= 1'b0;
    end else if (copy_request && copy_acknowledge_sync) begin
      commit_pending <= 1'b0;
    end else if (commit_start) begin
      commit_pending <= 1'b1;
    end
  end

  // Level handshake. A new request waits for the previous acknowledge to fall.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_request <= 1'b0;
    end else if (copy_request) begin
      copy_request <= !copy_acknowledge_sync;
    end else begin
      copy_request <= (commit_pending || load_request_sync)
                   && !copy_acknowledge_sync
                   && !reload_request;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring reset: read back from the core
  // ---------------------------------------------------------------------------

  // The acknowledge synchronizer keeps running through a ring reset, so the
  // read-back lands while the reset is still held.
  tru_sync u_reload_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (reload_acknowledge),
    .q     (reload_acknowledge_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reload_request <= 1'b1;
    end else if (reload_acknowledge_sync) begin
      reload_request <= 1'b0;
    end
  end

  // Configuration lost
  // The bit has no reset of its own. A read-back from a core that has not
  // loaded since its reset clears it, as after both resets, because a ring
  // reset alone must keep it.
  always_ff @(posedge ring_clk) begin
    if (reload_load) begin
      config_lost <= (core_loaded && (config_lost || commit_pending)) || write_refused;
    end else if (write_refused) begin
      config_lost <= 1'b1;
    end else if (write_control && access_write_data[2]) begin
      config_lost <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot
  // ---------------------------------------------------------------------------

  tru_sync u_snapshot_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  assign snapshot_write = write_control && access_write_data[1];
  assign snapshot_idle  = !snapshot_request && !snapshot_acknowledge_sync;

  // Level handshake, as for the tail fault clear. The request rises only
  // while the previous acknowledge is low, so a SNAPSHOT taken while the last
  // one's acknowledge is still falling waits as pending. One taken while
  // STATUS bit 1 is set is ignored.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_request) begin
      snapshot_request <= !snapshot_acknowledge_sync;
    end else begin
      snapshot_request <= snapshot_idle && (snapshot_pending || snapshot_write);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_idle) begin
      snapshot_pending <= 1'b0;
    end else if (snapshot_write && !snapshot_request) begin
      snapshot_pending <= 1'b1;
    end
  end

  // The held words stay still while the acknowledge is high
  assign count_load = snapshot_request && snapshot_acknowledge_sync;

  assign count_clock_enable = count_load || !ring_rst_n;

  tru_clock_gate u_count_gate (
    .clk       (ring_clk),
    .enable    (count_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!ring_rst_n) begin
      count_register <= '0;
    end else begin
      count_register <= snapshot;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail fault flag: read and clear
  // ---------------------------------------------------------------------------

  tru_sync u_fault_seen_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (fault_seen),
    .q     (fault_seen_sync)
  );

  tru_sync u_clear_fault_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clear_fault_acknowledge),
    .q     (clear_fault_acknowledge_sync)
  );

  assign clear_fault_write = write_control && access_write_data[3];
  assign clear_fault_idle  = !clear_fault_request && !clear_fault_acknowledge_sync;

  // Level handshake, as for the commit. A clear written while one is in
  // flight waits as the one pending clear.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_fault_request <= 1'b0;
    end else if (clear_fault_request) begin
      clear_fault_request <= !clear_fault_acknowledge_sync;
    end else begin
      clear_fault_request <= clear_fault_idle && (clear_fault_pending || clear_fault_write);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      clear_fault_pending <= 1'b0;
    end else if (clear_fault_idle) begin
      clear_fault_pending <= 1'b0;
    end else if (clear_fault_write) begin
      clear_fault_pending <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  tru_config u_config (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .ring_config        (committed_config),
    .copy_request       (copy_request),
    .reload_request     (reload_request),
    .unit_empty         (unit_empty),
    .core_config        (core_config),
    .accept_enable      (accept_enable),
    .copy_acknowledge   (copy_acknowledge),
    .reload_acknowledge (reload_acknowledge),
    .load_request       (load_request),
    .loaded             (core_loaded)
  );

  tru_counters u_counters (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .count_quad           (count_quad),
    .count_pass           (count_pass),
    .count_hits           (count_hits),
    .count_misses         (count_misses),
    .count_reissues       (count_reissues),
    .count_replays        (count_replays),
    .count_conflict_pass  (count_conflict_pass),
    .count_fill           (count_fill),
    .snapshot_request     (snapshot_request),
    .snapshot             (snapshot),
    .snapshot_acknowledge (snapshot_acknowledge)
  );

endmodule
