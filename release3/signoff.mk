# Release 3.0: power recovery as the last stage, sign-off and the own checks

# Power recovery on the routed layout
# The steps of 1.2's and 2.1's recovery run in their order on the routed 3.0, into the flow variant recovery of
# 3.0's work folder. The hold margin of the data step is the layout's constraints' own, so the margin that they
# add at the obs_* and AXI handshake inputs stays with every change.
R3_RECOVERY_RESULTS = $(R3_FLOW_WORK)/results/asap7/dpd_adapt/recovery
R3_RECOVERY_REPORTS = $(R3_FLOW_WORK)/reports/asap7/dpd_adapt/recovery
R3_RECOVERY_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dpd_adapt_wide/config.mk WORK_HOME=$(CURDIR)/$(R3_FLOW_WORK) \
	BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) FLOW_VARIANT=recovery
R3_ROUTED_DEF = $(R3_RECOVERY_RESULTS)/6_final.def
R3_ROUTED_GDS = $(R3_RECOVERY_RESULTS)/6_final.gds
R3_ROUTED_NETLIST = $(R3_RECOVERY_RESULTS)/6_final.v

# Margins of the recovery, in ps
# 3.0 runs at 1.2's clock, so the setup margin is 1.2's 10 ps. With 2.1's 5 ps the first recovery ended at
# -0.5 ps of setup at SS, since rerouting the changed nets took 21 ps from the start and 4.6 ps more in the
# repair round (run release3_first_pass).
R3_SETUP_MARGIN ?= 10
R3_HOLD_MARGIN ?= 5
R3_BIN_LOOP_MARGIN ?= 30
R3_REMOVAL_MARGIN ?= 10
R3_MEMORY_LEAD ?= 30
R3_SLEW_LIMIT ?= 310

R3_RECOVERY_SETTINGS = RECOVERY_TAG=eco30 RECOVERY_EXTRACTION=open RECOVERY_CLOCK_STEP=0 RECOVERY_ORDER=leakage \
	RECOVERY_LEAD_FROM=earliest RECOVERY_KEEP_FEEDER_LEAVES=1 RECOVERY_BIN_LOOP_CONE=1 RECOVERY_KEEP_PORT_BUFFERS=1 \
	RECOVERY_MEND_LEADS=1 RECOVERY_LEAKAGE_TABLE=$(CURDIR)/$(R21_LEAKAGE) \
	RECOVERY_SETUP_MARGIN="$(R3_SETUP_MARGIN)" RECOVERY_HOLD_MARGIN="$(R3_HOLD_MARGIN)" \
	RECOVERY_BIN_LOOP_MARGIN="$(R3_BIN_LOOP_MARGIN)" RECOVERY_REMOVAL_MARGIN="$(R3_REMOVAL_MARGIN)" \
	RECOVERY_MEMORY_LEAD="$(R3_MEMORY_LEAD)" RECOVERY_SLEW_LIMIT="$(R3_SLEW_LIMIT)"
R3_RECOVERY_SCRIPTS = eco/eco2/clock.tcl eco/eco2/common.tcl eco/eco2/data.tcl flow/eco_changes.tcl \
	flow/figures.tcl flow/clock_tree.tcl scripts/extract_views_spef.tcl

.PHONY: r3-recovery-start r3-recovery r3-final

