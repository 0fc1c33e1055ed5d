# Release 1.4: the automatic table pass, as a function patch on the copy of release 1.1

ECO4 = $(BUILD)/eco4
ECO4_SRC = $(ECO4)/src
ECO4_PATCHES = $(sort $(wildcard eco/eco4/*.patch))
ECO4_SYNTH = $(ECO4)/synth
ECO4_RTL_LIST = $(ECO4_SRC)/rtl/files.f
ECO4_DESIGN = $(ECO4)/design.json

.PHONY: eco4-sources eco4-synth eco4-unit eco4-mutants

# Patched copy of the sources
# The copy starts from that of 1.1, so it is made again when the hash of that copy or a patch of 1.4 changes.
$(ECO4)/sources.sha256: tools_force $(ECO1_DESIGN)
	@mkdir -p $(@D)
	@sha256sum $(ECO4_PATCHES) $(ECO1)/sources.sha256 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO4_DESIGN): $(ECO4)/sources.sha256 eco/eco1/design.py
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO1_SRC)/. $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do \
		echo "eco4: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO4_SRC) < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(ECO4_SRC)/rtl/|' rtl/files.f > $(ECO4_RTL_LIST)
	python3 eco/eco1/design.py $(ECO4_SRC)/design.json $(ECO4_SRC) $@

eco4-sources: $(ECO4_DESIGN)

# Synthesis of the patched copy
eco4-synth: $(ECO4_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO4_SYNTH) RTL_LIST=$(ECO4_RTL_LIST)

# Unit benches of the patched copy
eco4-unit: $(ECO4_DESIGN)
	$(MAKE) --no-print-directory unit RTL_LIST=$(ECO4_RTL_LIST) UNIT_BENCH_DIR=$(ECO4_SRC)/tb/unit UNIT_DIR=$(ECO4)/unit

# Bench, coverage and mutants of the patched copy
eco4-mutants: $(ECO4_DESIGN) $(MACRO_LIB) $(MACRO_LEF)
	signoff run signoff/dpd_adapt_eco4.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(ECO4)/signoff_mutants
