# Release 1.1: the capture error report, as a functional ECO on the released layout

ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SYNTH = $(ECO1)/synth
ECO1_RTL_LIST = $(ECO1_SRC)/rtl/files.f
ECO1_DESIGN = $(ECO1)/design.json

.PHONY: eco1-sources eco1-synth

# Patched copy of the sources
# The copy is made again only when a patch or a source changes in content.
$(ECO1)/sources.sha256: tools_force
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) design.json $(sort $(wildcard rtl/* model/* tb/*.sv tb/files.f)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DESIGN): $(ECO1)/sources.sha256 eco/eco1/design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
		echo "eco1: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(ECO1_SRC)/rtl/|' rtl/files.f > $(ECO1_RTL_LIST)
	python3 eco/eco1/design.py $(ECO1_SRC)/design.json $(ECO1_SRC) $@

eco1-sources: $(ECO1_DESIGN)

# Synthesis of the patched copy, the reference for equivalence and the source of the new cells
# The synthesis rule redoes its netlist only when the content of its inputs changes, so this target may run
# every time.
eco1-synth: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO1_SYNTH) RTL_LIST=$(ECO1_RTL_LIST)
