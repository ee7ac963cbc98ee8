{
  "top": "astoria_tae",
  "files": [
    "rtl/tae_sync.sv",
    "rtl/tae_reset_sync.sv",
    "rtl/tae_clock_gate.sv",
    "rtl/tae_ready_gate.sv",
    "rtl/tae_test_clock_mux.sv",
    "rtl/tae_clock_mux.sv",
    "rtl/tae_sram.sv",
    "rtl/tae_buffers.sv",
    "rtl/tae_twiddle_rom.sv",
    "rtl/tae_butterfly.sv",
    "rtl/tae_fft.sv",
    "rtl/tae_correlator.sv",
    "rtl/tae_detector.sv",
    "rtl/tae_sequencer.sv",
    "rtl/tae_capture.sv",
    "rtl/tae_ring_node.sv",
    "rtl/tae_registers.sv",
    "rtl/astoria_tae.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_hi",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "clk_lo",
      "period_ns": 1.356,
      "target_ns": 1.356
    },
    {
      "port": "dfe_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dfe_reset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_astoria_tae",
    "files": [
      "tb/tb_astoria_tae_pkg.sv",
      "tb/tb_ring_agent.sv",
      "tb/tb_astoria_tae.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 38,
    "plusargs": [
      "+test=workload +cases=tests/cases/u2",
      "+test=mode_b +cases=tests/cases/u2",
      "+test=offset_bin +cases=tests/cases/u2",
      "+test=symbol0 +cases=tests/cases/u2",
      "+test=strobe_late +cases=tests/cases/u2",
      "+test=clock_switch +cases=tests/cases/u2",
      "+test=core_reset +cases=tests/cases/u2",
      "+test=dfe_reset +cases=tests/cases/u2",
      "+test=ring_reset +cases=tests/cases/u2",
      "+test=ring_collision +cases=tests/cases/u2",
      "+test=ready_low +cases=tests/cases/u2",
      "+test=early_path +cases=tests/cases/u2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tae_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": null
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": {
    "BUTTERFLY_UNITS": 2
  }
}
