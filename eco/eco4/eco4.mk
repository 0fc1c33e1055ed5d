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

# Start of the ECO: the routed 1.3 layout as make rebuilds it
# The rebuilt start must equal the released 1.3 layout, whose digest is committed.
ECO4_DIGEST = eco/eco4/release_1_3.digest
ECO4_RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapt/eco4
ECO4_FLOW = $(FLOW) FLOW_VARIANT=eco4
ECO4_EDITS = $(ECO4)/edits.tcl
ECO4_DEF = $(ECO4_RESULTS)/6_final.def
ECO4_GDS = $(ECO4_RESULTS)/6_final.gds
ECO4_NETLIST = $(ECO4_RESULTS)/6_final.v

.PHONY: eco4-start eco4-digest eco4-map eco4-route

$(ECO4)/start.checked: $(ECO3_GDS) $(ECO3_DEF) $(ECO4_DIGEST) scripts/layout_digest.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/layout_digest.py compare $(ECO4_DIGEST) $(ECO3_DEF) $(ECO3_GDS) > $(ECO4)/start_digest.log 2>&1 \
		|| { cat $(ECO4)/start_digest.log; echo "eco4: the rebuilt start is not the released layout"; exit 1; }
	tail -1 $(ECO4)/start_digest.log
	touch $@

eco4-start: $(ECO4)/start.checked

# Write the digest of the released 1.3 layout (only when that release is made)
eco4-digest: $(ECO3_GDS) $(ECO3_DEF)
	python3 scripts/layout_digest.py write $(ECO3_DEF) $(ECO3_GDS) $(ECO4_DIGEST)

# Setup slack of the 1.3 layout at every driver, which the mapping weighs where the patch can enter at several nets
ECO4_SLACKS = $(ECO4)/start_slacks.txt
ECO4_SLACK_RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapt/eco4_slacks

$(ECO4_SLACKS): $(ECO4)/start.checked eco/eco4/slacks.tcl eco/eco2/common.tcl
	rm -rf $(ECO4_SLACK_RESULTS) $(FLOW_WORK)/logs/asap7/dpd_adapt/eco4_slacks
	mkdir -p $(ECO4_SLACK_RESULTS)
	cp $(ECO3_RESULTS)/6_final.odb $(ECO4_SLACK_RESULTS)/eco4_start.odb
	cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_SLACK_RESULTS)/eco4_start.sdc
	$(FLOW) FLOW_VARIANT=eco4_slacks run RUN_SCRIPT=$(CURDIR)/eco/eco4/slacks.tcl RUN_LOG_NAME_STEM=eco4_slacks \
		ECO4_SLACKS=$(CURDIR)/$@ > $(ECO4)/slacks.log 2>&1 || { tail -20 $(ECO4)/slacks.log; exit 1; }
	grep -E "^eco4: " $(ECO4)/slacks.log

