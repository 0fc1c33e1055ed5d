rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/sram_2048x39.sv
rtl/sram_128x64.sv
rtl/regfile_128x64.sv
rtl/prefix_adder.sv
rtl/carry_save_tree.sv
rtl/complex_multiplier.sv
rtl/operand_round.sv
rtl/sample_pipe.sv
rtl/capture.sv
rtl/replay.sv
rtl/lane.sv
rtl/adder_tree.sv
rtl/bin_accumulate.sv
rtl/table_apply.sv
rtl/sequencer.sv
rtl/register_file.sv
rtl/axi_slave.sv
rtl/dpd_adapt.sv
