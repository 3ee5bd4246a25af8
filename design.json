{
  "top": "alder_cce",
  "files": [
    "rtl/alder_clock_gate.sv",
    "rtl/alder_diag.sv",
    "rtl/alder_diag_mult.sv",
    "rtl/alder_lane.sv",
    "rtl/alder_lane_control.sv",
    "rtl/alder_lane_decoder.sv",
    "rtl/alder_lane_fifo.sv",
    "rtl/alder_lane_gamma.sv",
    "rtl/alder_lane_multiplier.sv",
    "rtl/alder_lane_ports.sv",
    "rtl/alder_lane_ring.sv",
    "rtl/alder_lane_rotator.sv",
    "rtl/alder_lane_row_store.sv",
    "rtl/alder_lane_scheduler.sv",
    "rtl/alder_recip.sv",
    "rtl/alder_sqrt.sv",
    "rtl/alder_bank.sv",
    "rtl/alder_cce.sv",
    "rtl/alder_cce_crossbar.sv",
    "rtl/alder_cce_formatter.sv",
    "rtl/alder_cce_input.sv",
    "rtl/alder_cce_pair_table.sv",
    "rtl/alder_cce_regfile.sv",
    "rtl/alder_cce_reset.sv",
    "rtl/alder_cce_ring_buffer.sv",
    "rtl/alder_cce_ring_stage.sv",
    "rtl/alder_cce_sequencer.sv",
    "rtl/alder_cce_wrap.sv",
    "rtl/alder_tie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.2,
      "target_ns": 12.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "alder_tb",
    "files": [
      "tb/alder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=malformed",
      "+test=extremes",
      "+test=two_runs",
      "+test=reset_phases +seed=2",
      "+test=reset_min +seed=3",
      "+test=abort +seed=4",
      "+test=regs",
      "+test=calib_behind",
      "+test=sat_count",
      "+test=edges +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/alder_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "alder_lane"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/alder_cce/config.mk",
    "sdc": [
      "constraints/alder_cce_func.sdc"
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
