# Release 1.2: power recovery, as an ECO on the routed layout of release 1.1

ECO2 = $(BUILD)/eco2
ECO2_DIGEST = eco/eco2/release_1_1.digest
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapt/eco2
ECO2_FLOW = $(FLOW) FLOW_VARIANT=eco2
ECO2_DEF = $(ECO2_RESULTS)/6_final.def
ECO2_GDS = $(ECO2_RESULTS)/6_final.gds
ECO2_NETLIST = $(ECO2_RESULTS)/6_final.v

# Margins and targets of the ECO, in ps
# The record of the ECO derives them.
ECO2_SETUP_MARGIN ?= 10
ECO2_HOLD_MARGIN ?= 5
ECO2_BIN_LOOP_MARGIN ?= 30
ECO2_REMOVAL_MARGIN ?= 10
ECO2_CLOCK_SLEW ?= 45
ECO2_LEAF_SHIFT ?= 12 5
ECO2_LEAF_TOLERANCE ?= 3
ECO2_TRUNK_TOLERANCE ?= 4
ECO2_MEMORY_LEAD ?= 30
ECO2_INSERTION_MATCH ?= 10
ECO2_PORT_SPREAD ?= 25

# Clock buffers from the least power to the most
# The order is the power that each gave as a leaf of the 1.0 tree at SS.
ECO2_CLOCK_CELLS ?= BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R \
	BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_R \
	BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_R BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_L \
	BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL

ECO2_SETTINGS = RECOVERY_SETUP_MARGIN="$(ECO2_SETUP_MARGIN)" RECOVERY_HOLD_MARGIN="$(ECO2_HOLD_MARGIN)" \
	RECOVERY_BIN_LOOP_MARGIN="$(ECO2_BIN_LOOP_MARGIN)" RECOVERY_REMOVAL_MARGIN="$(ECO2_REMOVAL_MARGIN)" \
	RECOVERY_CLOCK_SLEW="$(ECO2_CLOCK_SLEW)" RECOVERY_LEAF_SHIFT="$(ECO2_LEAF_SHIFT)" \
	RECOVERY_LEAF_TOLERANCE="$(ECO2_LEAF_TOLERANCE)" RECOVERY_TRUNK_TOLERANCE="$(ECO2_TRUNK_TOLERANCE)" \
	RECOVERY_MEMORY_LEAD="$(ECO2_MEMORY_LEAD)" RECOVERY_INSERTION_MATCH="$(ECO2_INSERTION_MATCH)" \
	RECOVERY_PORT_SPREAD="$(ECO2_PORT_SPREAD)" RECOVERY_CLOCK_CELLS="$(ECO2_CLOCK_CELLS)"

.PHONY: eco2-start eco2-digest eco2-route

# Start of the ECO: the released 1.1 layout as make rebuilds it
$(ECO2)/start.checked: $(ECO1_GDS) $(ECO1_DEF) $(ECO2_DIGEST) scripts/layout_digest.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/layout_digest.py compare $(ECO2_DIGEST) $(ECO1_DEF) $(ECO1_GDS) > $(ECO2)/start_digest.log 2>&1 \
		|| { cat $(ECO2)/start_digest.log; echo "eco2: the rebuilt start is not the released 1.1 layout"; exit 1; }
	tail -1 $(ECO2)/start_digest.log
	touch $@

eco2-start: $(ECO2)/start.checked

# Write the digest of the released 1.1 layout (only when that release is made)
eco2-digest: $(ECO1_GDS) $(ECO1_DEF)
	python3 scripts/layout_digest.py write $(ECO1_DEF) $(ECO1_GDS) $(ECO2_DIGEST)

# ECO on the routed database of 1.1, into the flow's variant eco2
# The clock step saves its database, so a change to the data step alone starts from there.
$(ECO2)/clock.sha256: tools_force
	@mkdir -p $(@D)
	@{ echo '$(ECO2_SETTINGS)'; sha256sum eco/eco2/clock.tcl eco/eco2/common.tcl flow/figures.tcl flow/clock_tree.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2)/data.sha256: tools_force
	@mkdir -p $(@D)
	@{ echo '$(ECO2_SETTINGS)'; sha256sum eco/eco2/data.tcl eco/eco2/common.tcl flow/eco_changes.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_RESULTS)/eco2_clock.odb: $(ECO2)/start.checked $(ECO2)/clock.sha256
	rm -rf $(ECO2_RESULTS) $(FLOW_WORK)/logs/asap7/dpd_adapt/eco2 $(FLOW_WORK)/reports/asap7/dpd_adapt/eco2
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO1_RESULTS)/6_final.odb $(ECO2_RESULTS)/eco2_start.odb
	cp $(ECO1_RESULTS)/6_final.sdc $(ECO2_RESULTS)/eco2_start.sdc
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2/clock.tcl RUN_LOG_NAME_STEM=eco2_clock $(ECO2_SETTINGS) \
		> $(ECO2)/clock.log 2>&1 || true
	test -s $@ || { grep -E "^eco2|Error" $(ECO2)/clock.log | tail -30; echo "eco2: the clock step wrote no database"; exit 1; }
	grep -E "^eco2: " $(ECO2)/clock.log

