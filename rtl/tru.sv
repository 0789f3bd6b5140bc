// =============================================================================
// tru.sv  Texture residency unit top level
// =============================================================================

module tru
  import tru_pkg::*;
  import tru_front_pkg::*;
#(
  parameter int BANKS = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // Request port
  input  logic          req_valid,
  input  logic [255:0]  req_quad,
  output logic          req_ready,

  // Result port
  output logic          res_valid,
  output logic [191:0]  res_quad,
  input  logic          res_ready,

  // Miss port
  output logic          miss_valid,
  output logic [63:0]   miss_data,
  input  logic          miss_credit,

  // Fill port
  input  logic          fill_valid,
  input  logic [127:0]  fill_data,
  output logic          fill_credit,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  // Scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Chains are stitched after placement
  assign scan_out = 8'h00;

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic ring_sync_rst_n;

  tru_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_rst_n)
  );

  tru_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_in  (ring_rst_n),
    .reset_n_out (ring_sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Signals between units
  // ---------------------------------------------------------------------------

  config_t                    core_config;
  logic                       accept_enable;
  logic                       unit_empty;

  logic                       alloc_valid;
  quad_info_t                 alloc_info;
  logic [SLOT_W-1:0]          alloc_slot;
  logic [6:0]                 slots_free;

  logic                       mmu_op_valid;
  mmu_op_t                    mmu_op;
  logic                       mmu_op_ready;
  logic                       mmu_commit_valid;
  mmu_op_t                    mmu_commit;

  logic                       reissue_valid;
  work_t                      reissue_item;
  logic                       reissue_ready;
  logic                       replay_valid;
  work_t                      replay_item;
  logic                       replay_ready;

  logic                       item_valid;
  raw_item_t                  item;
  logic [1:0]                 region_pending;
  logic                       clamp_valid;
  keyed_item_t                clamp_item;
  logic [2:0]                 fifo_count;
  logic                       clearing;
  logic                       region_clear_valid;
  logic [7:0]                 region_clear_address;

  pass_t                      pass;
  bank_op_t                   bank_op;
  pass_t                      pass_address;
  bank_request_t [BANKS-1:0]  bank_request;
  bank_result_t [BANKS-1:0]   bank_result;
  pass_early_t                pass_early;
  pass_result_t               pass_result;

  logic                       slot_write_enable;
  logic [5:0]                 slot_write_slot;
  logic [3:0]                 slot_write_lanes;
  logic [191:0]               slot_write_data;
  logic                       slot_read_enable;
  logic [5:0]                 slot_read_slot;
  logic [191:0]               slot_read_data;

  logic                       count_quad;
  logic                       count_pass;
  logic                       count_conflict_pass;
  logic [2:0]                 count_hits;
  logic [2:0]                 count_misses;
  logic [2:0]                 count_reissues;
  logic [2:0]                 count_replays;
  logic                       count_fill;

  lane_result_t [LANES-1:0]   result_lanes;
  logic                       result_fault;
  logic                       fault_seen;
  logic                       clear_fault_request;
  logic                       clear_fault_acknowledge;

  // ---------------------------------------------------------------------------
  // Accept
  // ---------------------------------------------------------------------------

  tru_accept u_accept (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .accept_enable  (accept_enable),
    .clearing       (clearing),
    .req_valid      (req_valid),
    .req_quad       (req_quad),
    .req_ready      (req_ready),
    .alloc_valid    (alloc_valid),
    .alloc_info     (alloc_info),
    .alloc_slot     (alloc_slot),
    .slots_free     (slots_free),
    .mmu_op_valid   (mmu_op_valid),
    .mmu_op         (mmu_op),
    .mmu_op_ready   (mmu_op_ready),
    .region_pending (region_pending),
    .fifo_count     (fifo_count),
    .item_valid     (item_valid),
    .item           (item),
    .count_quad     (count_quad)
  );

  // ---------------------------------------------------------------------------
  // Region and clamp
  // ---------------------------------------------------------------------------

  tru_region u_region (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .shape_table    (core_config.shape),
    .item_valid     (item_valid),
    .item           (item),
    .clear_valid    (region_clear_valid),
    .clear_address  (region_clear_address),
    .clamp_valid    (clamp_valid),
    .clamp_item     (clamp_item),
    .region_pending (region_pending)
  );

  // ---------------------------------------------------------------------------
  // Key stage and issue slot
  // ---------------------------------------------------------------------------

  tru_key #(
    .BANKS (BANKS)
  ) u_key (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .shape_table         (core_config.shape),
    .clamp_valid         (clamp_valid),
    .clamp_item          (clamp_item),
    .fifo_count          (fifo_count),
    .reissue_valid       (reissue_valid),
    .reissue_item        (reissue_item),
    .reissue_ready       (reissue_ready),
    .replay_valid        (replay_valid),
    .replay_item         (replay_item),
    .replay_ready        (replay_ready),
    .pass                (pass),
    .bank_op             (bank_op),
    .mmu_commit_valid    (mmu_commit_valid),
    .mmu_commit          (mmu_commit),
    .clearing            (clearing),
    .region_clear_valid  (region_clear_valid),
    .region_clear_address (region_clear_address),
    .count_pass          (count_pass),
    .count_conflict_pass (count_conflict_pass)
  );

  // ---------------------------------------------------------------------------
  // Request crossbar
  // ---------------------------------------------------------------------------

  tru_bank_xbar #(
    .BANKS (BANKS)
  ) u_bank_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pass         (pass),
    .bank_op      (bank_op),
    .bank_request (bank_request),
    .pass_address (pass_address)
  );

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_bank
    logic [7:0]   address;
    logic         tag_enable;
    logic         tag_write;
    logic [63:0]  tag_write_data;
    logic [63:0]  tag_read_data;
    logic         data_enable;
    logic         data_write;
    logic [63:0]  data_write_data;
    logic [63:0]  data_read_data;

    tru_sram_256x64 u_tag_ram (
      .clk        (clk),
      .enable     (tag_enable),
      .write      (tag_write),
      .address    (address),
      .write_data (tag_write_data),
      .read_data  (tag_read_data)
    );

    tru_sram_256x64 u_data_ram (
      .clk        (clk),
      .enable     (data_enable),
      .write      (data_write),
      .address    (address),
      .write_data (data_write_data),
      .read_data  (data_read_data)
    );

    tru_bank u_control (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .request         (bank_request[bank]),
      .address         (address),
      .tag_enable      (tag_enable),
      .tag_write       (tag_write),
      .tag_write_data  (tag_write_data),
      .tag_read_data   (tag_read_data),
      .data_enable     (data_enable),
      .data_write      (data_write),
      .data_write_data (data_write_data),
      .data_read_data  (data_read_data),
      .result          (bank_result[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Return crossbar
  // ---------------------------------------------------------------------------

  tru_return_xbar #(
    .BANKS (BANKS)
  ) u_return_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pass_address (pass_address),
    .bank_result  (bank_result),
    .pass_early   (pass_early),
    .pass_result  (pass_result)
  );

  // ---------------------------------------------------------------------------
  // Classify, miss queue, slots and result port
  // ---------------------------------------------------------------------------

  tru_resolve u_resolve (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .reissue_limit     (core_config.reissue_limit),
    .alloc_valid       (alloc_valid),
    .alloc_info        (alloc_info),
    .alloc_slot        (alloc_slot),
    .slots_free        (slots_free),
    .unit_empty        (unit_empty),
    .pass_early        (pass_early),
    .pass_result       (pass_result),
    .reissue_valid     (reissue_valid),
    .reissue_item      (reissue_item),
    .reissue_ready     (reissue_ready),
    .replay_valid      (replay_valid),
    .replay_item       (replay_item),
    .replay_ready      (replay_ready),
    .mmu_op_valid      (mmu_op_valid),
    .mmu_op            (mmu_op),
    .mmu_op_ready      (mmu_op_ready),
    .mmu_commit_valid  (mmu_commit_valid),
    .mmu_commit        (mmu_commit),
    .slot_write_enable (slot_write_enable),
    .slot_write_slot   (slot_write_slot),
    .slot_write_lanes  (slot_write_lanes),
    .slot_write_data   (slot_write_data),
    .slot_read_enable  (slot_read_enable),
    .slot_read_slot    (slot_read_slot),
    .slot_read_data    (slot_read_data),
    .res_valid         (res_valid),
    .res_quad          (res_quad),
    .res_ready         (res_ready),
    .miss_valid        (miss_valid),
    .miss_data         (miss_data),
    .miss_credit       (miss_credit),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_credit       (fill_credit),
    .count_hits        (count_hits),
    .count_misses      (count_misses),
    .count_reissues    (count_reissues),
    .count_replays     (count_replays),
    .count_fill        (count_fill)
  );

  // ---------------------------------------------------------------------------
  // Replay buffer
  // ---------------------------------------------------------------------------

  tru_replay u_replay (
    .clk          (clk),
    .write_enable (slot_write_enable),
    .write_slot   (slot_write_slot),
    .write_lanes  (slot_write_lanes),
    .write_data   (slot_write_data),
    .read_enable  (slot_read_enable),
    .read_slot    (slot_read_slot),
    .read_data    (slot_read_data)
  );

  // ---------------------------------------------------------------------------
  // Register ring, configuration copy and counters
  // ---------------------------------------------------------------------------

  tru_registers u_registers (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_sync_rst_n),
    .scan_en             (scan_en),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .core_config         (core_config),
    .accept_enable       (accept_enable),
    .unit_empty          (unit_empty),
    .count_quad          (count_quad),
    .count_pass          (count_pass),
    .count_conflict_pass (count_conflict_pass),
    .count_hits          (count_hits),
    .count_misses        (count_misses),
    .count_reissues      (count_reissues),
    .count_replays       (count_replays),
    .count_fill              (count_fill),
    .fault_seen              (fault_seen),
    .clear_fault_request     (clear_fault_request),
    .clear_fault_acknowledge (clear_fault_acknowledge)
  );

  // ---------------------------------------------------------------------------
  // Tail fault flag
  // ---------------------------------------------------------------------------

  assign result_lanes = res_quad;

  always_comb begin
    result_fault = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (result_lanes[lane].status == STATUS_FAULT) begin
        result_fault = 1'b1;
      end
    end
    result_fault = result_fault && res_valid && res_ready;
  end

  tru_fault_status u_fault_status (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .result_fault      (result_fault),
    .clear_request     (clear_fault_request),
    .clear_acknowledge (clear_fault_acknowledge),
    .fault_seen        (fault_seen)
  );

endmodule
