{
  "top": "idg_top",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/sram_256x128.v",
    "rtl/common/sram_256x256.v",
    "rtl/common/sync_2ff.v",
    "rtl/part/idg_part.v",
    "rtl/part/part_fft.v",
    "rtl/part/part_fft_butterfly.v",
    "rtl/part/part_fft_twiddle.v",
    "rtl/part/part_fft_w8_rotator.v",
    "rtl/part/part_input_writer.v",
    "rtl/part/part_output_scaler.v",
    "rtl/part/part_pass_sequencer.v",
    "rtl/part/part_reorder_buffer.v",
    "rtl/part/part_stream_parser.v",
    "rtl/part/part_taper_multiplier.v",
    "rtl/part/part_taper_table.v",
    "rtl/part/part_transpose_writer.v",
    "rtl/part/part_update_fifo.v",
    "rtl/part/part_update_packer.v",
    "rtl/top/idg_top.v",
    "rtl/top/top_gated_register.v",
    "rtl/top/top_order_unit.v",
    "rtl/top/top_part_link.v",
    "rtl/top/top_tile_control.v",
    "rtl/top/top_tile_fifo.v",
    "rtl/top/top_tin_port.v",
    "rtl/top/top_tout_port.v",
    "rtl/top/top_update_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "clk_noc",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_noc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "idg_top_tb",
    "files": [
      "tb/models/fakeram7_256x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/icg_model.v",
      "tb/idg_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=origin",
      "+test=sequence",
      "+test=core_reset",
      "+test=noc_reset",
      "+test=reset_length +verilator+rand+reset+2",
      "+test=flush_rate",
      "+test=load_length",
      "+test=order_entry",
      "+test=range_behind",
      "+test=reset_skew",
      "+test=rate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/top_model.py",
  "macros": ["idg_part", "fakeram7_256x256", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {
    "config": "flow/idg_top/settings.tcl",
    "sdc": [
      "constraints/idg_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
