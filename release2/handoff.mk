# Hand-off views of releases 2.0 and 2.1

# Settings of a release's hand-off
# Each release gives its hand-off targets these variables as target-specific values, so that one set of
# recipes serves every release. HANDOFF_OWN_SETTINGS holds the release's own-check variables (its R2_OWN or
# R21_OWN).
own_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(2)))

HANDOFF_OWN = $(HANDOFF_OWN_SETTINGS) OWN_CHECKS=$(HANDOFF_CHECKS) VIEWS_HOOKS=$(VIEWS_TIMING_HOOKS)
HANDOFF_LAYOUT_FILES = $(addprefix $(HANDOFF_RESULTS)/6_final.,odb def gds)
HANDOFF_LEF_COMPARE = python3 scripts/compare_lef.py $(HANDOFF_LEF_FLAGS) $(HANDOFF_REFERENCE_LEF)
HANDOFF_VIEWS_PARASITICS = $(HANDOFF_CHECKS)/parasitics
HANDOFF_CHAINS = $(HANDOFF_CHECKS)/chains

# Release 2.0
R2_HANDOFF = $(R2)/handoff
R2_HANDOFF_CHECKS = $(R2)/handoff_checks
R2_HANDOFF_TARGETS = r2-handoff r2-views r2-check-view-periods r2-check-lef r2-check-lef-bad-inputs r2-handoff-figures

$(R2_HANDOFF_TARGETS): HANDOFF_RELEASE = r2
$(R2_HANDOFF_TARGETS): HANDOFF_VERSION = 2.0
$(R2_HANDOFF_TARGETS): HANDOFF_OWN_SETTINGS = $(R2_OWN)
$(R2_HANDOFF_TARGETS): HANDOFF_RESULTS = $(R2_RESULTS)
$(R2_HANDOFF_TARGETS): HANDOFF_ROUTED_DEF = $(R2_ROUTED_DEF)
$(R2_HANDOFF_TARGETS): HANDOFF_OUT = $(R2_HANDOFF)
$(R2_HANDOFF_TARGETS): HANDOFF_CHECKS = $(R2_HANDOFF_CHECKS)
$(R2_HANDOFF_TARGETS): HANDOFF_LEF_LOG = $(R2)/lef_compare.log
$(R2_HANDOFF_TARGETS): HANDOFF_LEF_BAD = $(R2)/lef_compare_bad
$(R2_HANDOFF_TARGETS): HANDOFF_SIGNOFF_REPORT = $(BUILD)/signoff/dpd_adapt_1474/report.json

# The die of 2.0 is wider than that of 1.0, so its size and the pins' places along the longer edges may differ.
# Names, directions, layers, each pin's edge and the order along every edge may not.
$(R2_HANDOFF_TARGETS): HANDOFF_REFERENCE_LEF = $(BUILD)/handoff/dpd_adapt.lef
$(R2_HANDOFF_TARGETS): HANDOFF_REFERENCE = 1.0, make handoff
$(R2_HANDOFF_TARGETS): HANDOFF_LEF_FLAGS = --outline-may-differ
$(R2_HANDOFF_TARGETS): HANDOFF_LEF_BAD_CASES = swapped irq_south

# Functional mode runs at the periods of 2.0, and shift at 100 MHz as in every release.
$(R2_HANDOFF_TARGETS): HANDOFF_VIEW_PERIODS = func:core_clk:678.1 func:axi_clk:1356.2 shift:core_clk:10000 \
	shift:axi_clk:10000

# Release 2.1
# The ECO keeps the pins and the outline of 2.0, so its abstract must equal that of 2.0 in every item. Its
# own-check variables come from R21_OWN, and the folders of the views from there too.
R21_HANDOFF_BUILD ?= $(BUILD)/release21
R21_HANDOFF_CHECKS = $(R21_HANDOFF_BUILD)/handoff_checks
R21_HANDOFF_TARGETS = r21-handoff r21-views r21-check-view-periods r21-check-lef r21-check-lef-bad-inputs \
	r21-handoff-figures

