{
  "top": "fortepiano_chip",
  "files": [
    "build/eco1/src/rtl/sram_512x32.sv",
    "build/eco1/src/rtl/sram_256x32.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/reset_mux.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/scan_tie.sv",
    "build/eco1/src/rtl/resets.sv",
    "build/eco1/src/rtl/video_in.sv",
    "build/eco1/src/rtl/pixel_fifo.sv",
    "build/eco1/src/rtl/line_store.sv",
    "build/eco1/src/rtl/sine_table.sv",
    "build/eco1/src/rtl/scan_law.sv",
    "build/eco1/src/rtl/grid_divider.sv",
    "build/eco1/src/rtl/position_gen.sv",
    "build/eco1/src/rtl/resampler.sv",
    "build/eco1/src/rtl/laser_out.sv",
    "build/eco1/src/rtl/bw_mul_trunc.sv",
    "build/eco1/src/rtl/correlator.sv",
    "build/eco1/src/rtl/loop_filter.sv",
    "build/eco1/src/rtl/reg_ring.sv",
    "build/eco1/src/rtl/mbist.sv",
    "build/eco1/src/rtl/fortepiano_core.sv",
    "build/eco1/src/rtl/fortepiano_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "vid_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "fortepiano_tb",
    "files": [
      "build/eco1/src/model/*.sv",
      "build/eco1/src/tb/*.sv"
    ],
    "inc": [
      "build/eco1/src/model"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=soft_resets",
      "+test=host_fast",
      "+test=host_slow",
      "+test=thirds",
      "+test=lock",
      "+test=paired +then=pair_load",
      "+test=mbist",
      "+test=mbist +fault_bank=5 +fault_profile=0 +fault_profile_address=82 +fault_profile_bit=15",
      "+test=loop +then=loop_gains_load",
      "+test=lags"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}