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
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "cfg_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": null},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