$(R21_HANDOFF_TARGETS): HANDOFF_RELEASE = r21
$(R21_HANDOFF_TARGETS): HANDOFF_VERSION = 2.1
$(R21_HANDOFF_TARGETS): HANDOFF_OWN_SETTINGS = $(R21_OWN)
$(R21_HANDOFF_TARGETS): HANDOFF_RESULTS = $(call own_setting,RELEASE_RESULTS,$(R21_OWN))
$(R21_HANDOFF_TARGETS): HANDOFF_ROUTED_DEF = $(call own_setting,OWN_DEF,$(R21_OWN))
$(R21_HANDOFF_TARGETS): HANDOFF_OUT = $(call own_setting,HANDOFF,$(R21_OWN))
$(R21_HANDOFF_TARGETS): HANDOFF_CHECKS = $(R21_HANDOFF_CHECKS)
$(R21_HANDOFF_TARGETS): HANDOFF_LEF_LOG = $(R21_HANDOFF_CHECKS)/lef_compare.log
$(R21_HANDOFF_TARGETS): HANDOFF_LEF_BAD = $(R21_HANDOFF_CHECKS)/lef_compare_bad
$(R21_HANDOFF_TARGETS): HANDOFF_SIGNOFF_REPORT = \
	$(BUILD)/signoff/$(call own_setting,SIGNOFF_NAME,$(R21_OWN))/report.json
$(R21_HANDOFF_TARGETS): HANDOFF_REFERENCE_LEF = $(R2_HANDOFF)/dpd_adapt.lef
$(R21_HANDOFF_TARGETS): HANDOFF_REFERENCE = 2.0, make r2-handoff
$(R21_HANDOFF_TARGETS): HANDOFF_LEF_FLAGS =
$(R21_HANDOFF_TARGETS): HANDOFF_LEF_BAD_CASES = swapped irq_south wider
$(R21_HANDOFF_TARGETS): HANDOFF_VIEW_PERIODS = func:core_clk:678.1 func:axi_clk:1356.2 shift:core_clk:10000 \
	shift:axi_clk:10000

# Release 2.2
# The ECO keeps the pins and the outline of 2.1, so its abstract must equal that of 2.1 in every item.
R22_HANDOFF_CHECKS = $(BUILD)/release22/handoff_checks
R22_HANDOFF_TARGETS = r22-handoff r22-views r22-check-view-periods r22-check-lef r22-check-lef-bad-inputs \
	r22-handoff-figures

$(R22_HANDOFF_TARGETS): HANDOFF_RELEASE = r22
$(R22_HANDOFF_TARGETS): HANDOFF_VERSION = 2.2
$(R22_HANDOFF_TARGETS): HANDOFF_OWN_SETTINGS = $(R22_OWN)
$(R22_HANDOFF_TARGETS): HANDOFF_RESULTS = $(call own_setting,RELEASE_RESULTS,$(R22_OWN))
$(R22_HANDOFF_TARGETS): HANDOFF_ROUTED_DEF = $(call own_setting,OWN_DEF,$(R22_OWN))
$(R22_HANDOFF_TARGETS): HANDOFF_OUT = $(call own_setting,HANDOFF,$(R22_OWN))
$(R22_HANDOFF_TARGETS): HANDOFF_CHECKS = $(R22_HANDOFF_CHECKS)
$(R22_HANDOFF_TARGETS): HANDOFF_LEF_LOG = $(R22_HANDOFF_CHECKS)/lef_compare.log
$(R22_HANDOFF_TARGETS): HANDOFF_LEF_BAD = $(R22_HANDOFF_CHECKS)/lef_compare_bad
$(R22_HANDOFF_TARGETS): HANDOFF_SIGNOFF_REPORT = \
	$(BUILD)/signoff/$(call own_setting,SIGNOFF_NAME,$(R22_OWN))/report.json
$(R22_HANDOFF_TARGETS): HANDOFF_REFERENCE_LEF = $(call own_setting,HANDOFF,$(R21_OWN))/dpd_adapt.lef
$(R22_HANDOFF_TARGETS): HANDOFF_REFERENCE = 2.1, make r21-handoff
$(R22_HANDOFF_TARGETS): HANDOFF_LEF_FLAGS =
$(R22_HANDOFF_TARGETS): HANDOFF_LEF_BAD_CASES = swapped irq_south wider
$(R22_HANDOFF_TARGETS): HANDOFF_VIEW_PERIODS = func:core_clk:678.1 func:axi_clk:1356.2 shift:core_clk:10000 \
	shift:axi_clk:10000

