{
  "top": "gfec",
  "files": [
    "rtl/gfec_pkg.sv",
    "rtl/gfec_sync.sv",
    "rtl/gfec_reset_sync.sv",
    "rtl/gfec_clock_gate.sv",
    "rtl/gfec_clock_mux.sv",
    "rtl/gfec_sram_64x64.sv",
    "rtl/gfec_sram_512x32.sv",
    "rtl/gfec_pad_in.sv",
    "rtl/gfec_pad_out.sv",
    "rtl/gfec_pad_supply_vdd.sv",
    "rtl/gfec_pad_supply_vss.sv",
    "rtl/gfec_pad_supply_iovdd.sv",
    "rtl/gfec_pad_supply_iovss.sv",
    "rtl/gfec_mbist_collar.sv",
    "rtl/gfec_mbist_ctrl.sv",
    "rtl/gfec_word_timer.sv",
    "rtl/gfec_rx_front.sv",
    "rtl/gfec_frame_timing.sv",
    "rtl/gfec_delay_estimator.sv",
    "rtl/gfec_delay_line.sv",
    "rtl/gfec_fir_lane.sv",
    "rtl/gfec_fir_sum.sv",
    "rtl/gfec_tap_update.sv",
    "rtl/gfec_tx_stage.sv",
    "rtl/gfec_spi_target.sv",
    "rtl/gfec_regs.sv",
    "rtl/gfec_core.sv",
    "rtl/gfec_boundary_cell.sv",
    "rtl/gfec_tap.sv",
    "rtl/gfec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.72,
      "target_ns": 8.72
    },
    {
      "port": "spi_sck",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "jtag_trst_n",
      "active": "low"
    },
    {
      "port": "spi_cs_n",
      "active": "high"
    }
  ],
  "bench": {
    "top": "gfec_tb",
    "files": [
      "tb/gfec_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=converge +samples=6400",
      "+test=estimator",
      "+test=dchange +samples=14200",
      "+test=saturation +samples=4500",
      "+test=resets",
      "+test=spi",
      "+test=mbist",
      "+test=boundary",
      "+test=review +samples=7350",
      "+test=mute"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gfec_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/gfec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 56
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
