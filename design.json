{
  "top": "ajuga_trk",
  "files": [
    "rtl/ajuga_pkg.sv",
    "rtl/ajuga_accumulator_bank.sv",
    "rtl/ajuga_bit_window.sv",
    "rtl/ajuga_clock_gate.sv",
    "rtl/ajuga_code_discriminator.sv",
    "rtl/ajuga_code_mem.sv",
    "rtl/ajuga_code_window.sv",
    "rtl/ajuga_cordic.sv",
    "rtl/ajuga_corr_datapath.sv",
    "rtl/ajuga_csr.sv",
    "rtl/ajuga_dump_buffer.sv",
    "rtl/ajuga_dump_streamer.sv",
    "rtl/ajuga_engine.sv",
    "rtl/ajuga_lane.sv",
    "rtl/ajuga_loop.sv",
    "rtl/ajuga_loop_queue.sv",
    "rtl/ajuga_multiplier.sv",
    "rtl/ajuga_nco.sv",
    "rtl/ajuga_port.sv",
    "rtl/ajuga_replica.sv",
    "rtl/ajuga_reset.sv",
    "rtl/ajuga_round_robin.sv",
    "rtl/ajuga_sample_buffer.sv",
    "rtl/ajuga_scheduler.sv",
    "rtl/ajuga_sram.sv",
    "rtl/ajuga_state_ctrl.sv",
    "rtl/ajuga_sync.sv",
    "rtl/ajuga_tap_tree.sv",
    "rtl/ajuga_trk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "port_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "port_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ajuga_trk_tb",
    "files": [
      "model/ajuga_model_pkg.sv",
      "tb/ajuga_tb_pkg.sv",
      "tb/ajuga_trk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=turns",
      "+test=single",
      "+test=staged +seed=1",
      "+test=staged +seed=2",
      "+test=backpressure",
      "+test=park",
      "+test=long",
      "+test=resets",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ajuga_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "die_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