# Mapping of the patch onto the spares, from the 1.3 netlist and the synthesized 1.4 netlist
$(ECO4)/map.sha256: tools_force eco4-synth $(ECO3_GDS) $(ECO4_SLACKS)
	@sha256sum $(ECO4_SYNTH)/dpd_adapt.v $(ECO3_NETLIST) $(ECO3_DEF) $(ECO4_SLACKS) eco/eco4/map_patch.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ECO4_MAP = python3 eco/eco4/map_patch.py --start $(ECO3_NETLIST) --start-def $(ECO3_DEF) \
	--patched $(ECO4_SYNTH)/dpd_adapt.v --liberty $(KIT_CELLS) $(wildcard $(BUILD)/macros/*.lib) \
	--slacks $(ECO4_SLACKS) --edits $(ECO4_EDITS) --table $(ECO4)/spares_used.csv

$(ECO4_EDITS) $(ECO4)/spares_used.csv &: $(ECO4)/map.sha256
	$(ECO4_MAP) > $(ECO4)/map.log 2>&1 || { tail -20 $(ECO4)/map.log; exit 1; }
	grep -v -E "^map: next state changes" $(ECO4)/map.log

eco4-map: $(ECO4_EDITS)

# ECO on the routed database of 1.3, into the flow's variant eco4
$(ECO4)/metal.sha256: tools_force
	@mkdir -p $(@D)
	@sha256sum eco/eco4/metal.tcl eco/eco4/wires.tcl $(ECO_ROUTE_HOOKS) eco/eco2/common.tcl flow/figures.tcl \
		flow/clock_tree.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A pin that the router finds shut in by held metal is left out on the next try: a branch then starts from the
# next pin of its net, and where the pin is the read-back's own, the mapping takes the next net for the read term.
# Each try is written to the log.
$(ECO4_RESULTS)/5_route.odb: $(ECO4)/start.checked $(ECO4_EDITS) $(ECO4)/metal.sha256
	rm -f $(ECO4)/tries.log
	shut=""; skip=""; \
	for try in 1 2 3 4 5 6 7 8; do \
		rm -rf $(ECO4_RESULTS) $(FLOW_WORK)/logs/asap7/dpd_adapt/eco4 $(FLOW_WORK)/reports/asap7/dpd_adapt/eco4; \
		mkdir -p $(ECO4_RESULTS); \
		cp $(ECO3_RESULTS)/6_final.odb $(ECO4_RESULTS)/eco4_start.odb; \
		cp $(ECO3_RESULTS)/6_final.sdc $(ECO4_RESULTS)/eco4_start.sdc; \
		if [ -n "$$skip" ]; then \
			ECO4_READ_SKIP="$$skip" $(ECO4_MAP) > $(ECO4)/map.log 2>&1 || { tail -20 $(ECO4)/map.log; exit 1; }; \
		fi; \
		$(ECO4_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco4/metal.tcl RUN_LOG_NAME_STEM=eco4_metal \
			ECO4_EDITS=$(CURDIR)/$(ECO4_EDITS) ECO4_SHUT_PINS="$$shut" ECO_ROUTE_HOOKS=$(ECO_ROUTE_HOOKS) \
			> $(ECO4)/metal.log 2>&1 || true; \
		if [ -s $@ ]; then break; fi; \
		pin=$$(sed -n 's/.*No access point for \([^ ]*\) .*/\1/p' $(ECO4)/metal.log | head -1); \
		if [ -z "$$pin" ]; then break; fi; \
		read_net=$$(sed -n "s|^map: the read term enters at \([^,]*\), into $$pin\$$|\1|p" $(ECO4)/map.log); \
		if [ -n "$$read_net" ]; then skip="$$skip $$read_net"; else shut="$$shut $$pin"; fi; \
		echo "eco4: try $$try: $$pin shut in by held metal" | tee -a $(ECO4)/tries.log; \
	done
	test -s $@ || { grep -E "^eco4|Error" $(ECO4)/metal.log | tail -30; echo "eco4: the ECO wrote no database"; exit 1; }
	cp $(ECO4_RESULTS)/eco4_start.sdc $(ECO4_RESULTS)/5_route.sdc
	grep -E "^eco4: " $(ECO4)/metal.log

$(ECO4_GDS) $(ECO4_DEF) $(ECO4_NETLIST) &: $(ECO4_RESULTS)/5_route.odb $(FLOW_WORK)/finish.sha256
	$(ECO4_FLOW) do-finish do-gds > $(ECO4)/finish.log 2>&1 || { tail -30 $(ECO4)/finish.log; exit 1; }
	grep -E "^final:" $(ECO4)/finish.log

eco4-route: $(ECO4_GDS)

# Four-state check of the patched copy, on its RTL and its synthesized netlist
.PHONY: eco4-xcheck

eco4-xcheck: eco4-synth
	$(MAKE) --no-print-directory xcheck RTL_LIST=$(ECO4_RTL_LIST) XCHECK_NETLIST=$(ECO4_SYNTH)/dpd_adapt.v \
		XCHECK_DIR=$(ECO4)/xcheck XCHECK_BENCH=$(ECO4_SRC)/tests/cases/xcheck/tb_xcheck.sv

# Spare map and spare check of 1.4
# The map marks the spares that 1.4 uses, from the mapping's table, and is committed with its generator. The check
# takes the used spares from the committed map and judges every other spare as in 1.3.
ECO4_SPARE_MAP = doc/spare_map_1_4.csv

.PHONY: eco4-spare-map eco4-check-spares

eco4-spare-map: $(ECO4_DEF) $(MACRO_LEF)
	python3 scripts/spare_map.py $(ECO4_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--used $(ECO4)/spares_used.csv --csv $(ECO4_SPARE_MAP) --rst doc/spare_map_1_4.rst

eco4-check-spares: $(MACRO_LEF)
	@mkdir -p $(BUILD)/own_checks_eco4
	@echo "own check: spare cells of $(ECO4_DEF)"
	@python3 scripts/check_spares.py $(ECO4_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--limit $(ECO3_COVERAGE) --used $(ECO4_SPARE_MAP) > $(BUILD)/own_checks_eco4/spares.log 2>&1; status=$$?; \
		grep -E '^(FIGURE |PASS |FAIL |fail: |coverage: |spares: )' $(BUILD)/own_checks_eco4/spares.log; exit $$status

# Scan shift of 1.4: the spare flip-flops that 1.4 uses are on chain 5, and the others stay off every chain
ECO4_USED_FLOPS = $(shell sed -n 's/^[^,]*,\(spare_c[0-9]*_flop\),.*,used,.*/\1/p' $(ECO4_SPARE_MAP) | paste -sd, -)

.PHONY: eco4-scan-shift

eco4-scan-shift: $(ECO4_NETLIST)
	scripts/scan_shift.sh $(ECO4_NETLIST) $(ECO4)/scan_shift $(THREADS) 'spare_*' '$(ECO4_USED_FLOPS)'

# Equivalence of the routed 1.4 netlist with the 1.4 RTL, and its four-state check
.PHONY: eco4-equiv eco4-xcheck-routed

eco4-equiv: $(ECO4_NETLIST) eco4-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO4_NETLIST) EQUIV_DIR=$(ECO4)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(ECO4_RTL_LIST)

eco4-xcheck-routed: $(ECO4_NETLIST) eco4-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(ECO4_NETLIST) \
		XCHECK_ROUTED_DIR=$(ECO4)/xcheck_routed XCHECK_BENCH=$(ECO4_SRC)/tests/cases/xcheck/tb_xcheck.sv

# Sign-off of 1.4, and the own checks on its layout
# The release run gives 1.4 the release bars (SIGNOFF_FLAGS=--release).
.PHONY: eco4-signoff-run eco4-handoff eco4-check-lef eco4-image

ECO4_OWN = CONFIG=signoff/dpd_adapt_eco4.toml SIGNOFF_NAME=dpd_adapt_eco4 OWN_CHECKS=$(BUILD)/own_checks_eco4 \
	OWN_DEF=$(ECO4_DEF) RELEASE_RESULTS=$(ECO4_RESULTS) VIEWS_ROOT=$(ECO4)/views HANDOFF=$(ECO4)/handoff \
	EXTRA_OWN_LOGS=$(BUILD)/own_checks_eco4/spares.log

eco4-signoff-run:
	-$(MAKE) --no-print-directory eco4-check-spares
	$(MAKE) --no-print-directory signoff-run $(ECO4_OWN)

# Hand-off views of 1.4
# 1.4 takes the place of the earlier releases only if its abstract agrees with that of 1.0.
eco4-handoff: $(ECO4_GDS)
	$(MAKE) --no-print-directory release-views $(ECO4_OWN)
	$(MAKE) --no-print-directory eco4-check-lef

eco4-check-lef:
	python3 scripts/compare_lef.py $(BUILD)/handoff/dpd_adapt.lef $(ECO4)/handoff/dpd_adapt.lef \
		> $(ECO4)/lef_compare.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|fail:)" $(ECO4)/lef_compare.log; exit $$status

# Picture of the used spares and the new nets for the ECO's record
ECO4_USED_SPARES = $(shell sed -n 's/^[^,]*,\(spare_c[0-9]*_[a-z0-9]*\),.*,used,.*/\1/p' $(ECO4_SPARE_MAP) | paste -sd, -)

eco4-image: $(ECO4_DEF) $(OWN_VARS)
	mkdir -p doc/images
	. ./$(OWN_VARS) && DEF_FILE=$(ECO4_DEF) IMAGE_FILE=$(ECO4)/eco4_patch.png IMAGE_WIDTH=1600 \
		USED_SPARES='$(ECO4_USED_SPARES)' QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/eco4_image.tcl
	python3 scripts/shrink_png.py $(ECO4)/eco4_patch.png doc/images/eco4_patch.png 2

# The spare check of 1.4 must fail without the map of used spares, and with a map that marks other spares used
.PHONY: eco4-check-spares-bad-inputs

eco4-check-spares-bad-inputs: $(MACRO_LEF)
	@mkdir -p $(ECO4)/spare_check
	@sed -e 's/,used,/,free,/' $(ECO4_SPARE_MAP) > $(ECO4)/spare_check/none_used.csv
	@sed -e 's/\(spare_c4[12]_[a-z0-9]*\),\(.*\),free,$$/\1,\2,used,moved/' $(ECO4)/spare_check/none_used.csv \
		> $(ECO4)/spare_check/wrong_used.csv
	@for case in none_used wrong_used; do \
		python3 scripts/check_spares.py $(ECO4_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
			--limit $(ECO3_COVERAGE) --used $(ECO4)/spare_check/$$case.csv > $(ECO4)/spare_check/$$case.log 2>&1; \
		if grep -q '^FAIL spare_cells' $(ECO4)/spare_check/$$case.log; then \
			echo "bad input $$case: $$(grep '^FAIL spare_cells' $(ECO4)/spare_check/$$case.log)"; \
		else echo "bad input $$case: the spare check did not fail"; exit 1; fi; \
	done

# Rebuilt 1.4 against the released layout
# The release run stops here when the rebuilt 1.4 differs from the layout that release 1.4 shipped, whose digest
# is committed. A script that only 1.4 uses could otherwise change its wiring unseen.
.PHONY: eco4-release-compare eco4-release-compare-bad-input

ECO4_RELEASE_DIGEST = eco/eco4/release_1_4.digest

$(ECO4)/release.checked: $(ECO4_GDS) $(ECO4_DEF) $(ECO4_RELEASE_DIGEST) scripts/layout_digest.py
	rm -f $@
	python3 scripts/layout_digest.py compare $(ECO4_RELEASE_DIGEST) $(ECO4_DEF) $(ECO4_GDS) \
		> $(ECO4)/release_digest.log 2>&1 \
		|| { cat $(ECO4)/release_digest.log; echo "eco4: the rebuilt 1.4 is not the released layout"; exit 1; }
	tail -1 $(ECO4)/release_digest.log
	touch $@

eco4-release-compare: $(ECO4)/release.checked

# The comparison must fail on a copy of the rebuilt 1.4 with one component moved by one site
eco4-release-compare-bad-input: $(ECO4_GDS) $(ECO4_DEF)
	@mkdir -p $(ECO4)/release_digest_bad
	@awk '/^COMPONENTS/ { inside = 1 } inside && !moved && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
		sub(/\( [0-9]+ /, "( " (x + 54) " "); moved = 1 } { print }' $(ECO4_DEF) > $(ECO4)/release_digest_bad/moved.def
	@if python3 scripts/layout_digest.py compare $(ECO4_RELEASE_DIGEST) $(ECO4)/release_digest_bad/moved.def $(ECO4_GDS) \
		> $(ECO4)/release_digest_bad/compare.log 2>&1; then \
		echo "bad input moved.def: the comparison passed"; exit 1; fi
	@echo "bad input moved.def: $$(grep '^FAIL' $(ECO4)/release_digest_bad/compare.log)"
