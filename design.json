{
  "top": "roc_chip",
  "files": [
    "rtl/roc_clock_gate.sv",
    "rtl/roc_clock_mux.sv",
    "rtl/roc_sync.sv",
    "rtl/roc_reset_sync.sv",
    "rtl/roc_sram_1024x64.sv",
    "rtl/roc_sram_256x32.sv",
    "rtl/roc_mbist_collar.sv",
    "rtl/roc_clocks.sv",
    "rtl/roc_lane_rx.sv",
    "rtl/roc_band_sel.sv",
    "rtl/roc_corr.sv",
    "rtl/roc_dt_table.sv",
    "rtl/roc_gain_table.sv",
    "rtl/roc_frame_buf.sv",
    "rtl/roc_packer.sv",
    "rtl/roc_timing.sv",
    "rtl/roc_ring_node.sv",
    "rtl/roc_regs.sv",
    "rtl/roc_mbist.sv",
    "rtl/roc_core.sv",
    "rtl/roc_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.708,
      "target_ns": 9.708
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "roc_tb",
    "files": [
      "tb/roc_tb_pkg.sv",
      "tb/roc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/corr_cases.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=throughput +seed=2",
      "+test=idle +seed=3",
      "+test=partial +seed=4",
      "+test=resets +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=core_reset +seed=7",
      "+test=ring_tables,collision +seed=8",
      "+test=mbist +seed=9",
      "+test=errors,init_count +seed=10",
      "+test=test_mode,generation_wait +seed=11",
      "+test=error_mask,overflow_frames +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/roc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/roc_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
