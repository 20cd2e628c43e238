{
  "top": "transom_nuc",
  "files": [
    "build/gain_hold/source/rtl/nuc_sync.sv",
    "build/gain_hold/source/rtl/nuc_reset_sync.sv",
    "build/gain_hold/source/rtl/nuc_clock_gate.sv",
    "build/gain_hold/source/rtl/nuc_sram_512x32.sv",
    "build/gain_hold/source/rtl/nuc_sram_256x32.sv",
    "build/gain_hold/source/rtl/nuc_axis_skid.sv",
    "build/gain_hold/source/rtl/nuc_axis_fifo.sv",
    "build/gain_hold/source/rtl/nuc_param_cdc.sv",
    "build/gain_hold/source/rtl/nuc_apb_regs.sv",
    "build/gain_hold/source/rtl/nuc_drift.sv",
    "build/gain_hold/source/rtl/nuc_gradient.sv",
    "build/gain_hold/source/rtl/nuc_lms.sv",
    "build/gain_hold/source/rtl/nuc_tile_buffer.sv",
    "build/gain_hold/source/rtl/nuc_stream_tracker.sv",
    "build/gain_hold/source/rtl/nuc_frame_ctrl.sv",
    "build/gain_hold/source/rtl/nuc_binning.sv",
    "build/gain_hold/source/rtl/nuc_band.sv",
    "build/gain_hold/source/rtl/nuc_sad_column.sv",
    "build/gain_hold/source/rtl/nuc_sad_array.sv",
    "build/gain_hold/source/rtl/nuc_motion_ctrl.sv",
    "build/gain_hold/source/rtl/nuc_vote.sv",
    "build/gain_hold/source/rtl/transom_nuc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 12.36,
      "target_ns": 12.36
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "transom_nuc_tb",
    "files": [
      "build/gain_hold/source/tb/transom_nuc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/gain_hold/source/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/gain_hold/source/tests/cases",
      "+test=gaps +cases=build/gain_hold/source/tests/cases",
      "+test=stalls +cases=build/gain_hold/source/tests/cases",
      "+test=framing +cases=build/gain_hold/source/tests/cases",
      "+test=overrun +cases=build/gain_hold/source/tests/cases",
      "+test=reset_pix +cases=build/gain_hold/source/tests/cases",
      "+test=reset_apb +cases=build/gain_hold/source/tests/cases",
      "+test=late_start +cases=build/gain_hold/source/tests/cases",
      "+test=shift_change +cases=build/gain_hold/source/tests/cases",
      "+test=registers +cases=build/gain_hold/source/tests/cases",
      "+test=lms +cases=build/gain_hold/source/tests/cases",
      "+test=vote +cases=build/gain_hold/source/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/gain_hold/source/model/transom_nuc.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/transom_nuc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
