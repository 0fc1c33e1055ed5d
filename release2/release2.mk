# Release 2.0: the 1.4 function at 1474.56 MHz, a new implementation from RTL

R2 = $(BUILD)/release2
R2_SRC = $(R2)/src
R2_PATCHES = $(sort $(wildcard release2/*.patch))
R2_SYNTH = $(R2)/synth
R2_RTL_LIST = $(R2_SRC)/rtl/files.f
R2_DESIGN = $(R2)/design.json
R2_CONFIG = signoff/dpd_adapt_1474.toml

.PHONY: r2-sources r2-synth r2-synth-units r2-unit r2-bench r2-mutants

# Patched copy of the sources
# The copy starts from that of 1.4, so it is made again when the hash of that copy or a patch of 2.0 changes.
$(R2)/sources.sha256: tools_force $(ECO4_DESIGN)
	@mkdir -p $(@D)
	@sha256sum $(R2_PATCHES) $(ECO4)/sources.sha256 release2/design.py > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R2_DESIGN): $(R2)/sources.sha256
	rm -rf $(R2_SRC)
	mkdir -p $(R2_SRC)
	cp -r $(ECO4_SRC)/. $(R2_SRC)/
	for patch in $(R2_PATCHES); do \
		echo "release2: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(R2_SRC) < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(R2_SRC)/rtl/|' rtl/files.f > $(R2_RTL_LIST)
	python3 release2/design.py $(ECO4_DESIGN) $(ECO4_SRC) $(R2_SRC) $@

r2-sources: $(R2_DESIGN)

# Synthesis of the 2.0 copy at 678.1 ps
R2_SDC_FUNC = constraints/dpd_adapt_1474_func.sdc

r2-synth: $(R2_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R2_SYNTH) RTL_LIST=$(R2_RTL_LIST) SDC_FUNC=$(R2_SDC_FUNC)

r2-synth-units: $(R2_DESIGN)
	$(MAKE) --no-print-directory synth_units SYNTH_DIR=$(R2_SYNTH) RTL_LIST=$(R2_RTL_LIST) SDC_FUNC=$(R2_SDC_FUNC)

# Unit benches of the 2.0 copy
r2-unit: $(R2_DESIGN)
	$(MAKE) --no-print-directory unit RTL_LIST=$(R2_RTL_LIST) UNIT_BENCH_DIR=$(R2_SRC)/tb/unit UNIT_DIR=$(R2)/unit

# Locked bench with the 1.1 and 1.4 bench patches, at 678.1 ps, and its coverage and mutants
r2-bench: $(R2_DESIGN) $(MACRO_LIB) $(MACRO_LEF)
	signoff run $(R2_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(R2)/signoff_bench

r2-mutants: $(R2_DESIGN) $(MACRO_LIB) $(MACRO_LEF)
	signoff run $(R2_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(R2)/signoff_mutants

# Layout of 2.0
# The rules of 1.0 run again with 2.0's settings, constraints and netlist, in a work folder of their own. Its tree
# stage also adds the spare clusters, whose shared steps count among that stage's inputs.
R2_FLOW_WORK = $(R2)/flow
R2_RESULTS = $(R2_FLOW_WORK)/results/asap7/dpd_adapt/base
R2_LAYOUT = FLOW_WORK=$(R2_FLOW_WORK) SYNTH_DIR=$(R2_SYNTH) RTL_LIST=$(R2_RTL_LIST) SDC_FUNC=$(R2_SDC_FUNC) \
	FLOW_CONFIG=flow/dpd_adapt_1474/config.mk FLOW_CONFIG_FILES="flow/config.mk $(wildcard flow/dpd_adapt_1474/*)" \
	FLOW_SDC=constraints/dpd_adapt_1474_flow.sdc CONFIG=$(R2_CONFIG) \
	CTS_RELEASE_INPUTS="flow/spare_clusters.tcl flow/spare_ties.tcl"

.PHONY: r2-place r2-placed-def r2-cts r2-route r2-check-floorplan r2-early r2-placed-equiv

r2-place: r2-synth
	$(MAKE) --no-print-directory place $(R2_LAYOUT)

r2-placed-def: r2-synth
	$(MAKE) --no-print-directory placed-def $(R2_LAYOUT)

r2-cts: r2-synth
	$(MAKE) --no-print-directory cts $(R2_LAYOUT)

r2-route: r2-synth
	$(MAKE) --no-print-directory route $(R2_LAYOUT)

# Floorplan and scan targets, equivalence and early sign-off of the placed 2.0
# CI runs these in one make call, so that they share one placement. The floorplan check holds 2.0 to 53% as it
# holds 1.0.
.PHONY: r2-placed-checks

r2-placed-checks: r2-synth
	$(MAKE) --no-print-directory check-floorplan placed-equiv early $(R2_LAYOUT) PLACED_EQUIV_DIR=$(R2)/equiv_placed \
		EARLY_OUT=$(R2)/signoff_early

r2-check-floorplan: r2-synth
	$(MAKE) --no-print-directory check-floorplan $(R2_LAYOUT)

r2-placed-equiv: r2-synth
	$(MAKE) --no-print-directory placed-equiv $(R2_LAYOUT) PLACED_EQUIV_DIR=$(R2)/equiv_placed

r2-early: r2-synth
	$(MAKE) --no-print-directory early $(R2_LAYOUT) EARLY_OUT=$(R2)/signoff_early

# Survey of the paths that fail at 678.1 ps
# The routed 1.4 layout with its parasitics, and the synthesized netlist of 1.0 with ideal clocks and no wires,
# each timed at SS against the 2.0 constraints. Each failing endpoint is sorted into its class.
R2_SURVEY = $(R2)/survey
R2_SURVEY_TIMER = . ./$(OWN_VARS) && SURVEY_SDC=$(R2_SDC_FUNC) $(PNR_EXE) -threads 4 -no_init -exit release2/survey.tcl

.PHONY: r2-survey

r2-survey: $(OWN_VARS)
	@mkdir -p $(R2_SURVEY)
	@test -s $(ECO4_RESULTS)/6_final.spef || { echo "survey: no routed 1.4 layout, make eco4-route first"; exit 1; }
	@test -s $(SYNTH_DIR)/dpd_adapt.v || { echo "survey: no 1.0 netlist, make synth first"; exit 1; }
	$(R2_SURVEY_TIMER) SURVEY_ODB=$(ECO4_RESULTS)/6_final.odb SURVEY_SPEF=$(ECO4_RESULTS)/6_final.spef \
		SURVEY_OUT=$(R2_SURVEY)/routed_1_4.tsv > $(R2_SURVEY)/routed_1_4.log 2>&1 || { tail $(R2_SURVEY)/routed_1_4.log; exit 1; }
	$(R2_SURVEY_TIMER) SURVEY_NETLIST=$(SYNTH_DIR)/dpd_adapt.v SURVEY_OUT=$(R2_SURVEY)/synth_1_0.tsv \
		> $(R2_SURVEY)/synth_1_0.log 2>&1 || { tail $(R2_SURVEY)/synth_1_0.log; exit 1; }
	@for run in routed_1_4 synth_1_0; do \
		echo "survey: $$run"; grep -E "^worst slack|^tns" $(R2_SURVEY)/$$run.log; \
		python3 release2/survey_classes.py $(R2_SURVEY)/$$run.tsv || exit 1; \
	done

# Feed points of the 2.0 supplies, from its routed grid
R2_ROUTED_DEF = $(R2_RESULTS)/6_final.def
R2_POWER_SOURCES = $(R2)/power_sources.toml

.PHONY: r2-power-sources

$(R2_POWER_SOURCES): $(R2_ROUTED_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(R2_ROUTED_DEF) $@ r2-power-sources

r2-power-sources: $(R2_POWER_SOURCES)
	cp $(R2_POWER_SOURCES) signoff/power_sources_1474.toml

# Sign-off of 2.0, and the own checks on its layout
.PHONY: r2-signoff-run r2-check-spares

R2_OWN = CONFIG=$(R2_CONFIG) SIGNOFF_NAME=dpd_adapt_1474 OWN_CHECKS=$(R2)/own_checks OWN_DEF=$(R2_ROUTED_DEF) \
	RELEASE_RESULTS=$(R2_RESULTS) VIEWS_ROOT=$(R2)/views HANDOFF=$(R2)/handoff \
	EXTRA_OWN_LOGS=$(R2)/own_checks/spares.log OWN_FUNC_SDC=$(R2_SDC_FUNC)

r2-signoff-run:
	-$(MAKE) --no-print-directory r2-check-spares
	$(MAKE) --no-print-directory signoff-run $(R2_OWN)

# Spare check of 2.0, by the rule of 1.3
r2-check-spares: $(MACRO_LEF)
	@mkdir -p $(R2)/own_checks
	@echo "own check: spare cells of $(R2_ROUTED_DEF)"
	@python3 scripts/check_spares.py $(R2_ROUTED_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--limit $(ECO3_COVERAGE) > $(R2)/own_checks/spares.log 2>&1; status=$$?; \
		grep -E '^(FIGURE |PASS |FAIL |fail: |coverage: |spares: )' $(R2)/own_checks/spares.log; exit $$status

# Scan shift, four-state checks and equivalence of the routed 2.0
.PHONY: r2-scan-shift r2-xcheck r2-xcheck-routed r2-equiv

R2_ROUTED_NETLIST = $(R2_RESULTS)/6_final.v

r2-scan-shift:
	scripts/scan_shift.sh $(R2_ROUTED_NETLIST) $(R2)/scan_shift $(THREADS) 'spare_*'

r2-xcheck: r2-synth
	$(MAKE) --no-print-directory xcheck RTL_LIST=$(R2_RTL_LIST) XCHECK_NETLIST=$(R2_SYNTH)/dpd_adapt.v \
		XCHECK_DIR=$(R2)/xcheck XCHECK_BENCH=$(R2_SRC)/tests/cases/xcheck/tb_xcheck.sv

r2-xcheck-routed: r2-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(R2_ROUTED_NETLIST) \
		XCHECK_ROUTED_DIR=$(R2)/xcheck_routed XCHECK_BENCH=$(R2_SRC)/tests/cases/xcheck/tb_xcheck.sv

r2-equiv: r2-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R2_ROUTED_NETLIST) EQUIV_DIR=$(R2)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(R2_RTL_LIST)

# Digest of the released 2.0 layout
# The digest comes from the layout of the recorded sign-off run of 2.0. make signoff rebuilds 2.0 from a clean
# checkout and stops if the rebuilt layout differs from it.
R2_RELEASE_DIGEST = release2/release_2_0.digest

.PHONY: r2-digest r2-release-compare r2-release-compare-bad-input

r2-digest: $(R2_ROUTED_DEF)
	python3 scripts/layout_digest.py write $(R2_ROUTED_DEF) $(R2_RESULTS)/6_final.gds $(R2_RELEASE_DIGEST)

$(R2)/release.checked: $(R2_ROUTED_DEF) $(R2_RELEASE_DIGEST) scripts/layout_digest.py
	rm -f $@
	python3 scripts/layout_digest.py compare $(R2_RELEASE_DIGEST) $(R2_ROUTED_DEF) $(R2_RESULTS)/6_final.gds \
		> $(R2)/release_digest.log 2>&1 \
		|| { cat $(R2)/release_digest.log; echo "release2: the rebuilt 2.0 is not the released layout"; exit 1; }
	tail -1 $(R2)/release_digest.log
	touch $@

r2-release-compare: $(R2)/release.checked

# The comparison must fail on a copy of the rebuilt 2.0 with one component moved by one site
r2-release-compare-bad-input: $(R2_ROUTED_DEF)
	@mkdir -p $(R2)/release_digest_bad
	@awk '/^COMPONENTS/ { inside = 1 } inside && !moved && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { \
		match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
		sub(/\( [0-9]+ /, "( " (x + 54) " "); moved = 1 } { print }' $(R2_ROUTED_DEF) > $(R2)/release_digest_bad/moved.def
	@if python3 scripts/layout_digest.py compare $(R2_RELEASE_DIGEST) $(R2)/release_digest_bad/moved.def \
		$(R2_RESULTS)/6_final.gds > $(R2)/release_digest_bad/compare.log 2>&1; then \
		echo "bad input moved.def: the comparison passed"; exit 1; fi
	@echo "bad input moved.def: $$(grep '^FAIL' $(R2)/release_digest_bad/compare.log)"

# Checks of 2.0 in the release run
# While signoff/pending holds a row of dpd_adapt_1474, 2.0 cannot pass the release bars, which allow nothing
# open, so its run leaves them out and says so. The ordinary run still judges every check.
R2_RELEASE_FLAGS = $(if $(shell grep -s '^dpd_adapt_1474' signoff/pending),,--release)

.PHONY: release-checks-2.0

release-checks-2.0: | release-checks-1.5
	$(call run_part,r2-route)
	$(call run_part,r2-release-compare)
	$(call run_part,$(R2_POWER_SOURCES))
	@if [ -z "$(R2_RELEASE_FLAGS)" ]; then \
		echo "signoff: the release bars of 2.0 are left out, since signoff/pending holds rows of dpd_adapt_1474"; fi
	$(call run_part,r2-signoff-run SIGNOFF_FLAGS=$(R2_RELEASE_FLAGS))
	$(call run_part,r2-scan-shift)
	$(call run_part,r2-xcheck)
	$(call run_part,r2-xcheck-routed)
	$(call run_part,r2-equiv)
	$(call run_part,r2-handoff)

include release2/lockstep.mk release2/handoff.mk release2/images.mk
include release21/release21.mk
include release22/release22.mk
