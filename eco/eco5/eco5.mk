# Release 1.5: the reset crossings, as a functional ECO on the routed layout of release 1.4

ECO5 = $(BUILD)/eco5
ECO5_SRC = $(ECO5)/src
ECO5_PATCHES = $(sort $(wildcard eco/eco5/*.patch))
ECO5_SYNTH = $(ECO5)/synth
ECO5_RTL_LIST = $(ECO5_SRC)/rtl/files.f
ECO5_DESIGN = $(ECO5)/design.json
ECO5_UNIT_BENCHES = $(UNIT_BENCHES) tb_reset_edges

.PHONY: eco5-sources eco5-synth eco5-unit eco5-mutants eco5-xcheck

# Patched copy of the sources
# The copy starts from that of 1.4, so it is made again when the hash of that copy or a patch of 1.5 changes.
$(ECO5)/sources.sha256: tools_force $(ECO4_DESIGN)
	@mkdir -p $(@D)
	@sha256sum $(ECO5_PATCHES) $(ECO4)/sources.sha256 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO5_DESIGN): $(ECO5)/sources.sha256 eco/eco1/design.py
	rm -rf $(ECO5_SRC)
	mkdir -p $(ECO5_SRC)
	cp -r $(ECO4_SRC)/. $(ECO5_SRC)/
	for patch in $(ECO5_PATCHES); do \
		echo "eco5: applying $$patch"; \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO5_SRC) < $$patch || exit 1; \
	done
	sed -e 's|^rtl/|$(ECO5_SRC)/rtl/|' rtl/files.f > $(ECO5_RTL_LIST)
	python3 eco/eco1/design.py $(ECO5_SRC)/design.json $(ECO5_SRC) $@

eco5-sources: $(ECO5_DESIGN)

# Synthesis of the patched copy, the reference for equivalence and the source of the new cells
eco5-synth: $(ECO5_DESIGN)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO5_SYNTH) RTL_LIST=$(ECO5_RTL_LIST)

# Unit benches of the patched copy, with the bench of the reset edges
eco5-unit: $(ECO5_DESIGN)
	$(MAKE) --no-print-directory unit RTL_LIST=$(ECO5_RTL_LIST) UNIT_BENCH_DIR=$(ECO5_SRC)/tb/unit UNIT_DIR=$(ECO5)/unit \
		UNIT_BENCHES="$(ECO5_UNIT_BENCHES)"

# Bench, coverage and mutants of the patched copy
eco5-mutants: $(ECO5_DESIGN) $(MACRO_LIB) $(MACRO_LEF)
	signoff run signoff/dpd_adapt_eco5.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
		--out $(ECO5)/signoff_mutants

# Four-state check of the patched copy, on its RTL and its synthesized netlist
eco5-xcheck: eco5-synth
	$(MAKE) --no-print-directory xcheck RTL_LIST=$(ECO5_RTL_LIST) XCHECK_NETLIST=$(ECO5_SYNTH)/dpd_adapt.v \
		XCHECK_DIR=$(ECO5)/xcheck XCHECK_BENCH=$(ECO5_SRC)/tests/cases/xcheck/tb_xcheck.sv

# Cells of the patch, from the patched netlist and the routed 1.4 netlist
# The new register of the AXI reset takes over that reset for the register file by moving its loads there, and
# the core reset's register moves to the axi_clk tree and an axi_clk scan chain.
ECO5_RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapt/eco5
ECO5_FLOW = $(FLOW) FLOW_VARIANT=eco5
ECO5_PATCH = $(ECO5)/patch.tcl
ECO5_DEF = $(ECO5_RESULTS)/6_final.def
ECO5_GDS = $(ECO5_RESULTS)/6_final.gds
ECO5_NETLIST = $(ECO5_RESULTS)/6_final.v
ECO5_BRANCHES = --branch 'axi_reset_core$$_DFF_P_' 'u_axi_reset_sync.second_stage$$_DFF_PN1_' u_register_file.
# The automatic table pass of 1.4 was made from two spare flip-flops, which keep their names in the layout.
ECO5_ALIASES = --alias spare_c41_flop 'u_sequencer.auto_copy$$_DFFE_PP_' \
	--alias spare_c42_flop 'u_register_file.auto_table$$_DFFE_PP_'

.PHONY: eco5-patch eco5-route eco5-digest


# Write the patch for a start netlist: $(call eco_reset_patch,PATCHED,START,OUT,PREFIX,HASH_FILE,EXTRA_ARGUMENTS)
# A patch written again with the same content keeps its date, and so does its hash file.
eco_reset_patch = python3 scripts/eco_patch.py --patched $(1) --start $(2) --prefix $(4) $(ECO5_BRANCHES) $(6) \
	--liberty $(KIT_CELLS) $(wildcard $(BUILD)/macros/*.lib) --out $(3).new > $(basename $(3)).log 2>&1 \
	|| { tail -20 $(basename $(3)).log; exit 1; }; grep -v -E "^eco_patch: (changed|new) " $(basename $(3)).log; \
	if cmp -s $(3).new $(3); then rm $(3).new; touch -r $(3) $(5); else mv $(3).new $(3); fi

$(ECO5)/patch.sha256: tools_force eco5-synth $(ECO4_GDS)
	@sha256sum $(ECO5_SYNTH)/dpd_adapt.v $(ECO4_NETLIST) scripts/eco_patch.py eco/eco5/eco5.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO5_PATCH): $(ECO5)/patch.sha256
	$(call eco_reset_patch,$(ECO5_SYNTH)/dpd_adapt.v,$(ECO4_NETLIST),$@,eco5_,$<,$(ECO5_ALIASES))

eco5-patch: $(ECO5_PATCH)

# ECO on the routed 1.4 database, into the flow's variant eco5
# The start must be the released 1.4, whose digest the release check compares.
$(ECO5)/eco.sha256: tools_force
	@mkdir -p $(@D)
	@{ env | grep '^ECO_' | sort; sha256sum eco/eco5/eco.tcl flow/eco_figures.tcl flow/eco_changes.tcl \
		flow/figures.tcl flow/clock_tree.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO5_RESULTS)/5_route.odb: $(ECO4)/release.checked $(ECO5_PATCH) $(ECO5)/eco.sha256
	rm -rf $(ECO5_RESULTS) $(FLOW_WORK)/logs/asap7/dpd_adapt/eco5 $(FLOW_WORK)/reports/asap7/dpd_adapt/eco5
	mkdir -p $(ECO5_RESULTS)
	cp $(ECO4_RESULTS)/6_final.odb $(ECO5_RESULTS)/eco5_start.odb
	cp $(ECO4_RESULTS)/6_final.sdc $(ECO5_RESULTS)/eco5_start.sdc
	$(ECO5_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco5/eco.tcl RUN_LOG_NAME_STEM=eco5 ECO_NAME=eco5 \
		ECO_PATCH=$(CURDIR)/$(ECO5_PATCH) > $(ECO5)/eco.log 2>&1 || true
	test -s $@ || { grep -E "^eco5|Error" $(ECO5)/eco.log | tail -30; echo "eco5: the ECO wrote no database"; exit 1; }
	cp $(ECO5_RESULTS)/eco5_start.sdc $(ECO5_RESULTS)/5_route.sdc
	grep -E "^eco5: " $(ECO5)/eco.log

$(ECO5_GDS) $(ECO5_DEF) $(ECO5_NETLIST) &: $(ECO5_RESULTS)/5_route.odb $(FLOW_WORK)/finish.sha256
	$(ECO5_FLOW) do-finish do-gds > $(ECO5)/finish.log 2>&1 || { tail -30 $(ECO5)/finish.log; exit 1; }
	grep -E "^final:" $(ECO5)/finish.log

eco5-route: $(ECO5_GDS)

# Spare check of 1.5: the spares of 1.4 stay where they are, the used ones as 1.4's map marks them
.PHONY: eco5-check-spares eco5-scan-shift eco5-equiv eco5-xcheck-routed eco5-signoff-run eco5-handoff eco5-check-lef

eco5-check-spares: $(MACRO_LEF)
	@mkdir -p $(BUILD)/own_checks_eco5
	@echo "own check: spare cells of $(ECO5_DEF)"
	@python3 scripts/check_spares.py $(ECO5_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--limit $(ECO3_COVERAGE) --used $(ECO4_SPARE_MAP) > $(BUILD)/own_checks_eco5/spares.log 2>&1; status=$$?; \
		grep -E '^(FIGURE |PASS |FAIL |fail: |coverage: |spares: )' $(BUILD)/own_checks_eco5/spares.log; exit $$status

# Scan shift of 1.5: the spares that 1.4 uses are on chain 5, the others stay off every chain
eco5-scan-shift: $(ECO5_NETLIST)
	scripts/scan_shift.sh $(ECO5_NETLIST) $(ECO5)/scan_shift $(THREADS) 'spare_*' '$(ECO4_USED_FLOPS)'

# Equivalence of the routed 1.5 netlist with the 1.5 RTL, and its four-state check
eco5-equiv: $(ECO5_NETLIST) eco5-synth
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO5_NETLIST) EQUIV_DIR=$(ECO5)/equiv_routed EQUIV_HINTS= \
		RTL_LIST=$(ECO5_RTL_LIST)

eco5-xcheck-routed: $(ECO5_NETLIST) eco5-sources
	$(MAKE) --no-print-directory xcheck-routed-netlist XCHECK_ROUTED_NETLIST=$(ECO5_NETLIST) \
		XCHECK_ROUTED_DIR=$(ECO5)/xcheck_routed XCHECK_BENCH=$(ECO5_SRC)/tests/cases/xcheck/tb_xcheck.sv

# Sign-off of 1.5, and the own checks on its layout
ECO5_OWN = CONFIG=signoff/dpd_adapt_eco5.toml SIGNOFF_NAME=dpd_adapt_eco5 OWN_CHECKS=$(BUILD)/own_checks_eco5 \
	OWN_DEF=$(ECO5_DEF) RELEASE_RESULTS=$(ECO5_RESULTS) VIEWS_ROOT=$(ECO5)/views HANDOFF=$(ECO5)/handoff \
	EXTRA_OWN_LOGS=$(BUILD)/own_checks_eco5/spares.log

eco5-signoff-run:
	-$(MAKE) --no-print-directory eco5-check-spares
	$(MAKE) --no-print-directory signoff-run $(ECO5_OWN)

# Hand-off views of 1.5
# 1.5 takes the place of 1.4 only if its abstract agrees with that of 1.0, as 1.4's does. The patch's new gate of
# the AXI slave takes awvalid and wvalid together, and the view writer times such inputs as switching together,
# which read back 5.8 ps more hold than the routed block at SS, so 1.5's views time a gate's inputs one by one, as
# those of 2.0 do.
eco5-handoff: $(ECO5_GDS)
	$(MAKE) --no-print-directory release-views $(ECO5_OWN) VIEWS_HOOKS=$(VIEWS_TIMING_HOOKS)
	$(MAKE) --no-print-directory eco5-check-lef

# Hold at the chip's edge of 1.5, with 1.0's constraints, by the rule of 2.0
.PHONY: eco5-edge-hold

eco5-edge-hold: EDGE_HOLD_DEF = $(ECO5_DEF)
eco5-edge-hold: EDGE_HOLD_DIR = $(ECO5)/edge_hold
eco5-edge-hold: EDGE_HOLD_SDC = constraints/dpd_adapt_func.sdc
eco5-edge-hold:
	$(edge_hold_recipe)

eco5-check-lef:
	python3 scripts/compare_lef.py $(BUILD)/handoff/dpd_adapt.lef $(ECO5)/handoff/dpd_adapt.lef \
		> $(ECO5)/lef_compare.log 2>&1; status=$$?; grep -E "^(PASS|FAIL|fail:)" $(ECO5)/lef_compare.log; exit $$status

# Digest of the released 1.5 layout, written from the layout of its recorded sign-off run
ECO5_RELEASE_DIGEST = eco/eco5/release_1_5.digest

.PHONY: eco5-release-digest eco5-release-compare

eco5-release-digest: $(ECO5_GDS) $(ECO5_DEF)
	python3 scripts/layout_digest.py write $(ECO5_DEF) $(ECO5_GDS) $(ECO5_RELEASE_DIGEST)

$(ECO5)/release.checked: $(ECO5_GDS) $(ECO5_DEF) $(ECO5_RELEASE_DIGEST) scripts/layout_digest.py
	rm -f $@
	python3 scripts/layout_digest.py compare $(ECO5_RELEASE_DIGEST) $(ECO5_DEF) $(ECO5_GDS) \
		> $(ECO5)/release_digest.log 2>&1 \
		|| { cat $(ECO5)/release_digest.log; echo "eco5: the rebuilt 1.5 is not the released layout"; exit 1; }
	tail -1 $(ECO5)/release_digest.log
	touch $@

eco5-release-compare: $(ECO5)/release.checked

# Checks of 1.5 in the release run, with the release bars unless signoff/pending holds a row of it
ECO5_RELEASE_FLAGS = $(if $(shell grep -s '^dpd_adapt_eco5' signoff/pending),,--release)

.PHONY: release-checks-1.5

release-checks-1.5: | release-checks-1.4
	$(call run_part,eco5-route)
	$(call run_part,eco5-release-compare)
	@if [ -z "$(ECO5_RELEASE_FLAGS)" ]; then \
		echo "signoff: the release bars of 1.5 are left out, since signoff/pending holds rows of dpd_adapt_eco5"; fi
	$(call run_part,eco5-signoff-run SIGNOFF_FLAGS=$(ECO5_RELEASE_FLAGS))
	$(call run_part,eco5-scan-shift)
	$(call run_part,eco5-xcheck)
	$(call run_part,eco5-xcheck-routed)
	$(call run_part,eco5-equiv)
	$(call run_part,eco5-handoff)
	$(call run_part,eco5-edge-hold EDGE_HOLD_FLAGS=--notes-may-stay)
