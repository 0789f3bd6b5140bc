rtl/tru_pkg.sv
rtl/tru_front_pkg.sv
rtl/tru_reset_sync.sv
rtl/tru_sync.sv
rtl/tru_clock_gate.sv
rtl/tru_sram_256x32.sv
rtl/tru_sram_256x64.sv
rtl/tru_regfile_64x64.sv
rtl/tru_tile_address.sv
rtl/tru_accept.sv
rtl/tru_region.sv
rtl/tru_key.sv
rtl/tru_bank_xbar.sv
rtl/tru_bank.sv
rtl/tru_return_xbar.sv
rtl/tru_classify.sv
rtl/tru_coarser.sv
rtl/tru_config.sv
rtl/tru_counters.sv
rtl/tru_fault_status.sv
rtl/tru_drain.sv
rtl/tru_fill_buffer.sv
rtl/tru_miss_queue.sv
rtl/tru_miss_sender.sv
rtl/tru_completion.sv
rtl/tru_outcome.sv
rtl/tru_registers.sv
rtl/tru_replay.sv
rtl/tru_replay_scheduler.sv
rtl/tru_resolve.sv
rtl/tru_ring_node.sv
rtl/tru_slot_table.sv
rtl/tru.sv