$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/eco2_clock.odb $(ECO2)/data.sha256
	rm -f $@ $(ECO2_RESULTS)/6_*
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2/data.tcl RUN_LOG_NAME_STEM=eco2_data $(ECO2_SETTINGS) \
		> $(ECO2)/data.log 2>&1 || true
	test -s $@ || { grep -E "^eco2|Error" $(ECO2)/data.log | tail -30; echo "eco2: the data step wrote no database"; exit 1; }
	cp $(ECO2_RESULTS)/eco2_start.sdc $(ECO2_RESULTS)/5_route.sdc
	grep -E "^eco2: " $(ECO2)/data.log

$(ECO2_GDS) $(ECO2_DEF) $(ECO2_NETLIST) &: $(ECO2_RESULTS)/5_route.odb $(FLOW_WORK)/finish.sha256
	$(ECO2_FLOW) do-finish do-gds > $(ECO2)/finish.log 2>&1 || { tail -30 $(ECO2)/finish.log; exit 1; }
	grep -E "^final:" $(ECO2)/finish.log

eco2-route: $(ECO2_GDS)

# Sign-off of 1.2, and the own checks on its layout
# The function is that of 1.1, so the patched copy of 1.1 is the reference of every functional check.
.PHONY: eco2-signoff-run eco2-scan-shift eco2-xcheck-routed eco2-equiv eco2-handoff eco2-check-lef

ECO2_OWN = CONFIG=signoff/dpd_adapt_eco2.toml SIGNOFF_NAME=dpd_adapt_eco2 OWN_CHECKS=$(BUILD)/own_checks_eco2 \
	OWN_DEF=$(ECO2_DEF) RELEASE_RESULTS=$(ECO2_RESULTS) VIEWS_ROOT=$(ECO2)/views HANDOFF=$(ECO2)/handoff

eco2-signoff-run:
	$(MAKE) --no-print-directory signoff-run $(ECO2_OWN)

eco2-scan-shift: $(ECO2_NETLIST)
	scripts/scan_shift.sh $(ECO2_NETLIST) $(ECO2)/scan_shift $(THREADS)

eco2-equiv: $(ECO2_NETLIST) eco1-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO2_NETLIST) EQUIV_DIR=$(ECO2)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(ECO1_RTL_LIST)

eco2-xcheck-routed: $(ECO2_NETLIST) eco1-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(ECO2_NETLIST) \
		XCHECK_ROUTED_DIR=$(ECO2)/xcheck_routed XCHECK_BENCH=$(ECO1_SRC)/tests/cases/xcheck/tb_xcheck.sv

# Hand-off views of 1.2
# 1.2 takes the place of 1.0 and 1.1 only if its abstract agrees with that of 1.0.
eco2-handoff: $(ECO2_GDS)
	$(MAKE) --no-print-directory release-views $(ECO2_OWN)
	$(MAKE) --no-print-directory eco2-check-lef

eco2-check-lef:
	python3 scripts/compare_lef.py $(BUILD)/handoff/dpd_adapt.lef $(ECO2)/handoff/dpd_adapt.lef \
		> $(ECO2)/lef_compare.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|fail:)" $(ECO2)/lef_compare.log; exit $$status

# Picture of the resized cells for the ECO's record
.PHONY: eco2-image

eco2-image: $(ECO2_DEF) $(OWN_VARS)
	mkdir -p doc/images
	. ./$(OWN_VARS) && DEF_FILE=$(ECO2_DEF) CHANGES_FILE=$(FLOW_WORK)/reports/asap7/dpd_adapt/eco2/eco2_changes.rpt \
		IMAGE_FILE=$(ECO2)/eco2_cells.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/eco2_image.tcl
	python3 scripts/shrink_png.py $(ECO2)/eco2_cells.png doc/images/eco2_cells.png 2
