# Release 3.0: the 1.4 function at 1228.8 MHz with row-wide capture memories, a new implementation from RTL

R3 = $(BUILD)/release3
R3_SRC = $(R3)/src
R3_NEW_RTL = release3/rtl/row_buffer.sv release3/rtl/sram_256x256.sv release3/rtl/sram_256x64.sv
R3_PATCHES = $(sort $(wildcard release3/*.patch))
R3_SYNTH = $(R3)/synth
R3_RTL_LIST = $(R3_SRC)/rtl/files.f
R3_DESIGN = $(R3)/design.json
R3_CONFIG = signoff/dpd_adapt_wide.toml
R3_MEMORIES = fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
R3_SDC_FUNC = constraints/dpd_adapt_wide_func.sdc

.PHONY: r3-sources r3-macros r3-synth r3-synth-units r3-bench r3-mutants

# Patched copy of the sources
# The copy starts from that of 1.5, so it is made again when the hash of that copy, a patch or a new file of 3.0
# changes. The row register and the two wrappers take the place of the 2048x39 wrapper in the file list.
$(R3)/sources.sha256: tools_force $(ECO5_DESIGN)
	@mkdir -p $(@D)
	@sha256sum $(R3_PATCHES) $(R3_NEW_RTL) $(ECO5)/sources.sha256 release3/design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R3_DESIGN): $(R3)/sources.sha256
	rm -rf $(R3_SRC)
	mkdir -p $(R3_SRC)
	cp -r $(ECO5_SRC)/. $(R3_SRC)/
	for patch in $(R3_PATCHES); do \
		echo "release3: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(R3_SRC) < $$patch || exit 1; \
	done
	rm $(R3_SRC)/rtl/sram_2048x39.sv
	cp $(R3_NEW_RTL) $(R3_SRC)/rtl/
	awk -v copy=$(R3_SRC)/rtl/ '/sram_2048x39\.sv$$/ { print copy "row_buffer.sv"; print copy "sram_256x256.sv"; \
		print copy "sram_256x64.sv"; next } { sub(/^rtl\//, copy); print }' rtl/files.f > $(R3_RTL_LIST)
	python3 release3/design.py $(ECO5_DESIGN) $(ECO5_SRC) $(R3_SRC) $@

r3-sources: $(R3_DESIGN)

# Memory views of the two new macros without power tables
R3_MACROS = $(R3)/macros
R3_MACRO_LIB = $(R3_MACROS)/fakeram7_256x256.lib

$(R3_MACRO_LIB): scripts/strip_macro_power.py
	python3 scripts/strip_macro_power.py $(R3_MACROS) --macros fakeram7_256x256 fakeram_256x64

r3-macros: $(R3_MACRO_LIB) $(MACRO_LIB) $(MACRO_LEF)

# Synthesis of the 3.0 copy at 813.8 ps
R3_SYNTH_VARS = SYNTH_DIR=$(R3_SYNTH) RTL_LIST=$(R3_RTL_LIST) SDC_FUNC=$(R3_SDC_FUNC) KIT_MEMORY_NAMES="$(R3_MEMORIES)"

r3-synth: $(R3_DESIGN)
	$(MAKE) --no-print-directory synth $(R3_SYNTH_VARS)

r3-synth-units: $(R3_DESIGN)
	$(MAKE) --no-print-directory synth_units $(R3_SYNTH_VARS)

# Locked bench with the 1.1 and 1.4 bench patches on the 3.0 copy, and its coverage and mutants
r3-bench: $(R3_DESIGN) r3-macros
	signoff run $(R3_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(R3)/signoff_bench

r3-mutants: $(R3_DESIGN) r3-macros
	signoff run $(R3_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(R3)/signoff_mutants

-include release3/lockstep.mk release3/layout.mk
-include release3/signoff.mk
