{
  "top": "helicon_bf",
  "files": [
    "rtl/hbf_pkg.sv",
    "rtl/hbf_clock_gate.sv",
    "rtl/hbf_convert.sv",
    "rtl/hbf_cov_lane.sv",
    "rtl/hbf_cov_schedule.sv",
    "rtl/hbf_cov_unit.sv",
    "rtl/hbf_en_reg.sv",
    "rtl/hbf_fp_add.sv",
    "rtl/hbf_fp_from_int.sv",
    "rtl/hbf_fp_mul.sv",
    "rtl/hbf_fp_pack.sv",
    "rtl/hbf_fp_rsqrt.sv",
    "rtl/hbf_fp_seed_table.sv",
    "rtl/hbf_frame_seq.sv",
    "rtl/hbf_input_stage.sv",
    "rtl/hbf_output_stage.sv",
    "rtl/hbf_regfile.sv",
    "rtl/hbf_reset_sync.sv",
    "rtl/hbf_slide.sv",
    "rtl/hbf_slide_queue.sv",
    "rtl/hbf_slide_schedule.sv",
    "rtl/hbf_solver_ctrl.sv",
    "rtl/hbf_solver_lane.sv",
    "rtl/hbf_solver_mac.sv",
    "rtl/hbf_solver_program.sv",
    "rtl/hbf_solver_queue.sv",
    "rtl/hbf_sram_factor.sv",
    "rtl/hbf_sram_fifo.sv",
    "rtl/hbf_sram_ring.sv",
    "rtl/hbf_sram_sum.sv",
    "rtl/helicon_bf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "helicon_bf_tb",
    "files": [
      "tb/helicon_bf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lines",
      "+test=range",
      "+test=short",
      "+test=singular",
      "+test=stalls +seed=1",
      "+test=stalls +case=lines +seed=2",
      "+test=gaps +seed=3",
      "+test=reset",
      "+test=reset_cycles",
      "+test=eps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hbf_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/helicon_bf_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_output_interval_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hardware divider based on the Goldschmidt algorithm for FPGA implementation"
    ]
  }
}
