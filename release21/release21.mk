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

# The clock trees stay as 2.0 built them from 1.2's cells, since the count finds no saving there.
R21_SETTINGS = RECOVERY_TAG=eco21 RECOVERY_EXTRACTION=open RECOVERY_CLOCK_STEP=0 RECOVERY_ORDER=leakage \
	RECOVERY_LEAD_FROM=earliest RECOVERY_KEEP_FEEDER_LEAVES=1 RECOVERY_LEAKAGE_TABLE=$(CURDIR)/$(R21_LEAKAGE) \
	RECOVERY_SETUP_MARGIN="$(R21_SETUP_MARGIN)" RECOVERY_HOLD_MARGIN="$(R21_HOLD_MARGIN)" \
	RECOVERY_BIN_LOOP_MARGIN="$(R21_BIN_LOOP_MARGIN)" RECOVERY_REMOVAL_MARGIN="$(R21_REMOVAL_MARGIN)" \
	RECOVERY_MEMORY_LEAD="$(R21_MEMORY_LEAD)"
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

$(R21)/data.sha256: tools_force
	@mkdir -p $(@D)
	@{ echo '$(R21_SETTINGS)'; sha256sum $(R21_START_SCRIPTS) eco/eco2/data.tcl $(R21_LEAKAGE); } > $@.new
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

# Count of the changes that each keep the margins alone on the start, before any change is kept
$(R21)/count.tsv: $(R21_RESULTS)/eco21_clock.odb $(R21)/data.sha256
	$(R21_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2/data.tcl RUN_LOG_NAME_STEM=eco21_count $(R21_SETTINGS) \
		RECOVERY_COUNT=1 > $(R21)/count.log 2>&1 || true
	test -s $(R21_REPORTS)/eco21_count.tsv || { grep -E "^eco21|Error" $(R21)/count.log | tail -30; \
		echo "eco21: the count wrote no list"; exit 1; }
	cp $(R21_REPORTS)/eco21_count.tsv $@
	grep -E "^eco21: " $(R21)/count.log

r21-count: $(R21)/count.tsv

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