.PHONY: $(R2_HANDOFF_TARGETS) $(R21_HANDOFF_TARGETS) $(R22_HANDOFF_TARGETS) r2-spare-map

# Stop where the release's own-check variables are missing
define handoff_settings_check
@test -n "$(HANDOFF_OWN_SETTINGS)" || { echo "$@: no own-check variables of $(HANDOFF_VERSION)," \
	"release21/release21.mk must define R21_OWN"; exit 1; }
endef

# Whole hand-off
# Every step runs, and the target fails at the end if any of them failed. The steps after the views run only
# where this call wrote them, so that none of them judges the views of an earlier layout.
define handoff_recipe
	$(handoff_settings_check)
	@status=0; $(MAKE) --no-print-directory $(HANDOFF_RELEASE)-views \
		|| { echo "$@: $(HANDOFF_RELEASE)-views failed"; status=1; }; \
	if [ $(HANDOFF_OUT)/dpd_adapt.lef -nt $(HANDOFF_CHECKS)/layout.sha256 ]; then \
		for step in $(HANDOFF_STEPS); do \
			$(MAKE) --no-print-directory $$step || { echo "$@: $$step failed"; status=1; }; \
		done; \
	else echo "$@: no views were written, so $(HANDOFF_STEPS) did not run"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS $@"; else echo "FAIL $@"; fi; exit $$status
endef
HANDOFF_STEPS = $(addprefix $(HANDOFF_RELEASE)-,check-view-periods check-lef handoff-figures)

r2-handoff r21-handoff r22-handoff:
	$(handoff_recipe)

# Views and their read-back, by the rules of 1.0 with the constraints of the release
# The layout can be replaced while the views are written, so its files are hashed before and after, and views
# of a layout that changed under them are refused.
define views_recipe
	$(handoff_settings_check)
	@mkdir -p $(HANDOFF_CHECKS)
	sha256sum $(HANDOFF_LAYOUT_FILES) > $(HANDOFF_CHECKS)/layout.sha256
	@status=0; $(MAKE) --no-print-directory release-views $(HANDOFF_OWN) || status=1; \
	if sha256sum --quiet -c $(HANDOFF_CHECKS)/layout.sha256; then \
		echo "$@: the layout was unchanged from start to end"; \
	else echo "$@: the layout changed while its views were written, run again"; rm -rf $(HANDOFF_OUT); status=1; fi; \
	exit $$status
endef

r2-views r21-views r22-views:
	$(views_recipe)

