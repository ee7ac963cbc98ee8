{
  "top": "astoria_tae",
  "files": [
    "build/eco/src/rtl/tae_sync.sv",
    "build/eco/src/rtl/tae_reset_sync.sv",
    "build/eco/src/rtl/tae_clock_gate.sv",
    "build/eco/src/rtl/tae_test_clock_mux.sv",
    "build/eco/src/rtl/tae_clock_mux.sv",
    "build/eco/src/rtl/tae_sram.sv",
    "build/eco/src/rtl/tae_buffers.sv",
    "build/eco/src/rtl/tae_twiddle_rom.sv",
    "build/eco/src/rtl/tae_butterfly.sv",
    "build/eco/src/rtl/tae_fft.sv",
    "build/eco/src/rtl/tae_correlator.sv",
    "build/eco/src/rtl/tae_detector.sv",
    "build/eco/src/rtl/tae_sequencer.sv",
    "build/eco/src/rtl/tae_capture.sv",
    "build/eco/src/rtl/tae_ring_node.sv",
    "build/eco/src/rtl/tae_registers.sv",
    "build/eco/src/rtl/astoria_tae.sv"
  ],
  "inc": ["build/eco/src/rtl"],
  "clocks": [
    {"port": "clk_hi", "period_ns": 0.678, "target_ns": 0.678},
    {"port": "clk_lo", "period_ns": 1.356, "target_ns": 1.356},
    {"port": "dfe_clk", "period_ns": 8.138, "target_ns": 8.138},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_reset_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dfe_reset_n", "active": "low", "sync": false},
    {"port": "ring_reset_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_astoria_tae",
    "files": ["build/eco/src/tb/tb_astoria_tae_pkg.sv", "build/eco/src/tb/tb_ring_agent.sv", "build/eco/src/tb/tb_astoria_tae.sv"],
    "inc": [],
    "data": ["build/eco/src/tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=mode_b", "+test=offset_bin", "+test=symbol0", "+test=strobe_late",
                 "+test=clock_switch", "+test=core_reset", "+test=dfe_reset", "+test=ring_reset",
                 "+test=ring_collision", "+test=ready_low", "+test=early_path"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tae_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": null},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
