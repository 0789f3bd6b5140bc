{
  "top": "tru",
  "files": [
    "rtl/tru_pkg.sv",
    "rtl/tru_front_pkg.sv",
    "rtl/tru_reset_sync.sv",
    "rtl/tru_sync.sv",
    "rtl/tru_clock_gate.sv",
    "rtl/tru_sram_256x32.sv",
    "rtl/tru_sram_256x64.sv",
    "rtl/tru_regfile_64x64.sv",
    "rtl/tru_tile_address.sv",
    "rtl/tru_accept.sv",
    "rtl/tru_region.sv",
    "rtl/tru_key.sv",
    "rtl/tru_bank_xbar.sv",
    "rtl/tru_bank.sv",
    "rtl/tru_return_xbar.sv",
    "rtl/tru_classify.sv",
    "rtl/tru_coarser.sv",
    "rtl/tru_config.sv",
    "rtl/tru_counters.sv",
    "rtl/tru_fault_status.sv",
    "rtl/tru_drain.sv",
    "rtl/tru_fill_buffer.sv",
    "rtl/tru_miss_queue.sv",
    "rtl/tru_miss_sender.sv",
    "rtl/tru_completion.sv",
    "rtl/tru_outcome.sv",
    "rtl/tru_registers.sv",
    "rtl/tru_replay.sv",
    "rtl/tru_replay_scheduler.sv",
    "rtl/tru_resolve.sv",
    "rtl/tru_ring_node.sv",
    "rtl/tru_slot_table.sv",
    "rtl/tru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tru_tb",
    "files": [
      "tb/tru_tb_pkg.sv",
      "tb/tru_tb_model.sv",
      "tb/tru_tb_mmu.sv",
      "tb/tru_tb_source.sv",
      "tb/tru_tb_sink.sv",
      "tb/tru_tb_ring.sv",
      "tb/tru_tb_monitor.sv",
      "tb/tru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +tail_fault",
      "+test=random +seed=1",
      "+test=reissue +seed=2",
      "+test=invalidate +seed=3",
      "+test=queue_full +seed=4",
      "+test=fill_race +seed=5",
      "+test=ring +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_reset +seed=8",
      "+test=queue_head +seed=9",
      "+test=stale +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tru_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
