{
  "top": "sre_chip",
  "files": [
    "build/eco1/src/rtl/sre_pkg.sv",
    "build/eco1/src/rtl/sre_async_fifo.sv",
    "build/eco1/src/rtl/sre_band.sv",
    "build/eco1/src/rtl/sre_chip.sv",
    "build/eco1/src/rtl/sre_clock_gate.sv",
    "build/eco1/src/rtl/sre_clock_mux.sv",
    "build/eco1/src/rtl/sre_coord.sv",
    "build/eco1/src/rtl/sre_core.sv",
    "build/eco1/src/rtl/sre_core_regs.sv",
    "build/eco1/src/rtl/sre_engine.sv",
    "build/eco1/src/rtl/sre_fetch.sv",
    "build/eco1/src/rtl/sre_host_rx.sv",
    "build/eco1/src/rtl/sre_idle_ctrl.sv",
    "build/eco1/src/rtl/sre_lane_coord.sv",
    "build/eco1/src/rtl/sre_loader.sv",
    "build/eco1/src/rtl/sre_mod_tx.sv",
    "build/eco1/src/rtl/sre_occ.sv",
    "build/eco1/src/rtl/sre_packer.sv",
    "build/eco1/src/rtl/sre_resample.sv",
    "build/eco1/src/rtl/sre_reset_sync.sv",
    "build/eco1/src/rtl/sre_ring.sv",
    "build/eco1/src/rtl/sre_ring_port.sv",
    "build/eco1/src/rtl/sre_sequencer.sv",
    "build/eco1/src/rtl/sre_sram_1p_512x64.sv",
    "build/eco1/src/rtl/sre_sram_2p_256x32.sv",
    "build/eco1/src/rtl/sre_sram_2p_512x32.sv",
    "build/eco1/src/rtl/sre_sync.sv",
    "build/eco1/src/rtl/sre_warp_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "clk_mod",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_in",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sre_chip_tb",
    "files": [
      "build/eco1/src/tb/sre_tb_pkg.sv",
      "build/eco1/src/tb/sre_tb_if.sv",
      "build/eco1/src/tb/sre_tb_bfm.sv",
      "build/eco1/src/tb/sre_tb_env.sv",
      "build/eco1/src/tb/sre_tb_write_protect.sv",
      "build/eco1/src/tb/sre_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_mod",
      "+test=reset_in",
      "+test=reset_all",
      "+test=overrun_underrun",
      "+test=rows3_edges",
      "+test=band",
      "+test=ring_regs_protect",
      "+test=abut_stress",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sre_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sre_chip_func.sdc",
      "constraints/sre_chip_shift.sdc",
      "constraints/sre_chip_capture.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
