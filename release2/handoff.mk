# Hand-off views of release 2.0

R2_HANDOFF = $(R2)/handoff
R2_HANDOFF_CHECKS = $(R2)/handoff_checks
# The Liberty views take the router's settings for views, so that they time the block as sign-off does.
R2_HANDOFF_OWN = $(R2_OWN) OWN_CHECKS=$(R2_HANDOFF_CHECKS) VIEWS_HOOKS=$(VIEWS_TIMING_HOOKS)
R2_LAYOUT_FILES = $(addprefix $(R2_RESULTS)/6_final.,odb def gds)

.PHONY: r2-handoff r2-views r2-check-view-periods r2-check-lef r2-check-lef-bad-inputs r2-handoff-figures \
	r2-spare-map

# Every step runs, and the target fails at the end if any of them failed. The steps after the views run only
# where this call wrote them, so that none of them judges the views of an earlier layout.
R2_HANDOFF_STEPS = r2-check-view-periods r2-check-lef r2-handoff-figures

r2-handoff:
	@status=0; $(MAKE) --no-print-directory r2-views || { echo "r2-handoff: r2-views failed"; status=1; }; \
	if [ $(R2_HANDOFF)/dpd_adapt.lef -nt $(R2_HANDOFF_CHECKS)/layout.sha256 ]; then \
		for step in $(R2_HANDOFF_STEPS); do \
			$(MAKE) --no-print-directory $$step || { echo "r2-handoff: $$step failed"; status=1; }; \
		done; \
	else echo "r2-handoff: no views were written, so $(R2_HANDOFF_STEPS) did not run"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "PASS r2-handoff"; else echo "FAIL r2-handoff"; fi; exit $$status

# Views and their read-back, by the rules of 1.0 with the constraints of 2.0
# The layout can be replaced while the views are written, so its files are hashed before and after, and views
# of a layout that changed under them are refused.
r2-views:
	@mkdir -p $(R2_HANDOFF_CHECKS)
	sha256sum $(R2_LAYOUT_FILES) > $(R2_HANDOFF_CHECKS)/layout.sha256
	@status=0; $(MAKE) --no-print-directory release-views $(R2_HANDOFF_OWN) || status=1; \
	if sha256sum --quiet -c $(R2_HANDOFF_CHECKS)/layout.sha256; then \
		echo "r2-views: the layout was unchanged from start to end"; \
	else echo "r2-views: the layout changed while its views were written, run again"; rm -rf $(R2_HANDOFF); status=1; fi; \
	exit $$status

# Clock periods of the written constraints
# Functional mode runs at the periods of 2.0, and shift at 100 MHz as in every release.
R2_VIEW_PERIODS = func:core_clk:678.1 func:axi_clk:1356.2 shift:core_clk:10000 shift:axi_clk:10000

