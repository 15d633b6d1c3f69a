{
  "top": "csc_miss",
  "files": [
    "rtl/csc_pkg.sv",
    "rtl/csc_icg.sv",
    "rtl/csc_sram_1r1w.sv",
    "rtl/csc_miss_rr.sv",
    "rtl/csc_miss_accumulate.sv",
    "rtl/csc_miss_apply.sv",
    "rtl/csc_miss_mreq_buffer.sv",
    "rtl/csc_miss_table.sv",
    "rtl/csc_miss_pipe.sv",
    "rtl/csc_miss_replay.sv",
    "rtl/csc_miss_response.sv",
    "rtl/csc_miss_command.sv",
    "rtl/csc_miss_credit_return.sv",
    "rtl/csc_miss_msg_credit.sv",
    "rtl/csc_miss_regs.sv",
    "rtl/csc_miss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "csc_tb",
    "files": [
      "rtl/csc_sync.sv",
      "rtl/csc_reset_sync.sv",
      "rtl/csc_ecc_encode.sv",
      "rtl/csc_ecc_syndrome.sv",
      "rtl/csc_ecc_correct.sv",
      "rtl/csc_subbank_opq.sv",
      "rtl/csc_subbank_outq.sv",
      "rtl/csc_subbank_missq.sv",
      "rtl/csc_subbank_lookup.sv",
      "rtl/csc_subbank_merge.sv",
      "rtl/csc_subbank.sv",
      "rtl/csc_bank_counter.sv",
      "rtl/csc_bank_cfg.sv",
      "rtl/csc_bank_mreq.sv",
      "rtl/csc_bank.sv",
      "rtl/csc_hub_fifo.sv",
      "rtl/csc_hub_ing_lane.sv",
      "rtl/csc_hub_fab_lane.sv",
      "rtl/csc_hub_dispatch.sv",
      "rtl/csc_hub.sv",
      "rtl/csc_ret_fifo.sv",
      "rtl/csc_ret_arbiter.sv",
      "rtl/csc_ret_lane.sv",
      "rtl/csc_ret.sv",
      "rtl/csc_cfg.sv",
      "rtl/csc_bsif_core.sv",
      "rtl/csc_bsif_store.sv",
      "rtl/csc_bsif.sv",
      "rtl/csc_top.sv",
      "tb/csc_tb_pkg.sv",
      "tb/csc_tb_if.sv",
      "tb/csc_tb_store.sv",
      "tb/csc_tb_scoreboard.sv",
      "tb/csc_tb_source.sv",
      "tb/csc_tb_sink.sv",
      "tb/csc_tb_env.sv",
      "tb/csc_tb_traffic.sv",
      "tb/csc_tb_workload.sv",
      "tb/csc_tb_model_run.sv",
      "tb/csc_tb_cases.sv",
      "tb/csc_tb_cases_bank.sv",
      "tb/csc_tb_cases_miss.sv",
      "tb/csc_tb_resets.sv",
      "tb/csc_tb_protocol.sv",
      "tb/csc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_ops.hex",
      "tests/cases/model_expect.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=model",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=miss",
      "+test=store",
      "+test=output",
      "+test=ecc",
      "+test=config",
      "+test=reset",
      "+test=reset_min",
      "+test=protocol"
    ],
    "instance": "dut.u_miss"
  },
  "spec": "doc/plan.rst",
  "model": "model/csc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/csc_miss/config.mk",
    "sdc": [
      "constraints/csc_miss.func.sdc"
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