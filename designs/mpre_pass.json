{
  "top": "mpre_pass",
  "files": [
    "rtl/mpre_pkg.sv",
    "rtl/mpre_lps_table.sv",
    "rtl/mpre_bac.sv",
    "rtl/mpre_residual.sv",
    "rtl/mpre_step_former.sv",
    "rtl/mpre_binarizer.sv",
    "rtl/mpre_clock_gate.sv",
    "rtl/mpre_sram_256x64.sv",
    "rtl/mpre_bs_buffers.sv",
    "rtl/mpre_ctx_init.sv",
    "rtl/mpre_regfile_64x64.sv",
    "rtl/mpre_ctx_store.sv",
    "rtl/mpre_packer.sv",
    "rtl/mpre_parser.sv",
    "rtl/mpre_regfile_128x64.sv",
    "rtl/mpre_rec_fifo.sv",
    "rtl/mpre_requant.sv",
    "rtl/mpre_pass.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "inlet_mpre_tb",
    "files": [
      "rtl/mpre_bc_stage.sv",
      "rtl/mpre_cmd_stage.sv",
      "rtl/mpre_event_transfer.sv",
      "rtl/mpre_ingress.sv",
      "rtl/mpre_lite_regs.sv",
      "rtl/mpre_output_beats.sv",
      "rtl/mpre_escape.sv",
      "rtl/mpre_output_fifo.sv",
      "rtl/mpre_output_control.sv",
      "rtl/mpre_replay.sv",
      "rtl/mpre_reset_sync.sv",
      "rtl/mpre_reset_tree.sv",
      "rtl/mpre_result_stage.sv",
      "rtl/mpre_return_stage.sv",
      "rtl/mpre_selector.sv",
      "rtl/mpre_sram_256x256.sv",
      "rtl/inlet_mpre.sv",
      "tb/mpre_tb_pkg.sv",
      "tb/inlet_mpre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pass0",
    "plusargs": [
      "+test=workload",
      "+test=long_codes",
      "+test=held_output",
      "+test=wpp",
      "+test=malformed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/passes.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpre_pass/config.mk",
    "sdc": [
      "constraints/mpre_pass/func.sdc"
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
