{
  "top": "yacuiba_ofe",
  "files": [
    "rtl/common/*.sv",
    "rtl/tile/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "sensor_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "axil_clk", "period_ns": 17.02, "target_ns": 17.02}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "sensor_rst_n", "active": "low", "sync": true},
    {"port": "axil_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "yacuiba_ofe_tb",
    "files": ["tb/yacuiba_ofe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=match", "+test=halo", "+test=burst", "+test=backpressure", "+test=rotation", "+test=adaptive", "+test=texture", "+test=statistics", "+test=axil", "+test=reset_alone", "+test=reset_fifo"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "ofe_tile"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/physical.mk",
    "sdc": ["constraints/yacuiba_ofe/func.sdc"]
  },
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
