# Release 2.1: leakage and power recovery, as an ECO on the routed layout of release 2.0
# The steps of 1.2's recovery run with 2.1's settings, into the flow variant eco1 of 2.0's work folder.

R21 = $(BUILD)/release21
R21_CONFIG = signoff/dpd_adapt_1474_eco1.toml
R21_RESULTS = $(R2_FLOW_WORK)/results/asap7/dpd_adapt/eco1
R21_REPORTS = $(R2_FLOW_WORK)/reports/asap7/dpd_adapt/eco1
R21_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dpd_adapt_1474/config.mk WORK_HOME=$(CURDIR)/$(R2_FLOW_WORK) \
	BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) FLOW_VARIANT=eco1
R21_DEF = $(R21_RESULTS)/6_final.def
R21_GDS = $(R21_RESULTS)/6_final.gds
R21_NETLIST = $(R21_RESULTS)/6_final.v
R21_LEAKAGE = $(R21)/leakage_ss.txt

# Margins of the ECO, in ps
# The record of 2.1 derives them from the stage's correlation with sign-off on the 2.0 start.
R21_SETUP_MARGIN ?= 5
R21_HOLD_MARGIN ?= 5
R21_BIN_LOOP_MARGIN ?= 30
R21_REMOVAL_MARGIN ?= 10
R21_MEMORY_LEAD ?= 30
R21_SLEW_LIMIT ?= 310

# The clock trees stay as 2.0 built them from 1.2's cells, since the count finds no saving there.
R21_SETTINGS = RECOVERY_TAG=eco21 RECOVERY_EXTRACTION=open RECOVERY_CLOCK_STEP=0 RECOVERY_ORDER=leakage \
	RECOVERY_LEAD_FROM=earliest RECOVERY_KEEP_FEEDER_LEAVES=1 RECOVERY_BIN_LOOP_CONE=1 RECOVERY_KEEP_PORT_BUFFERS=1 RECOVERY_MEND_LEADS=1 RECOVERY_LEAKAGE_TABLE=$(CURDIR)/$(R21_LEAKAGE) \
	RECOVERY_SETUP_MARGIN="$(R21_SETUP_MARGIN)" RECOVERY_HOLD_MARGIN="$(R21_HOLD_MARGIN)" \
	RECOVERY_BIN_LOOP_MARGIN="$(R21_BIN_LOOP_MARGIN)" RECOVERY_REMOVAL_MARGIN="$(R21_REMOVAL_MARGIN)" \
	RECOVERY_MEMORY_LEAD="$(R21_MEMORY_LEAD)" RECOVERY_SLEW_LIMIT="$(R21_SLEW_LIMIT)"
R21_START_SCRIPTS = eco/eco2/clock.tcl eco/eco2/common.tcl flow/figures.tcl flow/clock_tree.tcl \
	scripts/extract_views_spef.tcl

.PHONY: r21-start r21-count r21-route

# Leakage of every cell at SS, by which the data step orders its candidates
$(R21_LEAKAGE): scripts/cell_leakage.py $(OWN_VARS)
	@mkdir -p $(@D)
	. ./$(OWN_VARS) && python3 scripts/cell_leakage.py $@ $$WC_NLDM_LIB_FILES

