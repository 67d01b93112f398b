{
  "top": "inlet_mpre",
  "files": [
    "rtl/mpre_pkg.sv",
    "rtl/mpre_clock_gate.sv",
    "rtl/mpre_bc_stage.sv",
    "rtl/mpre_cmd_stage.sv",
    "rtl/mpre_event_transfer.sv",
    "rtl/mpre_ingress.sv",
    "rtl/mpre_lite_regs.sv",
    "rtl/mpre_output_beats.sv",
    "rtl/mpre_escape.sv",
    "rtl/mpre_output_fifo.sv",
    "rtl/mpre_output_control.sv",
    "rtl/mpre_lps_table.sv",
    "rtl/mpre_bac.sv",
    "rtl/mpre_residual.sv",
    "rtl/mpre_step_former.sv",
    "rtl/mpre_binarizer.sv",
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
    "rtl/mpre_pass.sv",
    "rtl/mpre_replay.sv",
    "rtl/mpre_reset_sync.sv",
    "rtl/mpre_reset_tree.sv",
    "rtl/mpre_result_stage.sv",
    "rtl/mpre_return_stage.sv",
    "rtl/mpre_selector.sv",
    "rtl/mpre_sram_256x256.sv",
    "rtl/inlet_mpre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_lite",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "inlet_mpre_tb",
    "files": [
      "tb/mpre_tb_pkg.sv",
      "tb/inlet_mpre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=errors",
      "+test=padded",
      "+test=wpp",
      "+test=every_pass",
      "+test=every_pass_stalls +seed=6",
      "+test=lite",
      "+test=reset_core +seed=3 +verilator+rand+reset+2",
      "+test=reset_lite +seed=4 +verilator+rand+reset+2",
      "+test=reset_both +seed=5 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/passes.py",
  "macros": [
    "mpre_pass",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/inlet_mpre/config.mk",
    "sdc": [
      "constraints/inlet_mpre/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "rst_lite_n",
      "active": "low",
      "sync": false
    }
  ]
}
