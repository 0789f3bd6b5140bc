// =============================================================================
// tru_resolve_replay.sv  Resolve unit with its replay buffer
// =============================================================================

module tru_resolve_replay
  import tru_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [2:0]          reissue_limit,

  input  logic                alloc_valid,
  input  quad_info_t          alloc_info,
  output logic [5:0]          alloc_slot,
  output logic [6:0]          slots_free,
  output logic                unit_empty,

  input  pass_early_t         pass_early,
  input  pass_result_t        pass_result,

  output logic                reissue_valid,
  output work_t               reissue_item,
  input  logic                reissue_ready,
  output logic                replay_valid,
  output work_t               replay_item,
  input  logic                replay_ready,

  output logic                mmu_op_valid,
  output mmu_op_t             mmu_op,
  input  logic                mmu_op_ready,
  input  logic                mmu_commit_valid,
  input  mmu_op_t             mmu_commit,

  output logic                res_valid,
  output logic [191:0]        res_quad,
  input  logic                res_ready,
  output logic                miss_valid,
  output logic [63:0]         miss_data,
  input  logic                miss_credit,
  input  logic                fill_valid,
  input  logic [127:0]        fill_data,
  output logic                fill_credit,

  output logic [2:0]          count_hits,
  output logic [2:0]          count_misses,
  output logic [2:0]          count_reissues,
  output logic [2:0]          count_replays,
  output logic                count_fill
);

  // ---------------------------------------------------------------------------
  // Replay buffer port
  // ---------------------------------------------------------------------------

  logic         slot_write_enable;
  logic [5:0]   slot_write_slot;
  logic [3:0]   slot_write_lanes;
  logic [191:0] slot_write_data;
  logic         slot_read_enable;
  logic [5:0]   slot_read_slot;
  logic [191:0] slot_read_data;

  // ---------------------------------------------------------------------------
  // Resolve unit
  // ---------------------------------------------------------------------------

  tru_resolve u_resolve (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .reissue_limit     (reissue_limit),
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

endmodule
