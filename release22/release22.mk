# Release 2.2: the reset crossings of 1.5, as a functional ECO on the routed layout of release 2.1

R22 = $(BUILD)/release22
R22_SRC = $(R22)/src
R22_SYNTH = $(R22)/synth
R22_RTL_LIST = $(R22_SRC)/rtl/files.f
R22_DESIGN = $(R22)/design.json
R22_CONFIG = signoff/dpd_adapt_1474_eco2.toml

.PHONY: r22-sources r22-synth r22-mutants r22-xcheck

# Copy of the sources
# It is the 1.5 copy with the 2.0 clocks, constraints and flow settings, as 2.0's is the 1.4 copy with them.
$(R22)/sources.sha256: tools_force $(ECO5_DESIGN)
	@mkdir -p $(@D)
	@sha256sum $(ECO5)/sources.sha256 release2/design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R22_DESIGN): $(R22)/sources.sha256
	rm -rf $(R22_SRC)
	mkdir -p $(R22_SRC)
	cp -r $(ECO5_SRC)/. $(R22_SRC)/
	sed -e 's|^rtl/|$(R22_SRC)/rtl/|' rtl/files.f > $(R22_RTL_LIST)
	python3 release2/design.py $(ECO5_DESIGN) $(ECO5_SRC) $(R22_SRC) $@

r22-sources: $(R22_DESIGN)

# Synthesis of the 2.2 copy at 678.1 ps, the reference for equivalence and the source of the new cells
r22-synth: $(R22_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R22_SYNTH) RTL_LIST=$(R22_RTL_LIST) SDC_FUNC=$(R2_SDC_FUNC)

# Locked bench with the 1.1 and 1.4 bench patches at 678.1 ps, its coverage and mutants
r22-mutants: $(R22_DESIGN) $(MACRO_LIB) $(MACRO_LEF)
	signoff run $(R22_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(R22)/signoff_mutants

# Four-state check of the 2.2 copy, on its RTL and its synthesized netlist
r22-xcheck: r22-synth
	$(MAKE) --no-print-directory xcheck RTL_LIST=$(R22_RTL_LIST) XCHECK_NETLIST=$(R22_SYNTH)/dpd_adapt.v \
		XCHECK_DIR=$(R22)/xcheck XCHECK_BENCH=$(R22_SRC)/tests/cases/xcheck/tb_xcheck.sv

# Patch and ECO on the routed 2.1 database, into the flow variant eco2 of 2.0's work folder
# The patch is found as for 1.5, and the ECO is 1.5's script with 2.0's flow settings. The start must be the
# released 2.1, whose digest the release check compares.
# The flow's timer reads setup below sign-off on the 2.x layouts (2.1's start reads -4.0 ps at SS where
# signoff_1474_eco1 reads +4.2 ps, and bin_loop +22.3 ps against +32.8 ps), so the repair margins of 1.5 would
# send the repair through hundreds of paths that the patch never touched. The margins below repair what the
# patch makes worse than the start by more than the smallest gap that the 2.1 record measured, 5.4 ps.
R22_ECO_MARGINS = ECO_SETUP_MARGIN=-5 ECO_HOLD_MARGIN=5 ECO_BIN_LOOP_MARGIN=25
R22_RESULTS = $(R2_FLOW_WORK)/results/asap7/dpd_adapt/eco2
R22_FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/dpd_adapt_1474/config.mk WORK_HOME=$(CURDIR)/$(R2_FLOW_WORK) \
	BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) FLOW_VARIANT=eco2
R22_PATCH = $(R22)/patch.tcl
R22_DEF = $(R22_RESULTS)/6_final.def
R22_GDS = $(R22_RESULTS)/6_final.gds
R22_NETLIST = $(R22_RESULTS)/6_final.v

.PHONY: r22-patch r22-route

$(R22)/patch.sha256: tools_force r22-synth $(R21_GDS)
	@sha256sum $(R22_SYNTH)/dpd_adapt.v $(R21_NETLIST) scripts/eco_patch.py eco/eco5/eco5.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R22_PATCH): $(R22)/patch.sha256
	$(call eco_reset_patch,$(R22_SYNTH)/dpd_adapt.v,$(R21_NETLIST),$@,eco22_,$<)

r22-patch: $(R22_PATCH)

