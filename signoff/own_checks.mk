# Own sign-off checks and hand-off views

BUILD ?= build
CONFIG ?= signoff/dpd_adapt.toml
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/dpd_adapt/base
RELEASE_RESULTS ?= $(FLOW_RESULTS)
OWN_THREADS ?= 4
SIGNOFF_RUN_JOBS ?= 8
# Flags of the sign-off run, such as --release for the release bars
SIGNOFF_FLAGS ?=

.PHONY: own-checks check-slvt check-aspect check-utilization check-bin-loop check-clock-lead views release-views check-views \
	signoff-run record-excerpts

# Flow settings
# The layout's files are read here and never named as prerequisites, so that none of these targets can start
# the flow. The flow's variables (kit files, corners, extraction rules) are written from flow/config.mk into
# build/own_checks/.
OWN_CHECKS = $(BUILD)/own_checks
OWN_VARS = $(OWN_CHECKS)/orfs/objects/asap7/dpd_adapt/base/vars.sh

# A release with macros of its own names its own settings in OWN_FLOW_CONFIG.
OWN_FLOW_CONFIG ?= flow/config.mk

$(OWN_VARS): $(OWN_FLOW_CONFIG)
	@mkdir -p $(OWN_CHECKS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(OWN_FLOW_CONFIG) \
		WORK_HOME=$(CURDIR)/$(OWN_CHECKS)/orfs BUILD_DIR=$(CURDIR)/$(BUILD) vars > $(OWN_CHECKS)/vars.log 2>&1 \
		|| { tail -20 $(OWN_CHECKS)/vars.log; exit 1; }
	test -s $@

# Checks that the sign-off command does not make
# Each prints FIGURE lines and a PASS or FAIL line, and exits non-zero on a miss. The full output stays in
# build/own_checks/, and only the figures and verdicts are shown. The timing checks read sign-off's parasitics
# of their corner where they are newer than the layout, else they extract the layout themselves.
OWN_DEF ?= $(RELEASE_RESULTS)/6_final.def
SIGNOFF_NAME ?= dpd_adapt
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics
CLOCK_CORNERS ?= FF SS
EXTRA_OWN_LOGS ?=
OWN_LOGS = $(EXTRA_OWN_LOGS) $(addprefix $(OWN_CHECKS)/,slvt_share.log aspect.log utilization.log bin_loop.log \
	$(foreach corner,$(CLOCK_CORNERS),clock_lead_$(corner).log))
OWN_FUNC_SDC ?= constraints/dpd_adapt_func.sdc
OWN_ENV = . ./$(OWN_VARS) && export DEF_FILE=$(OWN_DEF) WORK_DIR=$(OWN_CHECKS) FUNC_SDC=$(OWN_FUNC_SDC)
OPENROAD = openroad -threads $(OWN_THREADS) -no_init -exit
SHOW_VERDICT = grep -E '^(FIGURE |PASS |FAIL |fail: |parasitics: |Error)'

own-checks: check-slvt check-aspect check-utilization check-bin-loop check-clock-lead

# A release may hold the SLVT share under its own bound, below the specification's 32%
SLVT_LIMIT ?=

check-slvt:
	@mkdir -p $(OWN_CHECKS)
	@echo "own check: SLVT share of $(OWN_DEF)"
	@python3 scripts/check_slvt_share.py $(OWN_DEF) $(if $(SLVT_LIMIT),--limit $(SLVT_LIMIT)) \
		> $(OWN_CHECKS)/slvt_share.log 2>&1; status=$$?; \
		$(SHOW_VERDICT) $(OWN_CHECKS)/slvt_share.log; exit $$status

check-aspect: $(OWN_VARS)
	@echo "own check: aspect ratio of $(OWN_DEF)"
	@$(OWN_ENV) && $(OPENROAD) scripts/check_aspect.tcl > $(OWN_CHECKS)/aspect.log 2>&1; status=$$?; \
		$(SHOW_VERDICT) $(OWN_CHECKS)/aspect.log; exit $$status

check-utilization: $(OWN_VARS)
	@echo "own check: utilization of $(OWN_DEF)"
	@$(OWN_ENV) && $(OPENROAD) scripts/check_utilization.tcl > $(OWN_CHECKS)/utilization.log 2>&1; status=$$?; \
		$(SHOW_VERDICT) $(OWN_CHECKS)/utilization.log; exit $$status

check-bin-loop: $(OWN_VARS)
	@echo "own check: bin_loop setup slack of $(OWN_DEF) at SS"
	@$(OWN_ENV) SPEF_FILE=$(SIGNOFF_PARASITICS)/SS.spef && $(OPENROAD) scripts/check_bin_loop.tcl \
		> $(OWN_CHECKS)/bin_loop.log 2>&1; status=$$?; $(SHOW_VERDICT) $(OWN_CHECKS)/bin_loop.log; exit $$status

check-clock-lead: $(OWN_VARS)
	@status=0; for corner in $(CLOCK_CORNERS); do \
		echo "own check: clock insertion and macro clock lead of $(OWN_DEF) at $$corner"; \
		( $(OWN_ENV) CORNER=$$corner SPEF_FILE=$(SIGNOFF_PARASITICS)/$$corner.spef && \
			$(OPENROAD) scripts/check_clock_lead.tcl ) > $(OWN_CHECKS)/clock_lead_$$corner.log 2>&1 || status=1; \
		$(SHOW_VERDICT) $(OWN_CHECKS)/clock_lead_$$corner.log; \
	done; exit $$status

# Hand-off views of a saved stage
# Each Liberty view is written in a session of its own, with one corner loaded, from the functional SDC
# without its set_driving_cell line. A stage with a DEF (the final one) is extracted by the open extractor
# with the kit's rules, as sign-off does, and every view and the SPEF of each corner take those parasitics.
# The kit has one set of rules, so the three SPEF files are copies. A stage without a DEF is extracted by the
# router, or estimated before routing. The views are written afresh on every call, in under a minute. Set
# VIEWS_STAGE=3_place to try them before routing.
VIEWS_STAGE ?= 6_final
VIEW_CORNERS = SS TT FF
VIEW_ENV = . ./$(OWN_VARS) && export
PNR_RUN = $(PNR_EXE) -threads $(OWN_THREADS) -no_init -exit

# Write the views of stage $(1) into build/views/$(1)/
# The source constraints are those of OWN_FUNC_SDC and the shift file beside it, so that a release with clocks of
# its own writes its views from its own files.
VIEWS_ROOT ?= $(BUILD)/views
VIEWS_SDC_STEM ?= $(patsubst %_func.sdc,%,$(OWN_FUNC_SDC))
# Router settings for the Liberty views, where a release needs them
VIEWS_HOOKS ?=
VIEWS_HOOKS_ENV = $(if $(VIEWS_HOOKS), VIEWS_TIMING_HOOKS=$(VIEWS_HOOKS))

define write_views
	test -s $(RELEASE_RESULTS)/$(1).odb || { echo "views: no $(RELEASE_RESULTS)/$(1).odb"; exit 1; }
	rm -rf $(VIEWS_ROOT)/$(1)
	mkdir -p $(VIEWS_ROOT)/$(1)
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_SDC_STEM)_func.sdc > $(VIEWS_ROOT)/$(1)/dpd_adapt_func_views.sdc
	! grep -q set_driving_cell $(VIEWS_ROOT)/$(1)/dpd_adapt_func_views.sdc
	if [ -s $(RELEASE_RESULTS)/$(1).def ]; then \
		echo "views: extraction of $(1).def"; \
		( $(VIEW_ENV) DEF_FILE=$(RELEASE_RESULTS)/$(1).def SPEF_OUT=$(VIEWS_ROOT)/$(1)/dpd_adapt.spef && \
		  $(OPENROAD) scripts/extract_views_spef.tcl ) > $(VIEWS_ROOT)/$(1)/extract.log 2>&1 \
			|| { tail -20 $(VIEWS_ROOT)/$(1)/extract.log; exit 1; }; \
	fi
	spef=; if [ -s $(VIEWS_ROOT)/$(1)/dpd_adapt.spef ]; then spef=$(VIEWS_ROOT)/$(1)/dpd_adapt.spef; fi; \
	for corner in $(VIEW_CORNERS); do \
		echo "views: $(1) at $$corner"; \
		( $(VIEW_ENV) CORNER=$$corner SPEF_FILE=$$spef$(VIEWS_HOOKS_ENV) && $(PNR_RUN) scripts/write_timing_view.tcl ) \
			> $(VIEWS_ROOT)/$(1)/timing_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_ROOT)/$(1)/timing_$$corner.log; exit 1; }; \
		if [ -n "$$spef" ]; then cp $$spef $(VIEWS_ROOT)/$(1)/dpd_adapt_$$corner.spef; fi; \
	done; \
	for mode in func shift; do \
		echo "views: $(1) constraints of $$mode"; \
		( $(VIEW_ENV) MODE_SDC=$(VIEWS_SDC_STEM)_$$mode.sdc SDC_OUT=$(VIEWS_ROOT)/$(1)/dpd_adapt_$$mode.sdc \
		  SPEF_FILE=$$spef && $(PNR_RUN) scripts/write_mode_sdc.tcl ) > $(VIEWS_ROOT)/$(1)/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(VIEWS_ROOT)/$(1)/sdc_$$mode.log; exit 1; }; \
	done
	rm -f $(VIEWS_ROOT)/$(1)/dpd_adapt.spef
	$(PNR_RUN) scripts/write_block_views.tcl > $(VIEWS_ROOT)/$(1)/block.log 2>&1 \
		|| { tail -20 $(VIEWS_ROOT)/$(1)/block.log; exit 1; }
	ls -l $(VIEWS_ROOT)/$(1)