$(R3)/recovery.sha256: tools_force $(R21_LEAKAGE)
	@mkdir -p $(@D)
	@{ echo '$(R3_RECOVERY_SETTINGS)'; sha256sum $(R3_RECOVERY_SCRIPTS) $(R21_LEAKAGE); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Start step: the routed layout, timed and with its tree measured
$(R3_RECOVERY_RESULTS)/eco30_clock.odb: $(R3_RESULTS)/6_final.gds $(R3)/recovery.sha256
	rm -rf $(R3_RECOVERY_RESULTS) $(R3_RECOVERY_REPORTS) $(R3_FLOW_WORK)/logs/asap7/dpd_adapt/recovery
	mkdir -p $(R3_RECOVERY_RESULTS)
	cp $(R3_RESULTS)/6_final.odb $(R3_RECOVERY_RESULTS)/eco30_start.odb
	cp $(R3_RESULTS)/6_final.sdc $(R3_RECOVERY_RESULTS)/eco30_start.sdc
	$(R3_RECOVERY_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2/clock.tcl RUN_LOG_NAME_STEM=eco30_start \
		$(R3_RECOVERY_SETTINGS) > $(R3)/recovery_start.log 2>&1 || true
	test -s $@ || { grep -E "^eco30|Error" $(R3)/recovery_start.log | tail -30; \
		echo "eco30: the start step wrote no database"; exit 1; }
	grep -E "^eco30: " $(R3)/recovery_start.log

r3-recovery-start: r3-synth r3-macros
	$(MAKE) --no-print-directory $(R3_RECOVERY_RESULTS)/eco30_clock.odb

# Data step, hold at FF and the repair round after routing
$(R3_RECOVERY_RESULTS)/5_route.odb: $(R3_RECOVERY_RESULTS)/eco30_clock.odb
	rm -f $@ $(R3_RECOVERY_RESULTS)/6_*
	$(R3_RECOVERY_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2/data.tcl RUN_LOG_NAME_STEM=eco30_data \
		$(R3_RECOVERY_SETTINGS) > $(R3)/recovery_data.log 2>&1 || true
	test -s $@ || { grep -E "^eco30|Error" $(R3)/recovery_data.log | tail -30; \
		echo "eco30: the data step wrote no database"; exit 1; }
	cp $(R3_RECOVERY_RESULTS)/eco30_start.sdc $(R3_RECOVERY_RESULTS)/5_route.sdc
	grep -E "^eco30: " $(R3)/recovery_data.log

$(R3_ROUTED_GDS) $(R3_ROUTED_DEF) $(R3_ROUTED_NETLIST) &: $(R3_RECOVERY_RESULTS)/5_route.odb
	$(R3_RECOVERY_FLOW) do-finish do-gds > $(R3)/recovery_finish.log 2>&1 \
		|| { tail -30 $(R3)/recovery_finish.log; exit 1; }
	grep -E "^final:" $(R3)/recovery_finish.log

r3-recovery: r3-route
	$(MAKE) --no-print-directory $(R3_ROUTED_GDS)

r3-final: r3-recovery

# Feed points of the 3.0 supplies, from its routed grid
R3_POWER_SOURCES = $(R3)/power_sources.toml

.PHONY: r3-power-sources

$(R3_POWER_SOURCES): $(R3_ROUTED_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(R3_ROUTED_DEF) $@ r3-power-sources

r3-power-sources: $(R3_POWER_SOURCES)
	cp $(R3_POWER_SOURCES) signoff/power_sources_wide.toml

# Sign-off of 3.0, and the own checks on its layout
# The own checks read 3.0's flow settings, whose kit files hold the new memories.
R3_OWN = CONFIG=$(R3_CONFIG) SIGNOFF_NAME=dpd_adapt_wide OWN_CHECKS=$(R3)/own_checks OWN_DEF=$(R3_ROUTED_DEF) \
	RELEASE_RESULTS=$(R3_RECOVERY_RESULTS) VIEWS_ROOT=$(R3)/views HANDOFF=$(R3)/handoff \
	OWN_FLOW_CONFIG=flow/dpd_adapt_wide/config.mk OWN_FUNC_SDC=$(R3_SDC_FUNC) \
	EXTRA_OWN_LOGS="$(R3)/own_checks/spares.log $(R3)/edge_hold/edge_hold.log"

.PHONY: r3-signoff-run r3-check-spares r3-edge-hold r3-scan-shift r3-xcheck r3-xcheck-routed r3-equiv

# Ports of the routed 1.0, which sign-off's frozen check compares with 3.0's
# The check reads its start with 3.0's LEF list, which has no 2048x39, so the start is the routed 1.0 without
# its three 2048x39 instances. The ports and pins are those of 1.0.
R3_FROZEN_START = $(R3)/start_1_0.def

$(R3_FROZEN_START): $(BUILD)/flow/results/asap7/dpd_adapt/base/6_final.def scripts/start_without_macros.py
	@mkdir -p $(@D)
	python3 scripts/start_without_macros.py $< $@ --masters fakeram7_2048x39

r3-signoff-run: $(R3_FROZEN_START)
	-$(MAKE) --no-print-directory r3-check-spares
	-$(MAKE) --no-print-directory r3-edge-hold
	$(MAKE) --no-print-directory signoff-run $(R3_OWN)

# Spare check of 3.0, by the rule of 1.3, with the LEF of the new memories
R3_SPARE_LEFS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef $(MACRO_LEF)

r3-check-spares: $(MACRO_LEF)
	@mkdir -p $(R3)/own_checks
	@echo "own check: spare cells of $(R3_ROUTED_DEF)"
	@python3 scripts/check_spares.py $(R3_ROUTED_DEF) $(addprefix --lef ,$(R3_SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--limit $(ECO3_COVERAGE) > $(R3)/own_checks/spares.log 2>&1; status=$$?; \
		grep -E '^(FIGURE |PASS |FAIL |fail: |coverage: |spares: )' $(R3)/own_checks/spares.log; exit $$status

# Hold at the chip's edge, by the rules of 2.0, with both notes to be dropped
# The check's output goes to a log of its own, which the summary of the sign-off run reads.
.PHONY: r3-edge-hold-run

r3-edge-hold-run: EDGE_HOLD_DEF = $(R3_ROUTED_DEF)
r3-edge-hold-run: EDGE_HOLD_DIR = $(R3)/edge_hold
r3-edge-hold-run: EDGE_HOLD_SDC = $(R3_SDC_FUNC)
r3-edge-hold-run: export OWN_FLOW_CONFIG = flow/dpd_adapt_wide/config.mk

r3-edge-hold-run:
	$(edge_hold_recipe)

r3-edge-hold:
	@mkdir -p $(R3)/edge_hold
	@$(MAKE) --no-print-directory r3-edge-hold-run > $(R3)/edge_hold.log 2>&1; status=$$?; \
		cp $(R3)/edge_hold.log $(R3)/edge_hold/edge_hold.log; \
		grep -E '^(edge-hold: [0-9]|FIGURE |PASS |FAIL |fail: )' $(R3)/edge_hold.log; exit $$status

# Scan shift, four-state checks and equivalence of the routed 3.0
r3-scan-shift:
	scripts/scan_shift.sh $(R3_ROUTED_NETLIST) $(R3)/scan_shift $(THREADS) 'spare_*'

r3-xcheck: r3-synth
	$(MAKE) --no-print-directory xcheck RTL_LIST=$(R3_RTL_LIST) XCHECK_NETLIST=$(R3_SYNTH)/dpd_adapt.v \
		XCHECK_DIR=$(R3)/xcheck XCHECK_BENCH=$(R3_SRC)/tests/cases/xcheck/tb_xcheck.sv

r3-xcheck-routed: r3-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(R3_ROUTED_NETLIST) \
		XCHECK_ROUTED_DIR=$(R3)/xcheck_routed XCHECK_BENCH=$(R3_SRC)/tests/cases/xcheck/tb_xcheck.sv

r3-equiv: r3-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R3_ROUTED_NETLIST) EQUIV_DIR=$(R3)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(R3_RTL_LIST) KIT_MEMORY_NAMES="$(R3_MEMORIES)"

# Picture of the routed 3.0, as the README shows it
.PHONY: r3-routed-image

R3_OWN_VARS = $(R3)/own_checks/orfs/objects/asap7/dpd_adapt/base/vars.sh

r3-routed-image:
	@test -s $(R3_ROUTED_DEF) || { echo "r3-routed-image: no routed layout $(R3_ROUTED_DEF)"; exit 1; }
	$(MAKE) --no-print-directory $(R3_OWN_VARS) $(R3_OWN)
	mkdir -p doc/images
	. ./$(R3_OWN_VARS) && DEF_FILE=$(R3_ROUTED_DEF) IMAGE_FILE=$(R3)/routed.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -threads 2 -gui -no_init -exit scripts/save_image_floorplan.tcl
	python3 scripts/shrink_png.py $(R3)/routed.png $(R3)/routed_half.png 2
	python3 scripts/palette_png.py $(R3)/routed_half.png doc/images/routed_3_0.png 64 \
		--comment "Generated by make r3-routed-image from the routed layout of 3.0"

# Worst paths by class, setup at SS and hold at FF, with sign-off's parasitics
.PHONY: r3-path-classes

r3-path-classes:
	@test -s $(R3_ROUTED_DEF) || { echo "r3-path-classes: no routed layout $(R3_ROUTED_DEF)"; exit 1; }
	$(MAKE) --no-print-directory $(R3_OWN_VARS) $(R3_OWN)
	@mkdir -p $(R3)/path_classes
	@for corner in SS FF; do \
		( . ./$(R3_OWN_VARS) && export DEF_FILE=$(R3_ROUTED_DEF) CORNER=$$corner \
		  SPEF_FILE=$(BUILD)/signoff/dpd_adapt_wide/parasitics/$$corner.spef FUNC_SDC=$(R3_SDC_FUNC) \
		  RESULT_FILE=$(R3)/path_classes/$$corner.tsv WORK_DIR=$(R3)/path_classes && \
		  $(OPENROAD) scripts/report_path_classes.tcl ) > $(R3)/path_classes/$$corner.log 2>&1 \
			|| { tail -20 $(R3)/path_classes/$$corner.log; exit 1; }; \
		grep '^classes: ' $(R3)/path_classes/$$corner.log; \
	done

# Digest of the 3.0 layout of the recorded sign-off run
# make signoff rebuilds 3.0 from a clean checkout and stops if the rebuilt layout differs from it.
R3_RELEASE_DIGEST = release3/release_3_0.digest

.PHONY: r3-digest r3-release-compare r3-release-compare-bad-input

r3-digest: $(R3_ROUTED_DEF)
	python3 scripts/layout_digest.py write $(R3_ROUTED_DEF) $(R3_ROUTED_GDS) $(R3_RELEASE_DIGEST)

$(R3)/release.checked: $(R3_ROUTED_DEF) $(R3_RELEASE_DIGEST) scripts/layout_digest.py
	rm -f $@
	python3 scripts/layout_digest.py compare $(R3_RELEASE_DIGEST) $(R3_ROUTED_DEF) $(R3_ROUTED_GDS) \
		> $(R3)/release_digest.log 2>&1 \
		|| { cat $(R3)/release_digest.log; echo "release3: the rebuilt 3.0 is not the recorded layout"; exit 1; }
	tail -1 $(R3)/release_digest.log
	touch $@

r3-release-compare: $(R3)/release.checked

# The comparison must fail on a copy of the rebuilt 3.0 with one component moved by one site
r3-release-compare-bad-input: $(R3_ROUTED_DEF)
	@mkdir -p $(R3)/release_digest_bad
	@awk '/^COMPONENTS/ { inside = 1 } inside && !moved && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
		sub(/\( [0-9]+ /, "( " (x + 54) " "); moved = 1 } { print }' $(R3_ROUTED_DEF) > $(R3)/release_digest_bad/moved.def
	@if python3 scripts/layout_digest.py compare $(R3_RELEASE_DIGEST) $(R3)/release_digest_bad/moved.def \
		$(R3_ROUTED_GDS) > $(R3)/release_digest_bad/compare.log 2>&1; then \
		echo "bad input moved.def: the comparison passed"; exit 1; fi
	@echo "bad input moved.def: $$(grep '^FAIL' $(R3)/release_digest_bad/compare.log)"

# Checks of 3.0 in the release run
# 3.0 is built after 2.1, and runs the ordinary sign-off run, which compares its figures with the record. Its
# release bars and hand-off views are not part of the run yet.
.PHONY: release-checks-3.0

release-checks-3.0: | release-checks-2.2
	$(call run_part,r3-recovery)
	$(call run_part,r3-release-compare)
	$(call run_part,$(R3_POWER_SOURCES))
	$(call run_part,r3-signoff-run)
	$(call run_part,r3-scan-shift)
	$(call run_part,r3-xcheck)
	$(call run_part,r3-xcheck-routed)
	$(call run_part,r3-equiv)
