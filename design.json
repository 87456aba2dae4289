{
  "top": "pde_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/pq_segment_table.sv",
    "rtl/video_input.sv",
    "rtl/transfer_function.sv",
    "rtl/color_conversion.sv",
    "rtl/difference_unit.sv",
    "rtl/csf_band_filter.sv",
    "rtl/csf_filter_bank.sv",
    "rtl/tile_accumulator.sv",
    "rtl/tile_pooling.sv",
    "rtl/register_block.sv",
    "rtl/pde_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.223,
      "target_ns": 11.223
    },
    {
      "port": "ctrl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pde_tb",
    "files": [
      "tb/pde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=params",
      "+test=commit",
      "+test=curve",
      "+test=size_err",
      "+test=queue_full",
      "+test=reset_core",
      "+tests=reset_ctrl,reset_commit",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=edges",
      "+tests=abandon,stop_sof",
      "+test=stops"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pde_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
