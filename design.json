{
  "top": "mvpp",
  "files": [
    "rtl/mvpp_pkg.sv",
    "rtl/mvpp.sv",
    "rtl/mvpp_clamp.sv",
    "rtl/mvpp_clock_gate.sv",
    "rtl/mvpp_consistency.sv",
    "rtl/mvpp_egress.sv",
    "rtl/mvpp_ingress.sv",
    "rtl/mvpp_line_buffer.sv",
    "rtl/mvpp_median.sv",
    "rtl/mvpp_median_adder.sv",
    "rtl/mvpp_median_argmin.sv",
    "rtl/mvpp_median_compressor.sv",
    "rtl/mvpp_median_difference.sv",
    "rtl/mvpp_median_distance.sv",
    "rtl/mvpp_median_less.sv",
    "rtl/mvpp_pm_if.sv",
    "rtl/mvpp_smooth.sv",
    "rtl/mvpp_smooth_compressor.sv",
    "rtl/mvpp_smooth_divider.sv",
    "rtl/mvpp_sram_256x256.sv",
    "rtl/mvpp_sram_256x64.sv",
    "rtl/mvpp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "vclk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "pm_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pm_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvpp_tb",
    "files": [
      "model/mvpp_model_pkg.sv",
      "tb/mvpp_bench_ports.sv",
      "tb/mvpp_bench_pkg.sv",
      "tb/mvpp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=short_on +seed=2",
      "+test=short_off +seed=3",
      "+test=game_mode +seed=4",
      "+test=settings +seed=5",
      "+test=heights +seed=6",
      "+test=region_reset +seed=7",
      "+test=resets +seed=8",
      "+test=resets_isolated +seed=9",
      "+test=resets_off +seed=11",
      "+test=protocol +seed=10",
      "+test=reset_pulses +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvpp_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_on.sdc"
    ]
  },
  "goal": {
    "figure": "bench_row_period_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
