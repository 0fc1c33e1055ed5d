model/dpd_model.sv
tb/bench_report.sv
tb/dpd_signals.sv
tb/axi_lite_master.sv
tb/sample_source.sv
tb/dpd_tests.sv
tb/tb_dpd_adapt.sv