# Start of the ECO: the released 2.0 layout as make rebuilds it, recorded and timed
$(R21)/start.sha256: tools_force
	@mkdir -p $(@D)
	@{ echo '$(R21_SETTINGS)'; sha256sum $(R21_START_SCRIPTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21)/data.sha256: tools_force $(R21_LEAKAGE)
	@mkdir -p $(@D)
	@{ echo '$(R21_SETTINGS)'; sha256sum $(R21_START_SCRIPTS) eco/eco2/data.tcl flow/eco_changes.tcl $(R21_LEAKAGE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R21_RESULTS)/eco21_clock.odb: $(R2)/release.checked $(R21)/start.sha256
	rm -rf $(R21_RESULTS) $(R21_REPORTS) $(R2_FLOW_WORK)/logs/asap7/dpd_adapt/eco1
	mkdir -p $(R21_RESULTS)
	cp $(R2_RESULTS)/6_final.odb $(R21_RESULTS)/eco21_start.odb
	cp $(R2_RESULTS)/6_final.sdc $(R21_RESULTS)/eco21_start.sdc
	$(R21_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2/clock.tcl RUN_LOG_NAME_STEM=eco21_start $(R21_SETTINGS) \
		> $(R21)/start.log 2>&1 || true
	test -s $@ || { grep -E "^eco21|Error" $(R21)/start.log | tail -30; echo "eco21: the start step wrote no database"; exit 1; }
	grep -E "^eco21: " $(R21)/start.log

r21-start: $(R21_RESULTS)/eco21_clock.odb

# Count of the changes that keep the margins on the start, before any change is kept
# Alone, each change is undone before the next is tried; together, they add up as in the data step, but
# nothing is routed or written.
$(R21)/count_alone.tsv $(R21)/count_together.tsv: $(R21)/count_%.tsv: $(R21_RESULTS)/eco21_clock.odb $(R21)/data.sha256
	$(R21_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2/data.tcl RUN_LOG_NAME_STEM=eco21_count_$* $(R21_SETTINGS) \
		RECOVERY_COUNT=$* > $(R21)/count_$*.log 2>&1 || true
	test -s $(R21_REPORTS)/eco21_count_$*.tsv || { grep -E "^eco21|Error" $(R21)/count_$*.log | tail -30; \
		echo "eco21: the count wrote no list"; exit 1; }
	cp $(R21_REPORTS)/eco21_count_$*.tsv $@
	grep -E "^eco21: " $(R21)/count_$*.log | grep -v " macro "

r21-count: $(R21)/count_alone.tsv $(R21)/count_together.tsv

# Data step, hold at FF and the repair round after routing
$(R21_RESULTS)/5_route.odb: $(R21_RESULTS)/eco21_clock.odb $(R21)/data.sha256
	rm -f $@ $(R21_RESULTS)/6_*
	$(R21_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2/data.tcl RUN_LOG_NAME_STEM=eco21_data $(R21_SETTINGS) \
		> $(R21)/data.log 2>&1 || true
	test -s $@ || { grep -E "^eco21|Error" $(R21)/data.log | tail -30; echo "eco21: the data step wrote no database"; exit 1; }
	cp $(R21_RESULTS)/eco21_start.sdc $(R21_RESULTS)/5_route.sdc
	grep -E "^eco21: " $(R21)/data.log

$(R21_GDS) $(R21_DEF) $(R21_NETLIST) &: $(R21_RESULTS)/5_route.odb
	$(R21_FLOW) do-finish do-gds > $(R21)/finish.log 2>&1 || { tail -30 $(R21)/finish.log; exit 1; }
	grep -E "^final:" $(R21)/finish.log

r21-route: $(R21_GDS)

# Feed points of the 2.1 supplies, from its routed grid, which is 2.0's
R21_POWER_SOURCES = $(R21)/power_sources.toml

$(R21_POWER_SOURCES): $(R21_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(R21_DEF) $@ r2-power-sources

# Sign-off of 2.1, and the own checks on its layout
# The SLVT share is held to 2.1's own bound: the start's 30.93% less three quarters of the 18.26 points that the
# counted swaps take out of SLVT (signoff/dpd_adapt_1474_eco1.toml gives the count).
R21_SLVT_LIMIT = 17.2
R21_OWN = CONFIG=$(R21_CONFIG) SIGNOFF_NAME=dpd_adapt_1474_eco1 OWN_CHECKS=$(R21)/own_checks OWN_DEF=$(R21_DEF) \
	RELEASE_RESULTS=$(R21_RESULTS) VIEWS_ROOT=$(R21)/views HANDOFF=$(R21)/handoff \
	EXTRA_OWN_LOGS=$(R21)/own_checks/spares.log OWN_FUNC_SDC=$(R2_SDC_FUNC) SLVT_LIMIT=$(R21_SLVT_LIMIT)

.PHONY: r21-signoff-run r21-check-spares r21-scan-shift r21-xcheck-routed r21-equiv

r21-signoff-run:
	-$(MAKE) --no-print-directory r21-check-spares
	$(MAKE) --no-print-directory signoff-run $(R21_OWN)

r21-check-spares: $(MACRO_LEF)
	@mkdir -p $(R21)/own_checks
	@echo "own check: spare cells of $(R21_DEF)"
	@python3 scripts/check_spares.py $(R21_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--limit $(ECO3_COVERAGE) > $(R21)/own_checks/spares.log 2>&1; status=$$?; \
		grep -E '^(FIGURE |PASS |FAIL |fail: |coverage: |spares: )' $(R21)/own_checks/spares.log; exit $$status

# Scan shift, four-state check and equivalence of the routed 2.1, whose function is 2.0's
r21-scan-shift:
	scripts/scan_shift.sh $(R21_NETLIST) $(R21)/scan_shift $(THREADS) 'spare_*'

r21-xcheck-routed: r2-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(R21_NETLIST) \
		XCHECK_ROUTED_DIR=$(R21)/xcheck_routed XCHECK_BENCH=$(R2_SRC)/tests/cases/xcheck/tb_xcheck.sv

r21-equiv: r2-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R21_NETLIST) EQUIV_DIR=$(R21)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(R2_RTL_LIST)

# Digest of the released 2.1 layout
# It comes from the layout of the recorded sign-off run of 2.1, and make signoff compares the rebuilt 2.1 with it.
R21_RELEASE_DIGEST = release21/release_2_1.digest

.PHONY: r21-digest r21-release-compare r21-release-compare-bad-input

r21-digest: $(R21_DEF)
	python3 scripts/layout_digest.py write $(R21_DEF) $(R21_GDS) $(R21_RELEASE_DIGEST)

$(R21)/release.checked: $(R21_DEF) $(R21_RELEASE_DIGEST) scripts/layout_digest.py
	rm -f $@
	python3 scripts/layout_digest.py compare $(R21_RELEASE_DIGEST) $(R21_DEF) $(R21_GDS) > $(R21)/release_digest.log 2>&1 \
		|| { cat $(R21)/release_digest.log; echo "release21: the rebuilt 2.1 is not the released layout"; exit 1; }
	tail -1 $(R21)/release_digest.log
	touch $@

r21-release-compare: $(R21)/release.checked

# The comparison must fail on a copy of the rebuilt 2.1 with one component moved by one site
r21-release-compare-bad-input: $(R21_DEF)
	@mkdir -p $(R21)/release_digest_bad
	@awk '/^COMPONENTS/ { inside = 1 } inside && !moved && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
		sub(/\( [0-9]+ /, "( " (x + 54) " "); moved = 1 } { print }' $(R21_DEF) > $(R21)/release_digest_bad/moved.def
	@if python3 scripts/layout_digest.py compare $(R21_RELEASE_DIGEST) $(R21)/release_digest_bad/moved.def \
		$(R21_GDS) > $(R21)/release_digest_bad/compare.log 2>&1; then \
		echo "bad input moved.def: the comparison passed"; exit 1; fi
	@echo "bad input moved.def: $$(grep '^FAIL' $(R21)/release_digest_bad/compare.log)"

# Checks of 2.1 in the release run, with the release bars unless signoff/pending holds a row of it
R21_RELEASE_FLAGS = $(if $(shell grep -s '^dpd_adapt_1474_eco1' signoff/pending),,--release)

.PHONY: release-checks-2.1

release-checks-2.1: | release-checks-2.0
	$(call run_part,r21-route)
	$(call run_part,r21-release-compare)
	$(call run_part,$(R21_POWER_SOURCES))
	@if [ -z "$(R21_RELEASE_FLAGS)" ]; then \
		echo "signoff: the release bars of 2.1 are left out, since signoff/pending holds rows of dpd_adapt_1474_eco1"; fi
	$(call run_part,r21-signoff-run SIGNOFF_FLAGS=$(R21_RELEASE_FLAGS))
	$(call run_part,r21-scan-shift)
	$(call run_part,r21-xcheck-routed)
	$(call run_part,r21-equiv)
	$(call run_part,r21-handoff)
	$(call run_part,r21-edge-hold EDGE_HOLD_FLAGS=--notes-may-stay)

# Picture of the changed cells for the record of 2.1
.PHONY: r21-image

r21-image: $(R21_DEF) $(OWN_VARS)
	mkdir -p doc/images
	. ./$(OWN_VARS) && DEF_FILE=$(R21_DEF) CHANGES_FILE=$(R21_REPORTS)/eco21_changes.rpt \
		IMAGE_FILE=$(R21)/eco21_cells.png IMAGE_WIDTH=1600 IMAGE_CLOCK_CHANGES=0 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/eco2_image.tcl
	python3 scripts/shrink_png.py $(R21)/eco21_cells.png doc/images/release21_cells.png 2
