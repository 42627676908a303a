{
  "top": "rr_core",
  "files": [
    "build/stall/src/rtl/common/rr_pkg.sv",
    "build/stall/src/rtl/common/rr_clock_gate.sv",
    "build/stall/src/rtl/tile/rr_regfile.sv",
    "build/stall/src/rtl/tile/rr_lane.sv",
    "build/stall/src/rtl/tile/rr_shared_unit.sv",
    "build/stall/src/rtl/tile/rr_tile.sv",
    "build/stall/src/rtl/common/rr_sync.sv",
    "build/stall/src/rtl/common/rr_sram_256x128.sv",
    "build/stall/src/rtl/common/rr_sram_256x64.sv",
    "build/stall/src/rtl/top/rr_reset.sv",
    "build/stall/src/rtl/top/rr_ahb_slave.sv",
    "build/stall/src/rtl/top/rr_register_block.sv",
    "build/stall/src/rtl/top/rr_host.sv",
    "build/stall/src/rtl/top/rr_memories.sv",
    "build/stall/src/rtl/top/rr_sequencer.sv",
    "build/stall/src/rtl/top/rr_kernel_fetch.sv",
    "build/stall/src/rtl/top/rr_parameter_broadcast.sv",
    "build/stall/src/rtl/top/rr_band_writer.sv",
    "build/stall/src/rtl/top/rr_pixel_distribution.sv",
    "build/stall/src/rtl/top/rr_column_stage.sv",
    "build/stall/src/rtl/top/rr_output_unit.sv",
    "build/stall/src/rtl/top/rr_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rr_core_tb",
    "files": [
      "build/stall/src/tb/rr_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/stall/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=straddle+row_end+core_reset+shift+stall+blocks+ahb+fabric_reset+reset_min+reset_in_transfer+clipped+clipped_clear+out_stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/stall/src/model/rr_model.py",
  "macros": [
    "rr_tile",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rr_core/settings.tcl",
    "sdc": [
      "constraints/rr_core.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": 1452
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
