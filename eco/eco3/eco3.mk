# Release 1.3: spare cells, as a placement ECO on the routed layout of release 1.2

ECO3 = $(BUILD)/eco3
ECO3_DIGEST = eco/eco3/release_1_2.digest
ECO3_RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapt/eco3
ECO3_FLOW = $(FLOW) FLOW_VARIANT=eco3
ECO3_DEF = $(ECO3_RESULTS)/6_final.def
ECO3_GDS = $(ECO3_RESULTS)/6_final.gds
ECO3_NETLIST = $(ECO3_RESULTS)/6_final.v

# Cluster grid, in um
# The record of the ECO derives the pitch and the edge distance from the coverage distance.
ECO3_CLUSTER_ROWS ?= 8
ECO3_PITCH ?= 24
ECO3_EDGE ?= 6
ECO3_ROOM ?= 6
ECO3_COVERAGE ?= 20

# Kinds of spare and their cells
# SLVT, so that a spare can serve on a path with little slack. mux2 is an AO22 that takes the cluster's
# inverter on its select.
ECO3_KINDS ?= inv INVx1_ASAP7_75t_SL buf BUFx2_ASAP7_75t_SL nand2 NAND2x1_ASAP7_75t_SL nor2 NOR2x1_ASAP7_75t_SL \
	and2 AND2x2_ASAP7_75t_SL or2 OR2x2_ASAP7_75t_SL xor2 XOR2x1_ASAP7_75t_SL xnor2 XNOR2x1_ASAP7_75t_SL \
	aoi21 AOI21x1_ASAP7_75t_SL oai21 OAI21x1_ASAP7_75t_SL aoi22 AOI22x1_ASAP7_75t_SL oai22 OAI22x1_ASAP7_75t_SL \
	mux2 AO22x1_ASAP7_75t_SL flop SDFHx1_ASAP7_75t_SL
ECO3_TIE ?= TIELOx1_ASAP7_75t_L
ECO3_TIE_PIN ?= L

# The cluster steps are shared with 2.0, whose settings file names them SPARE_*.
ECO3_SETTINGS = SPARE_CLUSTER_ROWS="$(ECO3_CLUSTER_ROWS)" SPARE_PITCH="$(ECO3_PITCH)" SPARE_EDGE="$(ECO3_EDGE)" \
	SPARE_ROOM="$(ECO3_ROOM)" SPARE_KINDS="$(ECO3_KINDS)" SPARE_TIE="$(ECO3_TIE)" SPARE_TIE_PIN="$(ECO3_TIE_PIN)"

.PHONY: eco3-start eco3-digest eco3-route

# Start of the ECO: the released 1.2 layout as make rebuilds it
$(ECO3)/start.checked: $(ECO2_GDS) $(ECO2_DEF) $(ECO3_DIGEST) scripts/layout_digest.py
	@mkdir -p $(@D)
	rm -f $@
	python3 scripts/layout_digest.py compare $(ECO3_DIGEST) $(ECO2_DEF) $(ECO2_GDS) > $(ECO3)/start_digest.log 2>&1 \
		|| { cat $(ECO3)/start_digest.log; echo "eco3: the rebuilt start is not the released 1.2 layout"; exit 1; }
	tail -1 $(ECO3)/start_digest.log
	touch $@

eco3-start: $(ECO3)/start.checked

# Write the digest of the released 1.2 layout (only when that release is made)
eco3-digest: $(ECO2_GDS) $(ECO2_DEF)
	python3 scripts/layout_digest.py write $(ECO2_DEF) $(ECO2_GDS) $(ECO3_DIGEST)

