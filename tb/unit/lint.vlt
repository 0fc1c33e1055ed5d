`verilator_config

// TABLE keeps only the two 12-bit gain fields of the register word and of the 64-bit macro word.
lint_off -rule UNUSEDSIGNAL -file "*rtl/table_apply.sv" -match "*'table_write_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/table_apply.sv" -match "*'table_word'*"

// The multiplier's tree leaves sum bit 24 at one for every input, so the bit is not stored.
lint_off -rule UNUSEDSIGNAL -file "*rtl/complex_multiplier.sv" -match "*'sum_re'[24]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/complex_multiplier.sv" -match "*'sum_im'[24]*"
