rtl/rae_pkg.sv
rtl/rae_clock_gate.sv
rtl/rae_sram_64x256.sv
rtl/rae_sram_256x128.sv
rtl/rae_fifo.sv
rtl/rae_arbiter.sv
rtl/rae_alu.sv
rtl/rae_iot.sv
rtl/rae_pipe.sv
rtl/rae_replay.sv
rtl/rae_tracker.sv
rtl/rae_write_queue.sv
rtl/rae_miss.sv
rtl/rae_invalidate.sv
rtl/rae_slice.sv
rtl/rae_clock_mux.sv
rtl/rae_sync.sv
rtl/rae_hash.sv
rtl/rae_config.sv
rtl/rae_dispatch.sv
rtl/rae_merge.sv
rtl/rae_axi.sv
rtl/rae.sv
