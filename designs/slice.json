{
  "top": "slice",
  "files": [
    "rtl/common/streamer_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/slice/bank_reader.sv",
    "rtl/slice/window_aligner.sv",
    "rtl/slice/block_decoder.sv",
    "rtl/slice/field_accumulators.sv",
    "rtl/slice/output_stage.sv",
    "rtl/slice/slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "streamer_tb",
    "files": [
      "rtl/common/sync_2ff.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/top/flip_port.sv",
      "rtl/top/pointer_table.sv",
      "rtl/top/broadcast.sv",
      "rtl/top/load_port.sv",
      "rtl/top/field_merge.sv",
      "rtl/top/core_control.sv",
      "rtl/top/ahb_regs.sv",
      "rtl/top/fabric_core_bridge.sv",
      "rtl/top/streamer.sv",
      "tb/streamer_model_pkg.sv",
      "tb/streamer_tb.sv"
    ],
    "inc": [],
    "data": null,
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=run_switch",
      "+test=run_phase",
      "+test=clear",
      "+test=core_reset_load",
      "+test=fabric_reset",
      "+test=core_reset_flip",
      "+test=limits",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/streamer_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/slice.sdc"]},
  "goal": {"figure": "power_mw", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
