{
  "top": "fortepiano_chip",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/scan_tie.sv",
    "rtl/resets.sv",
    "rtl/video_in.sv",
    "rtl/pixel_fifo.sv",
    "rtl/line_store.sv",
    "rtl/sine_table.sv",
    "rtl/scan_law.sv",
    "rtl/grid_divider.sv",
    "rtl/position_gen.sv",
    "rtl/resampler.sv",
    "rtl/laser_out.sv",
    "rtl/bw_mul_trunc.sv",
    "rtl/correlator.sv",
    "rtl/loop_filter.sv",
    "rtl/reg_ring.sv",
    "rtl/mbist.sv",
    "rtl/fortepiano_core.sv",
    "rtl/fortepiano_chip.sv"
  ],
  "inc": [],
  "defines": {"FORTEPIANO_LAGS": "8"},
  "clocks": [
    {"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "vid_clk", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fortepiano_tb",
    "files": ["model/*.sv", "tb/*.sv"],
    "inc": ["model"],
    "defines": {"FORTEPIANO_LAGS": "8"},
    "data": [],
    "plusargs": ["+test=workload", "+test=resets",
                 "+test=soft_resets +then=carried_after_miss,settle_text_recommended",
                 "+test=host_fast +then=carried_residual,false_pair_grating_open", "+test=host_slow +then=false_pair_grating,grating_reset_alias",
                 "+test=thirds +then=periodic,grating_hold", "+test=lock +then=lock_band",
                 "+test=paired +then=pair_load,settle_strokes,flat_lines", "+test=mbist +then=loss_rule_off,loss_rule_on",
                 "+test=mbist +fault_bank=5 +fault_profile=0 +fault_profile_address=82 +fault_profile_bit=15",
                 "+test=loop +then=loop_gains_load,settle_text,settle_strokes_rule_off,alias_trusted", "+test=lags +then=track_trust,held_pairing_step,text_rows_step,text_bands_step"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_sample_rate_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
