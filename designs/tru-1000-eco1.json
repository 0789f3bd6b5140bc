{
  "top": "tru",
  "files": [
    "build/eco1/rtl/tru_pkg.sv",
    "build/eco1/rtl/tru_front_pkg.sv",
    "build/eco1/rtl/tru_reset_sync.sv",
    "build/eco1/rtl/tru_sync.sv",
    "build/eco1/rtl/tru_clock_gate.sv",
    "build/eco1/rtl/tru_sram_256x32.sv",
    "build/eco1/rtl/tru_sram_256x64.sv",
    "build/eco1/rtl/tru_regfile_64x64.sv",
    "build/eco1/rtl/tru_tile_address.sv",
    "build/eco1/rtl/tru_accept.sv",
    "build/eco1/rtl/tru_region.sv",
    "build/eco1/rtl/tru_key.sv",
    "build/eco1/rtl/tru_bank_xbar.sv",
    "build/eco1/rtl/tru_bank.sv",
    "build/eco1/rtl/tru_return_xbar.sv",
    "build/eco1/rtl/tru_classify.sv",
    "build/eco1/rtl/tru_coarser.sv",
    "build/eco1/rtl/tru_config.sv",
    "build/eco1/rtl/tru_counters.sv",
    "build/eco1/rtl/tru_fault_status.sv",
    "build/eco1/rtl/tru_drain.sv",
    "build/eco1/rtl/tru_fill_buffer.sv",
    "build/eco1/rtl/tru_miss_queue.sv",
    "build/eco1/rtl/tru_miss_sender.sv",
    "build/eco1/rtl/tru_completion.sv",
    "build/eco1/rtl/tru_outcome.sv",
    "build/eco1/rtl/tru_registers.sv",
    "build/eco1/rtl/tru_replay.sv",
    "build/eco1/rtl/tru_replay_scheduler.sv",
    "build/eco1/rtl/tru_resolve.sv",
    "build/eco1/rtl/tru_ring_node.sv",
    "build/eco1/rtl/tru_slot_table.sv",
    "build/eco1/rtl/tru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco1/tb/tru_tb_pkg.sv",
      "build/eco1/tb/tru_tb_model.sv",
      "build/eco1/tb/tru_tb_mmu.sv",
      "build/eco1/tb/tru_tb_source.sv",
      "build/eco1/tb/tru_tb_sink.sv",
      "build/eco1/tb/tru_tb_ring.sv",
      "build/eco1/tb/tru_tb_monitor.sv",
      "build/eco1/tb/tru_tb.sv"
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
  "model": "build/eco1/model/tru_model.py",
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