$(R22)/eco.sha256: tools_force
	@mkdir -p $(@D)
	@{ echo '$(R22_ECO_MARGINS)'; sha256sum eco/eco5/eco.tcl flow/eco_figures.tcl flow/eco_changes.tcl \
		flow/figures.tcl flow/clock_tree.tcl flow/dpd_adapt_1474/config.mk; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R22_RESULTS)/5_route.odb: $(R21)/release.checked $(R22_PATCH) $(R22)/eco.sha256
	rm -rf $(R22_RESULTS) $(R2_FLOW_WORK)/logs/asap7/dpd_adapt/eco2 $(R2_FLOW_WORK)/reports/asap7/dpd_adapt/eco2
	mkdir -p $(R22_RESULTS)
	cp $(R21_RESULTS)/6_final.odb $(R22_RESULTS)/eco22_start.odb
	cp $(R21_RESULTS)/6_final.sdc $(R22_RESULTS)/eco22_start.sdc
	$(R22_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco5/eco.tcl RUN_LOG_NAME_STEM=eco22 ECO_NAME=eco22 $(R22_ECO_MARGINS) \
		ECO_PATCH=$(CURDIR)/$(R22_PATCH) > $(R22)/eco.log 2>&1 || true
	test -s $@ || { grep -E "^eco22|Error" $(R22)/eco.log | tail -30; echo "eco22: the ECO wrote no database"; exit 1; }
	cp $(R22_RESULTS)/eco22_start.sdc $(R22_RESULTS)/5_route.sdc
	grep -E "^eco22: " $(R22)/eco.log

$(R22_GDS) $(R22_DEF) $(R22_NETLIST) &: $(R22_RESULTS)/5_route.odb
	$(R22_FLOW) do-finish do-gds > $(R22)/finish.log 2>&1 || { tail -30 $(R22)/finish.log; exit 1; }
	grep -E "^final:" $(R22)/finish.log

r22-route: $(R22_GDS)

# Sign-off of 2.2, and the own checks on its layout
# The SLVT share keeps 2.1's bound, since the patch adds a few cells and swaps none.
R22_OWN = CONFIG=$(R22_CONFIG) SIGNOFF_NAME=dpd_adapt_1474_eco2 OWN_CHECKS=$(R22)/own_checks OWN_DEF=$(R22_DEF) \
	RELEASE_RESULTS=$(R22_RESULTS) VIEWS_ROOT=$(R22)/views HANDOFF=$(R22)/handoff \
	EXTRA_OWN_LOGS=$(R22)/own_checks/spares.log OWN_FUNC_SDC=$(R2_SDC_FUNC) SLVT_LIMIT=$(R21_SLVT_LIMIT)

.PHONY: r22-signoff-run r22-check-spares r22-scan-shift r22-xcheck-routed r22-equiv

r22-signoff-run:
	-$(MAKE) --no-print-directory r22-check-spares
	$(MAKE) --no-print-directory signoff-run $(R22_OWN)

r22-check-spares: $(MACRO_LEF)
	@mkdir -p $(R22)/own_checks
	@echo "own check: spare cells of $(R22_DEF)"
	@python3 scripts/check_spares.py $(R22_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--limit $(ECO3_COVERAGE) > $(R22)/own_checks/spares.log 2>&1; status=$$?; \
		grep -E '^(FIGURE |PASS |FAIL |fail: |coverage: |spares: )' $(R22)/own_checks/spares.log; exit $$status

# Scan shift, four-state check and equivalence of the routed 2.2 with the 2.2 copy
r22-scan-shift: $(R22_NETLIST)
	scripts/scan_shift.sh $(R22_NETLIST) $(R22)/scan_shift $(THREADS) 'spare_*'

r22-xcheck-routed: $(R22_NETLIST) r22-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(R22_NETLIST) \
		XCHECK_ROUTED_DIR=$(R22)/xcheck_routed XCHECK_BENCH=$(R22_SRC)/tests/cases/xcheck/tb_xcheck.sv

r22-equiv: $(R22_NETLIST) r22-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R22_NETLIST) EQUIV_DIR=$(R22)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(R22_RTL_LIST)

# Feed points of the 2.2 supplies, from its routed grid, which is 2.0's
R22_POWER_SOURCES = $(R22)/power_sources.toml

$(R22_POWER_SOURCES): $(R22_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(R22_DEF) $@ r2-power-sources

# Digest of the released 2.2 layout, written from the layout of its recorded sign-off run
R22_RELEASE_DIGEST = release22/release_2_2.digest

.PHONY: r22-digest r22-release-compare

r22-digest: $(R22_DEF)
	python3 scripts/layout_digest.py write $(R22_DEF) $(R22_GDS) $(R22_RELEASE_DIGEST)

$(R22)/release.checked: $(R22_DEF) $(R22_RELEASE_DIGEST) scripts/layout_digest.py
	rm -f $@
	python3 scripts/layout_digest.py compare $(R22_RELEASE_DIGEST) $(R22_DEF) $(R22_GDS) > $(R22)/release_digest.log 2>&1 \
		|| { cat $(R22)/release_digest.log; echo "release22: the rebuilt 2.2 is not the released layout"; exit 1; }
	tail -1 $(R22)/release_digest.log
	touch $@

r22-release-compare: $(R22)/release.checked

# Checks of 2.2 in the release run, with the release bars unless signoff/pending holds a row of it
R22_RELEASE_FLAGS = $(if $(shell grep -s '^dpd_adapt_1474_eco2' signoff/pending),,--release)

.PHONY: release-checks-2.2

release-checks-2.2: | release-checks-2.1
	$(call run_part,r22-route)
	$(call run_part,r22-release-compare)
	$(call run_part,$(R22_POWER_SOURCES))
	@if [ -z "$(R22_RELEASE_FLAGS)" ]; then \
		echo "signoff: the release bars of 2.2 are left out, since signoff/pending holds rows of dpd_adapt_1474_eco2"; fi
	$(call run_part,r22-signoff-run SIGNOFF_FLAGS=$(R22_RELEASE_FLAGS))
	$(call run_part,r22-scan-shift)
	$(call run_part,r22-xcheck)
	$(call run_part,r22-xcheck-routed)
	$(call run_part,r22-equiv)
	$(call run_part,r22-handoff)
	$(call run_part,r22-edge-hold EDGE_HOLD_FLAGS=--notes-may-stay)