endef

views: export ODB_FILE = $(RELEASE_RESULTS)/$(VIEWS_STAGE).odb
views: export VIEWS_DIR = $(VIEWS_ROOT)/$(VIEWS_STAGE)
views: export VIEWS_SDC = $(VIEWS_ROOT)/$(VIEWS_STAGE)/dpd_adapt_func_views.sdc
views: export CLOCK_TREE_BUILT = $(if $(filter 1_% 2_% 3_%,$(VIEWS_STAGE)),0,1)
views: $(OWN_VARS)
	$(call write_views,$(VIEWS_STAGE))

# Gather the final views of a release for the chip
# RELEASE_RESULTS, VIEWS_ROOT and HANDOFF name the release; 'make handoff' gathers those of each release.
HANDOFF ?= $(BUILD)/handoff
FINAL_VIEWS = $(VIEWS_ROOT)/6_final

release-views: export ODB_FILE = $(RELEASE_RESULTS)/6_final.odb
release-views: export VIEWS_DIR = $(FINAL_VIEWS)
release-views: export VIEWS_SDC = $(FINAL_VIEWS)/dpd_adapt_func_views.sdc
release-views: export CLOCK_TREE_BUILT = 1
release-views: $(OWN_VARS)
	test -s $(RELEASE_RESULTS)/6_final.gds || { echo "handoff: no $(RELEASE_RESULTS)/6_final.gds"; exit 1; }
	$(call write_views,6_final)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(RELEASE_RESULTS)/6_final.gds $(HANDOFF)/dpd_adapt.gds
	cp $(FINAL_VIEWS)/dpd_adapt.lef $(FINAL_VIEWS)/dpd_adapt.v $(HANDOFF)/
	cp $(foreach corner,$(VIEW_CORNERS),$(FINAL_VIEWS)/dpd_adapt_$(corner).lib $(FINAL_VIEWS)/dpd_adapt_$(corner).spef) \
		$(HANDOFF)/
	cp $(FINAL_VIEWS)/dpd_adapt_func.sdc $(FINAL_VIEWS)/dpd_adapt_shift.sdc $(HANDOFF)/
	ls -l $(HANDOFF)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-views CHECK_VIEWS_DIR=$(HANDOFF)

