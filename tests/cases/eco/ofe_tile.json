{
  "top": "ofe_tile",
  "files": [
    "rtl/common/ofe_clock_gate.sv",
    "rtl/common/ofe_slice_ram.sv",
    "rtl/tile/ofe_tile.sv",
    "rtl/tile/tile_block_fetcher.sv",
    "rtl/tile/tile_hamming_array.sv",
    "rtl/tile/tile_hamming_cell.sv",
    "rtl/tile/tile_input_queue.sv",
    "rtl/tile/tile_match_engine.sv",
    "rtl/tile/tile_output_queue.sv",
    "rtl/tile/tile_scale_minimum.sv",
    "rtl/tile/tile_selector.sv",
    "rtl/tile/tile_slice_channel.sv",
    "rtl/tile/tile_slice_roles.sv",
    "rtl/tile/tile_slice_writer.sv",
    "tests/cases/eco/ofe_tile/tile_statistics.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "yacuiba_ofe_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/common/ofe_fifo_ram.sv",
      "rtl/common/ofe_*sync.sv",
      "rtl/common/ofe_revision.sv",
      "rtl/top/*.sv",
      "tb/yacuiba_ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=match",
      "+test=halo",
      "+test=burst",
      "+test=backpressure",
      "+test=rotation",
      "+test=adaptive",
      "+test=texture",
      "+test=statistics",
      "+test=axil",
      "+test=reset_alone",
      "+test=reset_fifo"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/physical.mk",
    "sdc": [
      "constraints/ofe_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
