{
  "top": "dem_top",
  "files": [
    "rtl/dem_pkg.sv",
    "rtl/dem_clock_gate.sv",
    "rtl/dem_tile_input.sv",
    "rtl/dem_encoder.sv",
    "rtl/dem_lfsr_bank.sv",
    "rtl/dem_split_subtree.sv",
    "rtl/dem_randomizer_tree.sv",
    "rtl/dem_randomizer.sv",
    "rtl/dem_selection_register.sv",
    "rtl/dem_snapshot_queue.sv",
    "rtl/dem_correlation_bank.sv",
    "rtl/dem_tile.sv",
    "rtl/dem_sync2.sv",
    "rtl/dem_reset_sync.sv",
    "rtl/dem_reset_tree.sv",
    "rtl/dem_in_regs.sv",
    "rtl/dem_out_regs.sv",
    "rtl/dem_sched.sv",
    "rtl/dem_residual.sv",
    "rtl/dem_engine.sv",
    "rtl/dem_sram.sv",
    "rtl/dem_event_counter.sv",
    "rtl/dem_fb_monitor.sv",
    "rtl/dem_regs.sv",
    "rtl/dem_ahb_slave.sv",
    "rtl/dem_ahb_xing.sv",
    "rtl/dem_mbist.sv",
    "rtl/dem_tap.sv",
    "rtl/dem_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dac_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "dac_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dem_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/dem_model_pkg.sv",
      "tb/dem_ahb_master.sv",
      "tb/dem_jtag_driver.sv",
      "tb/dem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_dac",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=roundtrip_max",
      "+test=roundtrip_late",
      "+test=fb_errors",
      "+test=regs",
      "+test=mbist +period_ns=4.0 +sram_stuck_bit=5 +sram_stuck_ram=2",
      "+test=dem_off",
      "+test=fb_observe +period_ns=0.5",
      "+test=zero_sums"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/dem_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "dem_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dem_top/config.mk",
    "sdc": [
      "constraints/dem_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
