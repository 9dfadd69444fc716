{
  "top": "esm_sampler",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_256x32.v",
    "rtl/sram_1p_256x64.v",
    "rtl/input_register.v",
    "rtl/lane_front_end.v",
    "rtl/front_end.v",
    "rtl/lms_loop.v",
    "rtl/skew_loop.v",
    "rtl/output_register.v",
    "rtl/histogram_lane.v",
    "rtl/window_controller.v",
    "rtl/histogram_bank.v",
    "rtl/snapshot_buffer.v",
    "rtl/esm_tile.v",
    "rtl/register_port.v",
    "rtl/register_bank.v",
    "rtl/clock_control.v",
    "rtl/esm_sampler.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "esm_tb",
    "files": [
      "model/esm_model_pkg.sv",
      "tb/esm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=gaps",
      "+test=forwarding",
      "+test=resets_traffic",
      "+test=resets_minimum +verilator+rand+reset+2 +verilator+seed+7",
      "+test=resets_sweep",
      "+test=overrun",
      "+test=snapshot",
      "+test=lms",
      "+test=skew",
      "+test=registers +verilator+rand+reset+0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/esm_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "esm_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/esm_sampler/config.mk",
    "sdc": [
      "constraints/esm_sampler.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