# Clock periods of the written constraints
define view_periods_recipe
	$(handoff_settings_check)
	@status=0; for item in $(HANDOFF_VIEW_PERIODS); do \
		mode=$${item%%:*}; clock=$${item#*:}; clock=$${clock%:*}; period=$${item##*:}; \
		sdc=$(HANDOFF_OUT)/dpd_adapt_$$mode.sdc; \
		found=$$(awk -v clock=$$clock '$$1 == "create_clock" { name = ""; value = ""; \
			for (i = 2; i < NF; i++) { if ($$i == "-name") name = $$(i + 1); if ($$i == "-period") value = $$(i + 1) } \
			if (name == clock) print value }' $$sdc 2>/dev/null); \
		if [ -n "$$found" ] && awk -v a="$$found" -v b=$$period 'BEGIN { exit !(a + 0 == b + 0) }'; then \
			echo "period: $$clock in $$sdc is $$found ps"; \
		else echo "fail: period of $$clock in $$sdc is '$$found', not $$period ps"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS view periods of $(HANDOFF_OUT)"; \
	else echo "FAIL view periods of $(HANDOFF_OUT)"; fi; exit $$status
endef

r2-check-view-periods r21-check-view-periods r22-check-view-periods:
	$(view_periods_recipe)

# Abstract against that of the reference release
define check_lef_recipe
	$(handoff_settings_check)
	@test -s $(HANDOFF_REFERENCE_LEF) || { echo "$@: no LEF of $(HANDOFF_REFERENCE) first"; exit 1; }
	@$(HANDOFF_LEF_COMPARE) $(HANDOFF_OUT)/dpd_adapt.lef > $(HANDOFF_LEF_LOG) 2>&1; status=$$?; \
		grep -E "^(allowed|PASS|FAIL|fail):? " $(HANDOFF_LEF_LOG); exit $$status
endef

r2-check-lef r21-check-lef r22-check-lef:
	$(check_lef_recipe)

# The comparison must fail on the release's abstract with two north pins swapped, and with irq moved to the
# south edge. Where the outline must match, it must also fail on the abstract made one site (0.054 um) wider.
define check_lef_bad_inputs_recipe
	$(handoff_settings_check)
	@test -s $(HANDOFF_OUT)/dpd_adapt.lef || { echo "$@: no LEF of $(HANDOFF_VERSION)," \
		"make $(HANDOFF_RELEASE)-handoff first"; exit 1; }
	@rm -rf $(HANDOFF_LEF_BAD)
	@mkdir -p $(HANDOFF_LEF_BAD)
	@sed -e 's/scan_in\[0\]/@swapped@/g' -e 's/scan_in\[1\]/scan_in[0]/g' -e 's/@swapped@/scan_in[1]/g' \
		$(HANDOFF_OUT)/dpd_adapt.lef > $(HANDOFF_LEF_BAD)/swapped.lef
	@awk '/^ *PIN irq$$/ { inside = 1 } inside && /^ *END irq$$/ { inside = 0 } \
		inside && $$1 == "RECT" { height = $$5 - $$3; $$3 = 0; $$5 = height; $$0 = "      " $$0; moved = 1 } { print } \
		END { if (!moved) exit 1 }' $(HANDOFF_OUT)/dpd_adapt.lef > $(HANDOFF_LEF_BAD)/irq_south.lef
	$(if $(filter wider,$(HANDOFF_LEF_BAD_CASES)),@awk '!done && $$1 == "SIZE" && $$3 == "BY" { \
		$$2 = sprintf("%.3f"$(comma) $$2 + 0.054); $$0 = "  " $$0; done = 1 } { print } END { if (!done) exit 1 }' \
		$(HANDOFF_OUT)/dpd_adapt.lef > $(HANDOFF_LEF_BAD)/wider.lef)
	@for case in $(HANDOFF_LEF_BAD_CASES); do \
		if ! cmp -s $(HANDOFF_OUT)/dpd_adapt.lef $(HANDOFF_LEF_BAD)/$$case.lef && \
			! $(HANDOFF_LEF_COMPARE) $(HANDOFF_LEF_BAD)/$$case.lef > $(HANDOFF_LEF_BAD)/$$case.log 2>&1 && \
			grep -q '^FAIL compare_lef' $(HANDOFF_LEF_BAD)/$$case.log; then \
			echo "bad input $$case: failed as it must"; grep -E '^FAIL ' $(HANDOFF_LEF_BAD)/$$case.log; \
		else echo "bad input $$case: the comparison did not fail"; exit 1; fi; \
	done
endef

r2-check-lef-bad-inputs r21-check-lef-bad-inputs r22-check-lef-bad-inputs:
	$(check_lef_bad_inputs_recipe)

# Figures of the integration notes
# The clock insertion is measured on the layout of the views with their parasitics, by the own check of the
# clock lead, whose verdict on the memories' lead is not judged here. The IR drop comes from the sign-off report,
# which is marked where it was made on another layout.
define handoff_figures_recipe
	$(handoff_settings_check)
	@sha256sum --quiet -c $(HANDOFF_CHECKS)/layout.sha256 \
		|| { echo "figures: the layout is no longer the one of the views, run $(HANDOFF_RELEASE)-handoff again"; exit 1; }
	@echo "figures: outline of $(HANDOFF_OUT)/dpd_adapt.lef: $$(grep -m1 -E '^ *SIZE ' $(HANDOFF_OUT)/dpd_adapt.lef)"
	@echo "figures: outline of $(HANDOFF_REFERENCE_LEF): $$(grep -m1 -E '^ *SIZE ' $(HANDOFF_REFERENCE_LEF))"

	@rm -rf $(HANDOFF_VIEWS_PARASITICS)
	@mkdir -p $(HANDOFF_VIEWS_PARASITICS)
	@for corner in SS FF; do cp $(HANDOFF_OUT)/dpd_adapt_$$corner.spef $(HANDOFF_VIEWS_PARASITICS)/$$corner.spef; done
	@-$(MAKE) --no-print-directory check-clock-lead $(HANDOFF_OWN) SIGNOFF_PARASITICS=$(HANDOFF_VIEWS_PARASITICS) \
		> $(HANDOFF_CHECKS)/clock_insertion.log 2>&1
	@for corner in SS FF; do \
		grep -q "^parasitics: read from $(HANDOFF_VIEWS_PARASITICS)/$$corner.spef" $(HANDOFF_CHECKS)/clock_lead_$$corner.log \
			|| { echo "figures: the clock check at $$corner did not read the views' parasitics"; exit 1; }; \
		for clock in core_clk axi_clk; do \
			line=$$(grep -m1 "^$$clock: .* registers, insertion delay" $(HANDOFF_CHECKS)/clock_lead_$$corner.log) \
				|| { echo "figures: no insertion of $$clock at $$corner in $(HANDOFF_CHECKS)/clock_lead_$$corner.log"; \
				exit 1; }; \
			echo "figures: clock insertion at $$corner, $$line"; \
		done; \
	done

	@mkdir -p $(HANDOFF_CHAINS)
	@python3 scripts/cell_models.py $(HANDOFF_CHAINS)/cells.v $(HANDOFF_OUT)/dpd_adapt.v \
		$(foreach model,$(wildcard sim/macros/*.v),--provided $(basename $(notdir $(model)))) > $(HANDOFF_CHAINS)/models.log 2>&1 \
		|| { tail $(HANDOFF_CHAINS)/models.log; exit 1; }
	@python3 scripts/scan_chains.py $(HANDOFF_OUT)/dpd_adapt.v --models $(HANDOFF_CHAINS)/cells.v $(wildcard sim/macros/*.v) \
		--spares 'spare_*' > $(HANDOFF_CHAINS)/chains.txt 2>&1 || { cat $(HANDOFF_CHAINS)/chains.txt; exit 1; }
	@sed -e 's/^scan_chains:/figures: chains of $(subst /,\/,$(HANDOFF_OUT))\/dpd_adapt.v:/' $(HANDOFF_CHAINS)/chains.txt

	@test -s $(HANDOFF_SIGNOFF_REPORT) || { echo "figures: no sign-off report $(HANDOFF_SIGNOFF_REPORT)"; exit 1; }
	@layout=$$(sha256sum < $(HANDOFF_ROUTED_DEF) | cut -d' ' -f1); \
		signed=$$(jq -r '.inputs["$(HANDOFF_ROUTED_DEF)"] // "none"' $(HANDOFF_SIGNOFF_REPORT)); \
		if [ "$$layout" = "$$signed" ]; then echo "figures: $(HANDOFF_SIGNOFF_REPORT) is of this layout"; \
		else echo "figures: $(HANDOFF_SIGNOFF_REPORT) is of another layout (DEF $$signed, now $$layout)"; fi
	@jq -e -r '.checks.ir.items | if length == 2 then .[] | "figures: IR \(.name) \(.text)" else error end' \
		$(HANDOFF_SIGNOFF_REPORT) || { echo "figures: no IR drop of both rails in $(HANDOFF_SIGNOFF_REPORT)"; exit 1; }
endef

r2-handoff-figures r21-handoff-figures r22-handoff-figures:
	$(handoff_figures_recipe)

# Spare map of 2.0, from its routed DEF
# 2.0 uses no spare, so every one is free. The page that the script writes beside the map stays in the build.
R2_SPARE_MAP = doc/spare_map_2_0.csv

r2-spare-map: $(MACRO_LEF)
	python3 scripts/spare_map.py $(R2_ROUTED_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--csv $(R2_SPARE_MAP) --rst $(R2)/spare_map_2_0.rst

# Hold at the chip's edge
# The integration notes of 2.0 ask the chip for more hold at the five AXI handshake inputs and at the obs_*
# inputs. A note can be dropped only where the routed block keeps that margin itself: the handshake inputs
# pass hold at FF both with inputs switching together and one by one, and every obs_* input keeps 9.5 ps of
# hold slack at FF with the constraints' driver, the most that the view of 2.0 asks less than the block.
EDGE_HOLD_SDC = $(R2_SDC_FUNC)
EDGE_HOLD_AXI_MARGIN = 0
EDGE_HOLD_OBS_MARGIN = 9.5
# --notes-may-stay makes a note that stays no fault, for the release run, which only decides the notes
EDGE_HOLD_FLAGS ?=
EDGE_HOLD_VARS = $(EDGE_HOLD_DIR)/orfs/objects/asap7/dpd_adapt/base/vars.sh
R21_EDGE_HOLD_DEF = $(or $(call own_setting,OWN_DEF,$(R21_OWN)),$(R2_FLOW_WORK)/results/asap7/dpd_adapt/eco1/6_final.def)

r2-edge-hold: EDGE_HOLD_DEF = $(R2_ROUTED_DEF)
r2-edge-hold: EDGE_HOLD_DIR = $(R2)/edge_hold
r21-edge-hold: EDGE_HOLD_DEF = $(R21_EDGE_HOLD_DEF)
r21-edge-hold: EDGE_HOLD_DIR = $(BUILD)/release21/edge_hold
r22-edge-hold: EDGE_HOLD_DEF = $(R22_DEF)
r22-edge-hold: EDGE_HOLD_DIR = $(BUILD)/release22/edge_hold

.PHONY: r2-edge-hold r21-edge-hold r22-edge-hold r2-edge-hold-bad-input

# Each timing gets a session of its own with the FF cells alone. The layout is extracted as for the views, and
# hashed before and after, so that a layout replaced during the run is not judged.
define edge_hold_recipe
	@test -s $(EDGE_HOLD_DEF) || { echo "$@: no routed layout $(EDGE_HOLD_DEF) yet, nothing was checked"; exit 1; }
	@mkdir -p $(EDGE_HOLD_DIR)
	@rm -f $(addprefix $(EDGE_HOLD_DIR)/,FF.spef joint.tsv single.tsv edge_hold.json layout.sha256)
	@$(MAKE) --no-print-directory $(EDGE_HOLD_VARS) OWN_CHECKS=$(EDGE_HOLD_DIR)
	@sha256sum $(EDGE_HOLD_DEF) > $(EDGE_HOLD_DIR)/layout.sha256

	@echo "edge-hold: extraction of $(EDGE_HOLD_DEF)"
	@( . ./$(EDGE_HOLD_VARS) && export DEF_FILE=$(EDGE_HOLD_DEF) SPEF_OUT=$(EDGE_HOLD_DIR)/FF.spef && \
		$(OPENROAD) scripts/extract_views_spef.tcl ) > $(EDGE_HOLD_DIR)/extract.log 2>&1 \
		|| { tail -20 $(EDGE_HOLD_DIR)/extract.log; echo "FAIL edge-hold: extraction failed"; exit 1; }

	@for step in joint:$(EDGE_HOLD_JOINT_HOOKS) single:$(VIEWS_TIMING_HOOKS); do \
		timing=$${step%%:*}; \
		echo "edge-hold: hold at FF, inputs $$timing, with $(EDGE_HOLD_SDC)"; \
		( . ./$(EDGE_HOLD_VARS) && export DEF_FILE=$(EDGE_HOLD_DEF) SPEF_FILE=$(EDGE_HOLD_DIR)/FF.spef \
			FUNC_SDC=$(EDGE_HOLD_SDC) TIMING=$$timing TIMING_HOOKS=$${step#*:} \
			RESULT_FILE=$(EDGE_HOLD_DIR)/$$timing.tsv && $(PNR_RUN) scripts/check_edge_hold.tcl ) \
			> $(EDGE_HOLD_DIR)/$$timing.log 2>&1 \
			|| { grep -E '^(edge-hold|FAIL|Error)' $(EDGE_HOLD_DIR)/$$timing.log; exit 1; }; \
		grep -E '^edge-hold: [0-9]+ ' $(EDGE_HOLD_DIR)/$$timing.log; \
	done

	@sha256sum --quiet -c $(EDGE_HOLD_DIR)/layout.sha256 \
		|| { echo "FAIL edge-hold: $(EDGE_HOLD_DEF) changed during the run, run again"; exit 1; }
	@python3 scripts/edge_hold_verdict.py --joint $(EDGE_HOLD_DIR)/joint.tsv --single $(EDGE_HOLD_DIR)/single.tsv \
		--axi-margin $(EDGE_HOLD_AXI_MARGIN) --obs-margin $(EDGE_HOLD_OBS_MARGIN) --layout $(EDGE_HOLD_DEF) \
		--json $(EDGE_HOLD_DIR)/edge_hold.json $(EDGE_HOLD_FLAGS)
endef

r2-edge-hold r21-edge-hold r22-edge-hold:
	$(edge_hold_recipe)

# The check must fail on two bad inputs. The first is a copy of the functional constraints in which the AXI
# inputs may change 25 ps before the clock edge (a hold budget of -25 ps in place of 0), which takes 25 ps from
# their hold slack. The second asks the obs_* inputs of the last r2-edge-hold run for 1 ps more than it measured.
R2_EDGE_HOLD_BAD = $(R2)/edge_hold_bad

r2-edge-hold-bad-input:
	@mkdir -p $(R2_EDGE_HOLD_BAD)
	@sed -e 's/^\(set_input_delay {\*}\$$axi_reference -min\) 0 \(\$$axi_inputs\)$$/\1 -25 \2/' $(EDGE_HOLD_SDC) \
		> $(R2_EDGE_HOLD_BAD)/func_axi_early.sdc
	@test "$$(diff $(EDGE_HOLD_SDC) $(R2_EDGE_HOLD_BAD)/func_axi_early.sdc | grep -c '^>')" = 1 \
		|| { echo "bad input: the AXI hold budget line was not found in $(EDGE_HOLD_SDC)"; exit 1; }

	@if $(MAKE) --no-print-directory r2-edge-hold EDGE_HOLD_SDC=$(R2_EDGE_HOLD_BAD)/func_axi_early.sdc \
		EDGE_HOLD_DIR=$(R2_EDGE_HOLD_BAD)/axi_early > $(R2_EDGE_HOLD_BAD)/axi_early.log 2>&1; then \
		echo "bad input func_axi_early.sdc: the check passed"; exit 1; fi
	@grep -q '^FAIL edge_hold axi_handshake_hold: ' $(R2_EDGE_HOLD_BAD)/axi_early.log \
		|| { tail $(R2_EDGE_HOLD_BAD)/axi_early.log; echo "bad input func_axi_early.sdc: no FAIL of the AXI note"; exit 1; }
	@echo "bad input func_axi_early.sdc: $$(grep '^FAIL edge_hold' $(R2_EDGE_HOLD_BAD)/axi_early.log)"

	@test -s $(R2)/edge_hold/edge_hold.json || { echo "bad input: no run of r2-edge-hold, make it first"; exit 1; }
	@margin=$$(jq -e '.obs.single_worst.slack_ps, .obs.joint_worst.slack_ps' $(R2)/edge_hold/edge_hold.json \
		| sort -g | head -1 | awk '{ printf "%.2f", $$1 + 1 }') && [ -n "$$margin" ] \
		|| { echo "bad input: no obs_* slack in $(R2)/edge_hold/edge_hold.json"; exit 1; }; \
	if python3 scripts/edge_hold_verdict.py --joint $(R2)/edge_hold/joint.tsv --single $(R2)/edge_hold/single.tsv \
		--axi-margin $(EDGE_HOLD_AXI_MARGIN) --obs-margin $$margin --layout $(R2_ROUTED_DEF) \
		--json $(R2_EDGE_HOLD_BAD)/obs_margin.json > $(R2_EDGE_HOLD_BAD)/obs_margin.log 2>&1; then \
		echo "bad input obs margin $$margin ps: the check passed"; exit 1; fi; \
	grep -q '^FAIL edge_hold obs_hold: ' $(R2_EDGE_HOLD_BAD)/obs_margin.log \
		|| { cat $(R2_EDGE_HOLD_BAD)/obs_margin.log; echo "bad input obs margin: no FAIL of the obs_* note"; exit 1; }; \
	echo "bad input obs margin $$margin ps: $$(grep '^FAIL edge_hold' $(R2_EDGE_HOLD_BAD)/obs_margin.log)"
