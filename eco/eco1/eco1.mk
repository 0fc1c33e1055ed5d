# Release 1.1: the capture error report, as a functional ECO on the released layout

ECO1 = $(BUILD)/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_SYNTH = $(ECO1)/synth
ECO1_RTL_LIST = $(ECO1_SRC)/rtl/files.f
ECO1_DESIGN = $(ECO1)/design.json

.PHONY: eco1-sources eco1-synth

# Patched copy of the sources
# The copy is made again only when a patch or a source changes in content. The bench patch also patches the
# testbench notes, so they count as a source.
$(ECO1)/sources.sha256: tools_force
	@mkdir -p $(@D)
	@sha256sum $(ECO1_PATCHES) design.json \
		$(sort $(wildcard rtl/* model/* tb/*.sv tb/*.rst tb/files.f tb/unit/* tests/cases/*/*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DESIGN): $(ECO1)/sources.sha256 eco/eco1/design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb tests design.json $(ECO1_SRC)/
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

# Start of the ECO: the released layout as make rebuilds it
# The rebuilt start must equal the released 1.0 layout, whose digest is committed.
ECO1_DIGEST = eco/eco1/release_1_0.digest
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapt/eco1
ECO1_FLOW = $(FLOW) FLOW_VARIANT=eco1
ECO1_PATCH = $(ECO1)/patch.tcl
ECO1_DEF = $(ECO1_RESULTS)/6_final.def
ECO1_GDS = $(ECO1_RESULTS)/6_final.gds
ECO1_NETLIST = $(ECO1_RESULTS)/6_final.v

.PHONY: eco1-start eco1-patch eco1-route eco1-digest

$(ECO1)/start.checked: $(ROUTED_GDS) $(ROUTED_DEF) $(ECO1_DIGEST) scripts/layout_digest.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/layout_digest.py compare $(ECO1_DIGEST) $(ROUTED_DEF) $(ROUTED_GDS) > $(ECO1)/start_digest.log 2>&1 \
		|| { cat $(ECO1)/start_digest.log; echo "eco1: the rebuilt start is not the released layout"; exit 1; }
	tail -1 $(ECO1)/start_digest.log
	touch $@

eco1-start: $(ECO1)/start.checked

# Write the digest of a released layout (only when a release is made)
eco1-digest: $(ROUTED_GDS) $(ROUTED_DEF)
	python3 scripts/layout_digest.py write $(ROUTED_DEF) $(ROUTED_GDS) $(ECO1_DIGEST)

# Cells of the patch, from the patched netlist and the start's netlist
$(ECO1)/patch.sha256: tools_force eco1-synth $(ROUTED_GDS)
	@sha256sum $(ECO1_SYNTH)/dpd_adapt.v $(ROUTED_NETLIST) scripts/eco_patch.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A patch written again with the same content keeps its date, and so does its hash file, so the ECO does not
# run again.
$(ECO1_PATCH): $(ECO1)/patch.sha256
	python3 scripts/eco_patch.py --patched $(ECO1_SYNTH)/dpd_adapt.v --start $(ROUTED_NETLIST) \
		--liberty $(KIT_CELLS) $(wildcard $(BUILD)/macros/*.lib) --out $@.new > $(ECO1)/patch.log 2>&1 \
		|| { tail -20 $(ECO1)/patch.log; exit 1; }
	grep -v -E "^eco_patch: (changed|new) " $(ECO1)/patch.log
	if cmp -s $@.new $@; then rm $@.new; touch -r $@ $(ECO1)/patch.sha256; else mv $@.new $@; fi

eco1-patch: $(ECO1_PATCH)

# ECO on the routed database, into the flow's variant eco1
# Its margins are those of the timing ECO of 1.0, so their values count as inputs too.
$(ECO1)/eco.sha256: tools_force
	@mkdir -p $(@D)
	@{ env | grep '^ECO_' | sort; sha256sum eco/eco1/eco.tcl flow/eco_figures.tcl flow/eco_changes.tcl flow/figures.tcl \
		flow/clock_tree.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_RESULTS)/5_route.odb: $(ECO1)/start.checked $(ECO1_PATCH) $(ECO1)/eco.sha256
	rm -rf $(ECO1_RESULTS) $(FLOW_WORK)/logs/asap7/dpd_adapt/eco1 $(FLOW_WORK)/reports/asap7/dpd_adapt/eco1
	mkdir -p $(ECO1_RESULTS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO1_RESULTS)/eco1_start.sdc
	$(ECO1_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco1/eco.tcl RUN_LOG_NAME_STEM=eco1 \
		ECO_PATCH=$(CURDIR)/$(ECO1_PATCH) > $(ECO1)/eco.log 2>&1 || true
	test -s $@ || { grep -E "^eco1|Error" $(ECO1)/eco.log | tail -30; echo "eco1: the ECO wrote no database"; exit 1; }
	cp $(ECO1_RESULTS)/eco1_start.sdc $(ECO1_RESULTS)/5_route.sdc
	grep -E "^eco1: " $(ECO1)/eco.log

$(ECO1_GDS) $(ECO1_DEF) $(ECO1_NETLIST) &: $(ECO1_RESULTS)/5_route.odb $(FLOW_WORK)/finish.sha256
	$(ECO1_FLOW) do-finish do-gds > $(ECO1)/finish.log 2>&1 || { tail -30 $(ECO1)/finish.log; exit 1; }
	grep -E "^final:" $(ECO1)/finish.log

eco1-route: $(ECO1_GDS)

# Sign-off of 1.1, and the own checks on its layout
# The own-check targets take the release's configuration, layout and folders as variables.
.PHONY: eco1-signoff-run eco1-scan-shift eco1-xcheck eco1-xcheck-routed eco1-equiv eco1-mutants eco1-handoff check-lef

ECO1_OWN = CONFIG=signoff/dpd_adapt_eco1.toml SIGNOFF_NAME=dpd_adapt_eco1 OWN_CHECKS=$(BUILD)/own_checks_eco1 \
	OWN_DEF=$(ECO1_DEF) RELEASE_RESULTS=$(ECO1_RESULTS) VIEWS_ROOT=$(ECO1)/views HANDOFF=$(ECO1)/handoff

eco1-signoff-run:
	$(MAKE) --no-print-directory signoff-run $(ECO1_OWN)

eco1-scan-shift: $(ECO1_NETLIST)
	scripts/scan_shift.sh $(ECO1_NETLIST) $(ECO1)/scan_shift $(THREADS)

eco1-xcheck: eco1-synth
	$(MAKE) --no-print-directory xcheck RTL_LIST=$(ECO1_RTL_LIST) XCHECK_NETLIST=$(ECO1_SYNTH)/dpd_adapt.v \
		XCHECK_DIR=$(ECO1)/xcheck XCHECK_BENCH=$(ECO1_SRC)/tests/cases/xcheck/tb_xcheck.sv

eco1-xcheck-routed: $(ECO1_NETLIST) eco1-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(ECO1_NETLIST) \
		XCHECK_ROUTED_DIR=$(ECO1)/xcheck_routed XCHECK_BENCH=$(ECO1_SRC)/tests/cases/xcheck/tb_xcheck.sv

eco1-equiv: $(ECO1_NETLIST) eco1-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO1_NETLIST) EQUIV_DIR=$(ECO1)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(ECO1_RTL_LIST)

# Bench, coverage and mutants of the patched copy
eco1-mutants: $(ECO1_DESIGN) $(MACRO_LIB) $(MACRO_LEF)
	signoff run signoff/dpd_adapt_eco1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(ECO1)/signoff_mutants

# Unit benches of the patched copy, with the bench of the register file patched for CAPTURE_ERROR_INFO
.PHONY: eco1-unit

eco1-unit: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory unit RTL_LIST=$(ECO1_RTL_LIST) UNIT_BENCH_DIR=$(ECO1_SRC)/tb/unit UNIT_DIR=$(ECO1)/unit

# Hand-off views of 1.0 and 1.1
# The chip's top takes 1.1 in place of 1.0 only if the abstracts agree in outline, pins, pin order and layers.
eco1-handoff: $(ROUTED_GDS) $(ECO1_GDS)
	$(MAKE) --no-print-directory release-views
	$(MAKE) --no-print-directory release-views $(ECO1_OWN)
	$(MAKE) --no-print-directory check-lef

check-lef:
	python3 scripts/compare_lef.py $(BUILD)/handoff/dpd_adapt.lef $(ECO1)/handoff/dpd_adapt.lef \
		> $(ECO1)/lef_compare.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|fail:)" $(ECO1)/lef_compare.log; exit $$status

# Picture of the ECO's new cells for its record
.PHONY: eco1-image

eco1-image: $(ECO1_DEF) $(OWN_VARS)
	mkdir -p doc/images
	. ./$(OWN_VARS) && DEF_FILE=$(ECO1_DEF) IMAGE_FILE=$(ECO1)/eco1_cells.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/eco_image.tcl
	python3 scripts/shrink_png.py $(ECO1)/eco1_cells.png doc/images/eco1_cells.png 2
