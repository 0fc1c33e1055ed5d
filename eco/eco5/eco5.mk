# Release 1.5: the reset crossings, as a functional ECO on the routed layout of release 1.4

ECO5 = $(BUILD)/eco5
ECO5_SRC = $(ECO5)/src
ECO5_PATCHES = $(sort $(wildcard eco/eco5/*.patch))
ECO5_SYNTH = $(ECO5)/synth
ECO5_RTL_LIST = $(ECO5_SRC)/rtl/files.f
ECO5_DESIGN = $(ECO5)/design.json
ECO5_UNIT_BENCHES = $(UNIT_BENCHES) tb_reset_edges

.PHONY: eco5-sources eco5-synth eco5-unit eco5-mutants eco5-xcheck

# Patched copy of the sources
# The copy starts from that of 1.4, so it is made again when the hash of that copy or a patch of 1.5 changes.
$(ECO5)/sources.sha256: tools_force $(ECO4_DESIGN)
	@mkdir -p $(@D)
	@sha256sum $(ECO5_PATCHES) $(ECO4)/sources.sha256 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO5_DESIGN): $(ECO5)/sources.sha256 eco/eco1/design.py
	rm -rf $(ECO5_SRC)
	mkdir -p $(ECO5_SRC)
	cp -r $(ECO4_SRC)/. $(ECO5_SRC)/
	for patch in $(ECO5_PATCHES); do \
		echo "eco5: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO5_SRC) < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(ECO5_SRC)/rtl/|' rtl/files.f > $(ECO5_RTL_LIST)
	python3 eco/eco1/design.py $(ECO5_SRC)/design.json $(ECO5_SRC) $@

eco5-sources: $(ECO5_DESIGN)

# Synthesis of the patched copy, the reference for equivalence and the source of the new cells
eco5-synth: $(ECO5_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO5_SYNTH) RTL_LIST=$(ECO5_RTL_LIST)

# Unit benches of the patched copy, with the bench of the reset edges
eco5-unit: $(ECO5_DESIGN)
	$(MAKE) --no-print-directory unit RTL_LIST=$(ECO5_RTL_LIST) UNIT_BENCH_DIR=$(ECO5_SRC)/tb/unit UNIT_DIR=$(ECO5)/unit \
		UNIT_BENCHES="$(ECO5_UNIT_BENCHES)"

# Bench, coverage and mutants of the patched copy
eco5-mutants: $(ECO5_DESIGN) $(MACRO_LIB) $(MACRO_LEF)
	signoff run signoff/dpd_adapt_eco5.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(ECO5)/signoff_mutants

# Four-state check of the patched copy, on its RTL and its synthesized netlist
eco5-xcheck: eco5-synth
	$(MAKE) --no-print-directory xcheck RTL_LIST=$(ECO5_RTL_LIST) XCHECK_NETLIST=$(ECO5_SYNTH)/dpd_adapt.v \
		XCHECK_DIR=$(ECO5)/xcheck XCHECK_BENCH=$(ECO5_SRC)/tests/cases/xcheck/tb_xcheck.sv
