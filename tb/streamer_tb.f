rtl/common/streamer_pkg.sv
rtl/common/clock_gate.sv
rtl/common/sync_2ff.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x64.sv
rtl/slice/bank_reader.sv
rtl/slice/window_aligner.sv
rtl/slice/block_decoder.sv
rtl/slice/field_accumulators.sv
rtl/slice/output_stage.sv
rtl/slice/slice.sv
rtl/top/flip_port.sv
rtl/top/pointer_table.sv
rtl/top/broadcast.sv
rtl/top/load_port.sv
rtl/top/field_merge.sv
rtl/top/core_control.sv
rtl/top/ahb_regs.sv
rtl/top/fabric_core_bridge.sv
rtl/top/streamer.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/icg_cell.sv
tb/models/and2_cell.sv
tb/streamer_model_pkg.sv
tb/streamer_tb.sv