r2-check-view-periods:
	@status=0; for item in $(R2_VIEW_PERIODS); do \
		mode=$${item%%:*}; clock=$${item#*:}; clock=$${clock%:*}; period=$${item##*:}; \
		sdc=$(R2_HANDOFF)/dpd_adapt_$$mode.sdc; \
		found=$$(awk -v clock=$$clock '$$1 == "create_clock" { name = ""; value = ""; \
			for (i = 2; i < NF; i++) { if ($$i == "-name") name = $$(i + 1); if ($$i == "-period") value = $$(i + 1) } \
			if (name == clock) print value }' $$sdc 2>/dev/null); \
		if [ -n "$$found" ] && awk -v a="$$found" -v b=$$period 'BEGIN { exit !(a + 0 == b + 0) }'; then \
			echo "period: $$clock in $$sdc is $$found ps"; \
		else echo "fail: period of $$clock in $$sdc is '$$found', not $$period ps"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS view periods of $(R2_HANDOFF)"; \
	else echo "FAIL view periods of $(R2_HANDOFF)"; fi; exit $$status

# Abstract of 2.0 against that of 1.0
# The die of 2.0 is wider, so its size and the pins' places along the longer edges may differ. Names,
# directions, layers, each pin's edge and the order along every edge may not.
R2_REFERENCE_LEF = $(BUILD)/handoff/dpd_adapt.lef
R2_LEF_COMPARE = python3 scripts/compare_lef.py --outline-may-differ $(R2_REFERENCE_LEF)

r2-check-lef:
	@test -s $(R2_REFERENCE_LEF) || { echo "r2-check-lef: no LEF of 1.0, make handoff first"; exit 1; }
	@$(R2_LEF_COMPARE) $(R2_HANDOFF)/dpd_adapt.lef > $(R2)/lef_compare.log 2>&1; status=$$?; \
		grep -E "^(allowed|PASS|FAIL|fail):? " $(R2)/lef_compare.log; exit $$status

# The comparison must fail on the abstract of 2.0 with two north pins swapped, and with irq moved to the south edge
R2_LEF_BAD = $(R2)/lef_compare_bad

r2-check-lef-bad-inputs:
	@test -s $(R2_HANDOFF)/dpd_adapt.lef || { echo "r2-check-lef-bad-inputs: no LEF of 2.0, make r2-handoff first"; \
		exit 1; }
	@rm -rf $(R2_LEF_BAD)
	@mkdir -p $(R2_LEF_BAD)
	@sed -e 's/scan_in\[0\]/@swapped@/g' -e 's/scan_in\[1\]/scan_in[0]/g' -e 's/@swapped@/scan_in[1]/g' \
		$(R2_HANDOFF)/dpd_adapt.lef > $(R2_LEF_BAD)/swapped.lef
	@awk '/^ *PIN irq$$/ { inside = 1 } inside && /^ *END irq$$/ { inside = 0 } \
		inside && $$1 == "RECT" { height = $$5 - $$3; $$3 = 0; $$5 = height; $$0 = "      " $$0; moved = 1 } { print } \
		END { if (!moved) exit 1 }' $(R2_HANDOFF)/dpd_adapt.lef > $(R2_LEF_BAD)/irq_south.lef
	@for case in swapped irq_south; do \
		if ! cmp -s $(R2_HANDOFF)/dpd_adapt.lef $(R2_LEF_BAD)/$$case.lef && \
			! $(R2_LEF_COMPARE) $(R2_LEF_BAD)/$$case.lef > $(R2_LEF_BAD)/$$case.log 2>&1 && \
			grep -q '^FAIL compare_lef' $(R2_LEF_BAD)/$$case.log; then \
			echo "bad input $$case: failed as it must"; grep -E '^FAIL ' $(R2_LEF_BAD)/$$case.log; \
		else echo "bad input $$case: the comparison did not fail"; exit 1; fi; \
	done

# Figures of the integration notes
# The clock insertion is measured on the layout of the views with their parasitics, by the own check of the
# clock lead, whose verdict on the memories' lead is not judged here. The IR drop comes from the sign-off report,
# which is marked where it was made on another layout.
R2_SIGNOFF_REPORT = $(BUILD)/signoff/dpd_adapt_1474/report.json
R2_VIEWS_PARASITICS = $(R2_HANDOFF_CHECKS)/parasitics
R2_CHAINS = $(R2_HANDOFF_CHECKS)/chains

r2-handoff-figures:
	@sha256sum --quiet -c $(R2_HANDOFF_CHECKS)/layout.sha256 \
		|| { echo "figures: the layout is no longer the one of the views, run r2-handoff again"; exit 1; }
	@echo "figures: outline of $(R2_HANDOFF)/dpd_adapt.lef: $$(grep -m1 -E '^ *SIZE ' $(R2_HANDOFF)/dpd_adapt.lef)"
	@echo "figures: outline of $(R2_REFERENCE_LEF): $$(grep -m1 -E '^ *SIZE ' $(R2_REFERENCE_LEF))"

	@rm -rf $(R2_VIEWS_PARASITICS)
	@mkdir -p $(R2_VIEWS_PARASITICS)
	@for corner in SS FF; do cp $(R2_HANDOFF)/dpd_adapt_$$corner.spef $(R2_VIEWS_PARASITICS)/$$corner.spef; done
	@-$(MAKE) --no-print-directory check-clock-lead $(R2_HANDOFF_OWN) SIGNOFF_PARASITICS=$(R2_VIEWS_PARASITICS) \
		> $(R2_HANDOFF_CHECKS)/clock_insertion.log 2>&1
	@for corner in SS FF; do \
		grep -q "^parasitics: read from $(R2_VIEWS_PARASITICS)/$$corner.spef" $(R2_HANDOFF_CHECKS)/clock_lead_$$corner.log \
			|| { echo "figures: the clock check at $$corner did not read the views' parasitics"; exit 1; }; \
		for clock in core_clk axi_clk; do \
			line=$$(grep -m1 "^$$clock: .* registers, insertion delay" $(R2_HANDOFF_CHECKS)/clock_lead_$$corner.log) \
				|| { echo "figures: no insertion of $$clock at $$corner in $(R2_HANDOFF_CHECKS)/clock_lead_$$corner.log"; \
				exit 1; }; \
			echo "figures: clock insertion at $$corner, $$line"; \
		done; \
	done

	@mkdir -p $(R2_CHAINS)
	@python3 scripts/cell_models.py $(R2_CHAINS)/cells.v $(R2_HANDOFF)/dpd_adapt.v \
		$(foreach model,$(wildcard sim/macros/*.v),--provided $(basename $(notdir $(model)))) > $(R2_CHAINS)/models.log 2>&1 \
		|| { tail $(R2_CHAINS)/models.log; exit 1; }
	@python3 scripts/scan_chains.py $(R2_HANDOFF)/dpd_adapt.v --models $(R2_CHAINS)/cells.v $(wildcard sim/macros/*.v) \
		--spares 'spare_*' > $(R2_CHAINS)/chains.txt 2>&1 || { cat $(R2_CHAINS)/chains.txt; exit 1; }
	@sed -e 's/^scan_chains:/figures: chains of $(subst /,\/,$(R2_HANDOFF))\/dpd_adapt.v:/' $(R2_CHAINS)/chains.txt

	@test -s $(R2_SIGNOFF_REPORT) || { echo "figures: no sign-off report $(R2_SIGNOFF_REPORT)"; exit 1; }
	@layout=$$(sha256sum < $(R2_ROUTED_DEF) | cut -d' ' -f1); \
		signed=$$(jq -r '.inputs["$(R2_ROUTED_DEF)"] // "none"' $(R2_SIGNOFF_REPORT)); \
		if [ "$$layout" = "$$signed" ]; then echo "figures: $(R2_SIGNOFF_REPORT) is of this layout"; \
		else echo "figures: $(R2_SIGNOFF_REPORT) is of another layout (DEF $$signed, now $$layout)"; fi
	@jq -e -r '.checks.ir.items | if length == 2 then .[] | "figures: IR \(.name) \(.text)" else error end' \
		$(R2_SIGNOFF_REPORT) || { echo "figures: no IR drop of both rails in $(R2_SIGNOFF_REPORT)"; exit 1; }

# Spare map of 2.0, from its routed DEF
# 2.0 uses no spare, so every one is free. The page that the script writes beside the map stays in the build.
R2_SPARE_MAP = doc/spare_map_2_0.csv

r2-spare-map: $(MACRO_LEF)
	python3 scripts/spare_map.py $(R2_ROUTED_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --kinds $(SPARE_KINDS) \
		--csv $(R2_SPARE_MAP) --rst $(R2)/spare_map_2_0.rst