# Read the views back
# Each view is read once in a clean timing session. The netlist links with the kit, every SPEF and SDC reads
# without a warning, and the LEF and each Liberty link as the only cell of a chip level. At SS and FF the
# Liberty's port timing is compared with the routed netlist's, timed with that corner's SPEF and the
# functional SDC, with the pins driven ideally as the views were written. The tolerance of 2 ps lies above
# what the two timers' delay calculation and the view's table interpolation can differ by, and well below
# the 6 ps that the clock port's driver, counted twice, adds at FF.
CHECK_VIEWS_DIR ?= $(HANDOFF)
READ_BACK = $(OWN_CHECKS)/read_back
VIEWS_TOLERANCE_PS ?= 2
SHOW_READ_BACK = grep -E '^(read-back: |compare: |FIGURE |PASS |FAIL |fail: |Error)'
READ_BACK_ENV = $(VIEW_ENV) VIEWS_DIR=$(CHECK_VIEWS_DIR) WORK_DIR=$(READ_BACK) TOLERANCE_PS=$(VIEWS_TOLERANCE_PS)

check-views: $(OWN_VARS)
	@rm -rf $(READ_BACK)
	@mkdir -p $(READ_BACK)
	@status=0; \
	for step in SS:func:1 FF:func:1 TT:func:0 TT:shift:0; do \
		corner=$${step%%:*}; mode=$${step#*:}; mode=$${mode%:*}; measure=$${step##*:}; \
		log=$(READ_BACK)/block_$${corner}_$$mode.log; \
		( $(READ_BACK_ENV) CORNER=$$corner MODE=$$mode MEASURE=$$measure && \
		  $(OPENROAD) scripts/read_back_block.tcl ) > $$log 2>&1 || status=1; \
		$(SHOW_READ_BACK) $$log; \
	done; \
	for step in SS:1 FF:1 TT:0; do \
		corner=$${step%:*}; measure=$${step#*:}; log=$(READ_BACK)/abstract_$$corner.log; \
		( $(READ_BACK_ENV) CORNER=$$corner MEASURE=$$measure && \
		  $(OPENROAD) scripts/read_back_abstract.tcl ) > $$log 2>&1 || status=1; \
		$(SHOW_READ_BACK) $$log; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS views read-back of $(CHECK_VIEWS_DIR)"; \
	else echo "FAIL views read-back of $(CHECK_VIEWS_DIR), logs in $(READ_BACK)"; fi; \
	exit $$status

# Whole sign-off run, then the own checks
# The sign-off command writes build/signoff/dpd_adapt/, and its console output goes to build/own_checks/. The
# own checks run after it, so that the timing checks can read its parasitics, and also when it fails.
signoff-run:
	@mkdir -p $(OWN_CHECKS)
	signoff run $(CONFIG) -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) > $(OWN_CHECKS)/signoff.log 2>&1 || true
	@grep -E '^(PASS|FAIL|OPEN|ERROR|N/A) |^SIGNOFF ' $(OWN_CHECKS)/signoff.log || tail -20 $(OWN_CHECKS)/signoff.log
	-$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k own-checks
	python3 scripts/signoff_summary.py --signoff-log $(OWN_CHECKS)/signoff.log \
		--report $(BUILD)/signoff/$(SIGNOFF_NAME)/report.json $(OWN_LOGS) > $(OWN_CHECKS)/summary.txt; \
		status=$$?; cat $(OWN_CHECKS)/summary.txt; exit $$status

# Excerpts of the last run for the README
EXCERPTS ?= runs/signoff_excerpts.txt

# The bin_loop group's worst path at SS comes from sign-off's own setup report.
SIGNOFF_SETUP_SS = $(BUILD)/signoff/$(SIGNOFF_NAME)/timing/func/SS/setup.rpt

record-excerpts:
	test -s $(OWN_CHECKS)/summary.txt
	grep -q '^SIGNOFF ' $(OWN_CHECKS)/summary.txt
	grep -q '^Path Group: bin_loop' $(SIGNOFF_SETUP_SS)
	{ echo "Generated by 'make record-excerpts' from $(OWN_CHECKS)/summary.txt, which 'make signoff-run' writes,"; \
	  echo "and from sign-off's setup report of mode func at SS."; \
	  echo; cat $(OWN_CHECKS)/summary.txt; echo; \
	  echo "Worst bin_loop path, func, SS (sign-off's timing/func/SS/setup.rpt)"; \
	  awk '/^Startpoint:/ { start = $$0 } /^Endpoint:/ { end = $$0 } /^Path Group:/ { group = $$3 } \
		group == "bin_loop" && /slack/ { print start; print end; print "Path Group: bin_loop"; print; exit }' \
		$(SIGNOFF_SETUP_SS); } > $(EXCERPTS)
	grep -q 'slack' $(EXCERPTS)
	@echo "wrote $(EXCERPTS)"
