{
  "top": "sfs_top",
  "files": [
    "rtl/sfs_pkg.sv",
    "rtl/sfs_align.sv",
    "rtl/sfs_amplitude_select.sv",
    "rtl/sfs_apb_registers.sv",
    "rtl/sfs_cfg_broadcast.sv",
    "rtl/sfs_clock_gate.sv",
    "rtl/sfs_config_crossing.sv",
    "rtl/sfs_control.sv",
    "rtl/sfs_cordic_rotating.sv",
    "rtl/sfs_cordic_vectoring.sv",
    "rtl/sfs_delay_line.sv",
    "rtl/sfs_gain_unit.sv",
    "rtl/sfs_intensity.sv",
    "rtl/sfs_multiply.sv",
    "rtl/sfs_pass_sequencer.sv",
    "rtl/sfs_random_phase.sv",
    "rtl/sfs_reset_control.sv",
    "rtl/sfs_rotating_stage.sv",
    "rtl/sfs_saturating_counter.sv",
    "rtl/sfs_slice.sv",
    "rtl/sfs_slice_control.sv",
    "rtl/sfs_slice_output.sv",
    "rtl/sfs_slice_store.sv",
    "rtl/sfs_square_root.sv",
    "rtl/sfs_sram_256x128.sv",
    "rtl/sfs_sram_256x256.sv",
    "rtl/sfs_status_crossing.sv",
    "rtl/sfs_stream_input.sv",
    "rtl/sfs_stream_output.sv",
    "rtl/sfs_sync.sv",
    "rtl/sfs_target_buffers.sv",
    "rtl/sfs_target_error.sv",
    "rtl/sfs_target_loader.sv",
    "rtl/sfs_target_memory.sv",
    "rtl/sfs_target_reader.sv",
    "rtl/sfs_top.sv",
    "rtl/sfs_vectoring_stage.sv"
  ],
  "inc": [],
  "defines": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sfs_top_tb",
    "files": [
      "tb/sfs_tb_pkg.sv",
      "tb/sfs_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload_crc.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core_measure",
      "+test=reset_core_iteration",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=targets",
      "+test=colors",
      "+test=protocol",
      "+test=registers",
      "+test=noise_window",
      "+test=saturation"
    ],
    "defines": []
  },
  "spec": "doc/specification.rst",
  "model": "model/sfs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "sfs_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sfs_top.tcl",
    "sdc": [
      "constraints/sfs_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
