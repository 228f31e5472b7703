{
  "top": "prach_detector",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/register_slice.sv",
    "rtl/status_counter.sv",
    "rtl/event_transfer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/tone_ingress.sv",
    "rtl/tone_buffer.sv",
    "rtl/root_sequencer.sv",
    "rtl/zc_table.sv",
    "rtl/zc_generator.sv",
    "rtl/tone_multiplier.sv",
    "rtl/correlator.sv",
    "rtl/twiddle_rom.sv",
    "rtl/carry_save_adder.sv",
    "rtl/carry_save_tree.sv",
    "rtl/prefix_join.sv",
    "rtl/prefix_adder.sv",
    "rtl/booth_multiplier.sv",
    "rtl/complex_multiplier.sv",
    "rtl/radix4_butterfly.sv",
    "rtl/bank_set.sv",
    "rtl/transform.sv",
    "rtl/bin_power.sv",
    "rtl/profile_store.sv",
    "rtl/set_accumulator.sv",
    "rtl/floor_divider.sv",
    "rtl/reciprocal.sv",
    "rtl/noise_estimator.sv",
    "rtl/combiner.sv",
    "rtl/window_tracker.sv",
    "rtl/cfar_detector.sv",
    "rtl/result_egress.sv",
    "rtl/axil_regs.sv",
    "rtl/prach_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prach_detector_tb",
    "files": [
      "tb/prach_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=noise",
      "+test=backpressure +ready=stall",
      "+test=random_ready +ready=random +gaps +seed=3",
      "+test=ctx_rewrite",
      "+test=malformed +gaps +seed=5",
      "+test=clk_reset",
      "+test=floors",
      "+test=noise_map +ready=random +seed=11",
      "+test=nr_standard",
      "+test=reset_edges"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_root_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}