# ECO on the routed database of 1.2, into the flow's variant eco3
$(ECO3)/spares.sha256: tools_force
	@mkdir -p $(@D)
	@{ echo '$(ECO3_SETTINGS)'; sha256sum eco/eco3/spares.tcl flow/spare_clusters.tcl flow/spare_ties.tcl eco/eco2/common.tcl \
		flow/eco_changes.tcl flow/figures.tcl flow/clock_tree.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO3_RESULTS)/5_route.odb: $(ECO3)/start.checked $(ECO3)/spares.sha256
	rm -rf $(ECO3_RESULTS) $(FLOW_WORK)/logs/asap7/dpd_adapt/eco3 $(FLOW_WORK)/reports/asap7/dpd_adapt/eco3
	mkdir -p $(ECO3_RESULTS)
	cp $(ECO2_RESULTS)/6_final.odb $(ECO3_RESULTS)/eco3_start.odb
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO3_RESULTS)/eco3_start.sdc
	$(ECO3_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco3/spares.tcl RUN_LOG_NAME_STEM=eco3_spares $(ECO3_SETTINGS) \
		> $(ECO3)/spares.log 2>&1 || true
	test -s $@ || { grep -E "^eco3|Error" $(ECO3)/spares.log | tail -30; echo "eco3: the ECO wrote no database"; exit 1; }
	cp $(ECO3_RESULTS)/eco3_start.sdc $(ECO3_RESULTS)/5_route.sdc
	grep -E "^eco3: " $(ECO3)/spares.log

$(ECO3_GDS) $(ECO3_DEF) $(ECO3_NETLIST) &: $(ECO3_RESULTS)/5_route.odb $(FLOW_WORK)/finish.sha256
	$(ECO3_FLOW) do-finish do-gds > $(ECO3)/finish.log 2>&1 || { tail -30 $(ECO3)/finish.log; exit 1; }
	grep -E "^final:" $(ECO3)/finish.log

eco3-route: $(ECO3_GDS)

# Spare check and spare map of 1.3
# The check reads the routed DEF with the kit's and the memories' LEF. The map is committed, with its generator.
SPARE_DEF ?= $(ECO3_DEF)
SPARE_LEFS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	$(MACRO_LEF)
comma := ,
space := $(subst ,, )
SPARE_KINDS = $(subst $(space),$(comma),$(strip $(foreach word,$(ECO3_KINDS),$(if $(findstring _ASAP7_,$(word)),,$(word)))))

.PHONY: check-spares spare-map check-spares-bad-inputs

check-spares: $(MACRO_LEF)
	@mkdir -p $(BUILD)/own_checks_eco3
	@echo "own check: spare cells of $(SPARE_DEF)"
	@python3 scripts/check_spares.py $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--limit $(ECO3_COVERAGE) > $(BUILD)/own_checks_eco3/spares.log 2>&1; status=$$?; \
		grep -E '^(FIGURE |PASS |FAIL |fail: |coverage: )' $(BUILD)/own_checks_eco3/spares.log; exit $$status

spare-map: $(MACRO_LEF)
	python3 scripts/spare_map.py $(SPARE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS)

check-spares-bad-inputs: $(MACRO_LEF)
	sh tests/spare_check/run.sh $(ECO2_DEF) $(BUILD)/spare_check/cases $(addprefix --lef ,$(SPARE_LEFS))

# Sign-off of 1.3, and the own checks on its layout
# The function is that of 1.1, so the patched copy of 1.1 is the reference of every functional check.
.PHONY: eco3-signoff-run eco3-scan-shift eco3-xcheck-routed eco3-equiv eco3-handoff eco3-check-lef eco3-image

ECO3_OWN = CONFIG=signoff/dpd_adapt_eco3.toml SIGNOFF_NAME=dpd_adapt_eco3 OWN_CHECKS=$(BUILD)/own_checks_eco3 \
	OWN_DEF=$(ECO3_DEF) RELEASE_RESULTS=$(ECO3_RESULTS) VIEWS_ROOT=$(ECO3)/views HANDOFF=$(ECO3)/handoff \
	EXTRA_OWN_LOGS=$(BUILD)/own_checks_eco3/spares.log

eco3-signoff-run:
	-$(MAKE) --no-print-directory check-spares
	$(MAKE) --no-print-directory signoff-run $(ECO3_OWN)

eco3-scan-shift: $(ECO3_NETLIST)
	scripts/scan_shift.sh $(ECO3_NETLIST) $(ECO3)/scan_shift $(THREADS) 'spare_*'

eco3-equiv: $(ECO3_NETLIST) eco1-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO3_NETLIST) EQUIV_DIR=$(ECO3)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(ECO1_RTL_LIST)

eco3-xcheck-routed: $(ECO3_NETLIST) eco1-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(ECO3_NETLIST) \
		XCHECK_ROUTED_DIR=$(ECO3)/xcheck_routed XCHECK_BENCH=$(ECO1_SRC)/tests/cases/xcheck/tb_xcheck.sv

# Hand-off views of 1.3
# 1.3 takes the place of the earlier releases only if its abstract agrees with that of 1.0.
eco3-handoff: $(ECO3_GDS)
	$(MAKE) --no-print-directory release-views $(ECO3_OWN)
	$(MAKE) --no-print-directory eco3-check-lef

eco3-check-lef:
	python3 scripts/compare_lef.py $(BUILD)/handoff/dpd_adapt.lef $(ECO3)/handoff/dpd_adapt.lef \
		> $(ECO3)/lef_compare.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|fail:)" $(ECO3)/lef_compare.log; exit $$status

# Picture of the spare clusters for the ECO's record
eco3-image: $(ECO3_DEF) $(OWN_VARS)
	mkdir -p doc/images
	. ./$(OWN_VARS) && DEF_FILE=$(ECO3_DEF) IMAGE_FILE=$(ECO3)/eco3_spares.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit scripts/eco3_image.tcl
	python3 scripts/shrink_png.py $(ECO3)/eco3_spares.png doc/images/eco3_spares.png 2
