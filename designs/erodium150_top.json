{
  "top": "erodium_top",
  "files": [
    "rtl/erodium_pkg.sv",
    "rtl/erodium_clock_gate.sv",
    "rtl/erodium_gated_register.sv",
    "rtl/erodium_shift_saturate.sv",
    "rtl/erodium_sine_rom.sv",
    "rtl/erodium_nco.sv",
    "rtl/erodium_mixer.sv",
    "rtl/erodium_integrator.sv",
    "rtl/erodium_discriminator.sv",
    "rtl/erodium_result_stream.sv",
    "rtl/erodium_sweep_capture.sv",
    "rtl/erodium_channel_control.sv",
    "rtl/erodium_metal_rev.sv",
    "rtl/erodium_channel_regs.sv",
    "rtl/erodium_fit.sv",
    "rtl/erodium_sram_256x32.sv",
    "rtl/erodium_channel.sv",
    "rtl/erodium_clock_mux.sv",
    "rtl/erodium_sync.sv",
    "rtl/erodium_reset_sync.sv",
    "rtl/erodium_clocks.sv",
    "rtl/erodium_ahb_slave.sv",
    "rtl/erodium_bus_bridge.sv",
    "rtl/erodium_regs.sv",
    "rtl/erodium_shot_sequencer.sv",
    "rtl/erodium_sram_512x64.sv",
    "rtl/erodium_result_buffer.sv",
    "rtl/erodium_statistics.sv",
    "rtl/erodium_dac_interface.sv",
    "rtl/erodium_top.sv"
  ],
  "inc": [],
  "defines": {
    "ERODIUM_GRADE150": "1",
    "ERODIUM_PORT_FIX": "1"
  },
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "erodium_tb",
    "files": [
      "tb/erodium_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=shots",
      "+test=fit",
      "+test=sweep",
      "+test=reset_smp",
      "+test=reset_ahb",
      "+test=bus",
      "+test=queues",
      "+test=sweep_end",
      "+test=gate_codes",
      "+test=round_resets"
    ],
    "defines": {
      "ERODIUM_GRADE150": "1",
      "ERODIUM_PORT_FIX": "1"
    }
  },
  "spec": "doc/interface.rst",
  "model": "model/erodium_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "erodium_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/erodium150_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
