{
  "top": "dpd_adapt",
  "files": [
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_128x64.sv",
    "rtl/regfile_128x64.sv",
    "rtl/prefix_adder.sv",
    "rtl/carry_save_tree.sv",
    "rtl/complex_multiplier.sv",
    "rtl/operand_round.sv",
    "rtl/sample_pipe.sv",
    "rtl/capture.sv",
    "rtl/replay.sv",
    "rtl/lane.sv",
    "rtl/adder_tree.sv",
    "rtl/bin_accumulate.sv",
    "rtl/table_apply.sv",
    "rtl/sequencer.sv",
    "rtl/register_file.sv",
    "rtl/axi_slave.sv",
    "rtl/dpd_adapt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6276,
      "target_ns": 1.6276
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_dpd_adapt",
    "files": [
      "model/dpd_model.sv",
      "tb/bench_report.sv",
      "tb/dpd_signals.sv",
      "tb/axi_lite_master.sv",
      "tb/sample_source.sv",
      "tb/dpd_tests.sv",
      "tb/tb_dpd_adapt.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_bin",
      "+test=axi",
      "+test=resets",
      "+test=capture",
      "+test=start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dpd_adapt_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
