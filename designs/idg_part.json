{
  "top": "idg_part",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/sram_256x128.v",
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
    "rtl/part/part_update_packer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "idg_part_tb",
    "files": [
      "tb/idg_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scale_taper",
      "+test=full_scale",
      "+test=framing",
      "+test=stall +seed=3",
      "+test=reset",
      "+test=reset +seed=5 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/part_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/idg_part/settings.tcl",
    "sdc": [
      "constraints/idg_part.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
