{
  "top": "rr_tile",
  "files": [
    "rtl/common/rr_pkg.sv",
    "rtl/common/rr_clock_gate.sv",
    "rtl/tile/rr_regfile.sv",
    "rtl/tile/rr_lane.sv",
    "rtl/tile/rr_shared_unit.sv",
    "rtl/tile/rr_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rr_core_tb",
    "files": [
      "rtl/common/rr_sync.sv",
      "rtl/common/rr_sram_256x128.sv",
      "rtl/common/rr_sram_256x64.sv",
      "rtl/top/rr_reset.sv",
      "rtl/top/rr_ahb_slave.sv",
      "rtl/top/rr_register_block.sv",
      "rtl/top/rr_host.sv",
      "rtl/top/rr_memories.sv",
      "rtl/top/rr_sequencer.sv",
      "rtl/top/rr_kernel_fetch.sv",
      "rtl/top/rr_parameter_broadcast.sv",
      "rtl/top/rr_band_writer.sv",
      "rtl/top/rr_pixel_distribution.sv",
      "rtl/top/rr_column_stage.sv",
      "rtl/top/rr_output_unit.sv",
      "rtl/top/rr_core.sv",
      "tb/rr_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=straddle+row_end+core_reset+shift+stall+blocks+ahb+fabric_reset+reset_min+reset_in_transfer"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rr_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rr_tile/settings.tcl",
    "sdc": [
      "constraints/rr_tile.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
