# dpd_adapt build

BUILD := build
THREADS ?= 8
SIGNOFF_CORES ?= 8

include tools/tools.mk
include signoff/own_checks.mk

CONFIG = signoff/dpd_adapt.toml
FLOW_WORK = $(BUILD)/flow
# Release 2.0 runs the same rules with its own settings file, constraints and netlist
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_FILES ?= flow/config.mk
FLOW_SDC ?= constraints/dpd_adapt_flow.sdc
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapt/base
FLOW_VARS = $(FLOW_WORK)/objects/asap7/dpd_adapt/base/vars.sh
PLACED_DEF = $(FLOW_RESULTS)/3_place.odb.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
ROUTE_SCRIPTS = flow/cts_prepare.tcl flow/cts_finish.tcl flow/cts_leaves.tcl flow/cts_repair.tcl flow/clock_tree.tcl \
	flow/figures.tcl flow/spare_clusters.tcl flow/spare_ties.tcl flow/spares_in_place.tcl flow/spare_coverage.tcl \
	flow/global_route_report.tcl flow/final_figures.tcl
FLOW_INPUTS = $(FLOW_CONFIG_FILES) $(filter-out $(ROUTE_SCRIPTS),$(wildcard flow/*.tcl)) $(SDC_FUNC) \
	$(SYNTH_DIR)/dpd_adapt.v

.PHONY: all check bench mutants macros floorplan place placed-def placed-netlist placed-equiv cts route \
	routed-timing routed-equiv power-sources routed-image signoff check-floorplan placed-image early scan-shift xcheck xcheck-rtl \
	xcheck-netlist xcheck-routed xcheck-routed-netlist unit clean

all: check

# Memory views without power tables
# Sign-off adds each memory's power from the specification, so the kit's tables would count twice.
MACRO_LIB = $(BUILD)/macros/fakeram7_2048x39.lib
MACRO_LEF = $(BUILD)/macros/fakeregfile_128x64.lef

macros: $(MACRO_LIB) $(MACRO_LEF)

$(MACRO_LIB): scripts/strip_macro_power.py
	python3 scripts/strip_macro_power.py $(BUILD)/macros

# Regfile LEF with its M4 obstruction from the pin edge, for the layout and sign-off
$(MACRO_LEF): scripts/regfile_lef.py
	python3 scripts/regfile_lef.py $(BUILD)/macros

# Testbench on the RTL, and its coverage and mutants once it passes
bench: $(MACRO_LIB) $(MACRO_LEF)
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

mutants: $(MACRO_LIB) $(MACRO_LEF)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_mutants

# Floorplan and placement
# The flow's own make works by dates, so the placement is redone only when the content of its inputs changes.
$(FLOW_WORK)/inputs.sha256: tools_force $(SYNTH_DIR)/dpd_adapt.v $(MACRO_LIB) $(MACRO_LEF)
	@mkdir -p $(@D)
	@sha256sum $(FLOW_INPUTS) $(wildcard $(BUILD)/macros/*.lib $(BUILD)/macros/*.lef) scripts/check_floorplan.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/inputs.sha256 $(MACRO_LIB) $(MACRO_LEF)
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/place.log
	for stage in synth do-floorplan do-place; do \
		$(FLOW) $$stage >> $(FLOW_WORK)/place.log 2>&1 || { tail -30 $(FLOW_WORK)/place.log; exit 1; }; \
	done
	grep -E "^floorplan:|^scan_stitch:|worst slack|tns" $(FLOW_WORK)/place.log | tail -20

floorplan place: $(FLOW_RESULTS)/3_place.odb

placed-def: $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_RESULTS)/3_place.odb
	rm -f $(PLACED_DEF) $(PLACED_NETLIST)
	$(FLOW) 3_place.odb.def vars > $(FLOW_WORK)/def.log 2>&1 || { tail -20 $(FLOW_WORK)/def.log; exit 1; }
	. ./$(FLOW_VARS) && ODB_FILE=$(FLOW_RESULTS)/3_place.odb NETLIST_FILE=$(PLACED_NETLIST) \
		$(PNR_EXE) -no_init -exit flow/write_netlist.tcl > $(FLOW_WORK)/netlist.log 2>&1 \
		|| { tail -20 $(FLOW_WORK)/netlist.log; exit 1; }

# Equivalence of the placed netlist with the RTL
PLACED_EQUIV_DIR ?= $(BUILD)/equiv_placed

placed-equiv: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(PLACED_EQUIV_DIR) EQUIV_HINTS=

# Floorplan and scan targets held against the placed design
# A release with an outline of its own names its check and gives it its rules as FLOORPLAN_* variables.
FLOORPLAN_CHECK ?= scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	. ./$(FLOW_VARS) && DEF_FILE=$(PLACED_DEF) openroad -no_init -exit $(FLOORPLAN_CHECK)

# Picture of the placed layout for the README
# The viewer leaves out cells smaller than a pixel, so the picture is drawn large and then shrunk.
placed-image: $(PLACED_DEF)
	mkdir -p doc/images
	. ./$(FLOW_VARS) && DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(FLOW_WORK)/placed.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/save_image.tcl
	python3 scripts/shrink_png.py $(FLOW_WORK)/placed.png doc/images/placed.png 2

# Picture of the routed layout for the README
routed-image: $(ROUTED_GDS)
	mkdir -p doc/images
	. ./$(FLOW_VARS) && DEF_FILE=$(ROUTED_DEF) IMAGE_FILE=$(FLOW_WORK)/routed.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/save_image.tcl
	python3 scripts/shrink_png.py $(FLOW_WORK)/routed.png doc/images/routed.png 2

# Constraints and taps of the placed design, in every mode and corner
EARLY_OUT ?= $(BUILD)/signoff_early

early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(EARLY_OUT)

# Clock tree, routing and finishing
# Each stage keeps its database and is done again when the content of its own inputs
# changes, or when an earlier stage was done again. A stage clears the later ones first.
include flow/eco.mk
ROUTE_SCRIPTS += flow/eco.tcl flow/eco_figures.tcl flow/eco_changes.tcl

CTS_INPUTS = flow/cts.mk flow/cts_prepare.tcl flow/cts_finish.tcl flow/cts_leaves.tcl flow/cts_repair.tcl \
	flow/clock_tree.tcl flow/figures.tcl $(FLOW_SDC) $(CTS_RELEASE_INPUTS)
ROUTE_INPUTS = flow/route.mk flow/global_route_report.tcl flow/clock_tree.tcl flow/figures.tcl
ECO_INPUTS = flow/eco.mk flow/eco.tcl flow/eco_figures.tcl flow/eco_changes.tcl flow/clock_tree.tcl flow/figures.tcl
FINISH_INPUTS = flow/route.mk flow/final_figures.tcl flow/clock_tree.tcl flow/figures.tcl
ROUTED_DEF = $(FLOW_RESULTS)/6_final.def
ROUTED_GDS = $(FLOW_RESULTS)/6_final.gds

define hash_inputs
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_WORK)/cts.sha256: tools_force
	$(call hash_inputs,$(CTS_INPUTS))

$(FLOW_WORK)/route.sha256: tools_force
	$(call hash_inputs,$(ROUTE_INPUTS))

# The ECO's margins can come from the command line, so their values count as inputs too.
$(FLOW_WORK)/eco.sha256: tools_force
	@mkdir -p $(@D)
	@{ env | grep '^ECO_' | sort; sha256sum $(ECO_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_WORK)/finish.sha256: tools_force
	$(call hash_inputs,$(FINISH_INPUTS))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/cts.sha256
	$(FLOW) clean_cts clean_route clean_finish > $(FLOW_WORK)/cts.log 2>&1
	$(FLOW) do-cts >> $(FLOW_WORK)/cts.log 2>&1 || { tail -30 $(FLOW_WORK)/cts.log; exit 1; }
	grep -E "^cts(_tree)?:" $(FLOW_WORK)/cts.log

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_WORK)/route.sha256
	$(FLOW) clean_route clean_finish > $(FLOW_WORK)/global_route.log 2>&1
	$(FLOW) do-5_1_grt >> $(FLOW_WORK)/global_route.log 2>&1 || { tail -30 $(FLOW_WORK)/global_route.log; exit 1; }
	grep -E "^global_route:|^Total +[0-9]" $(FLOW_WORK)/global_route.log

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_WORK)/route.sha256
	$(FLOW) clean_finish > $(FLOW_WORK)/detail_route.log 2>&1
	rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route.sdc >> $(FLOW_WORK)/detail_route.log 2>&1 \
		|| { tail -30 $(FLOW_WORK)/detail_route.log; exit 1; }
	grep -E "Number of violations" $(FLOW_WORK)/detail_route.log | tail -1
	grep -E "ANT-000[12]|filler instances" $(FLOW_WORK)/detail_route.log | tail -3

# Timing ECO on the routed layout
# Its database is the one that the finishing stage reads.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_WORK)/eco.sha256
	$(FLOW) clean_finish > $(FLOW_WORK)/eco.log 2>&1
	rm -f $(FLOW_RESULTS)/5_4_eco.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco >> $(FLOW_WORK)/eco.log 2>&1 \
		|| { tail -30 $(FLOW_WORK)/eco.log; exit 1; }
	cp $(FLOW_RESULTS)/5_4_eco.odb $@
	grep -E "^eco" $(FLOW_WORK)/eco.log

$(ROUTED_GDS) $(ROUTED_DEF) &: $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/finish.sha256
	$(FLOW) clean_finish > $(FLOW_WORK)/finish.log 2>&1
	$(FLOW) do-finish do-gds >> $(FLOW_WORK)/finish.log 2>&1 || { tail -30 $(FLOW_WORK)/finish.log; exit 1; }
	grep -E "^final:" $(FLOW_WORK)/finish.log

cts: $(FLOW_RESULTS)/4_cts.odb

route: $(ROUTED_GDS)

# Timing, electrical rules and clock trees of the routed layout
routed-timing: $(ROUTED_GDS)
	signoff run $(CONFIG) --only slack,electrical,clocks -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_timing

# Scan shift through every chain of a stitched netlist
# The placed netlist is the first with chains. Give the routed one as SCAN_NETLIST once it exists.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR ?= $(BUILD)/scan_shift

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR) $(THREADS)

# Control outputs known after reset, in four-state runs of the RTL and the synthesized netlist
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_NETLIST ?= $(SYNTH_DIR)/dpd_adapt.v
XCHECK_BENCH = tests/cases/xcheck/tb_xcheck.sv
MACRO_MODELS = $(wildcard sim/macros/*.v)
MACRO_NAMES = $(basename $(notdir $(MACRO_MODELS)))

# Pass only if the run ends without an error and the bench's verdict is a pass
xcheck_verdict = tail -5 $(1); [ $$status -eq 0 ] && [ "$$(grep XCHECK $(1) | tail -1)" = "XCHECK PASS" ] \
	|| { echo "xcheck: $(2) failed, see $(1)"; exit 1; }

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK_BENCH) scripts/cell_models.py
	mkdir -p $(XCHECK_DIR)
	python3 scripts/cell_models.py $(XCHECK_DIR)/rtl_cells.v rtl/clock_gate.sv
	$(call four_state_sim,tb_xcheck,-f $(RTL_LIST) $(MACRO_MODELS) $(XCHECK_DIR)/rtl_cells.v $(XCHECK_BENCH), \
		$(XCHECK_DIR)/rtl.log); status=$$?; $(call xcheck_verdict,$(XCHECK_DIR)/rtl.log,RTL)

xcheck-netlist: $(XCHECK_NETLIST) $(XCHECK_BENCH) scripts/cell_models.py
	mkdir -p $(XCHECK_DIR)
	python3 scripts/cell_models.py $(XCHECK_DIR)/netlist_cells.v $(XCHECK_NETLIST) $(addprefix --provided ,$(MACRO_NAMES))
	$(call four_state_sim,tb_xcheck,$(XCHECK_NETLIST) $(MACRO_MODELS) $(XCHECK_DIR)/netlist_cells.v $(XCHECK_BENCH), \
		$(XCHECK_DIR)/netlist.log); status=$$?; $(call xcheck_verdict,$(XCHECK_DIR)/netlist.log,$(XCHECK_NETLIST))

# Unit benches on the RTL, each in four states from unknown register and memory contents
# A bench passes only if the simulator ends without an error and the last line of its log is its UNIT PASS line.
UNIT_DIR ?= $(BUILD)/unit
UNIT_BENCH_DIR ?= tb/unit
UNIT_BENCHES = tb_macros tb_bin_accumulate tb_capture tb_lanes tb_axi_regs tb_top_smoke
UNIT_WALL_S ?= 300
UNIT_FILES = -f $(RTL_LIST) $(MACRO_MODELS) $(UNIT_DIR)/rtl_cells.v

unit: scripts/cell_models.py
	mkdir -p $(UNIT_DIR)
	python3 scripts/cell_models.py $(UNIT_DIR)/rtl_cells.v rtl/clock_gate.sv
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
		log=$(UNIT_DIR)/$$bench.log; \
		echo "unit: running $$bench"; \
		start=$$(date +%s%N); \
		$(call unit_sim,$$bench,$(UNIT_FILES) $(UNIT_BENCH_DIR)/$$bench.sv,$$log,$(UNIT_WALL_S)); status=$$?; \
		took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if [ $$status -eq 0 ] && tail -1 $$log | grep -q "^UNIT PASS"; then \
			echo "unit: $$bench passed in $$took ms ($$(tail -1 $$log))"; \
		else \
			tail -5 $$log; \
			echo "unit: $$bench FAILED with status $$status in $$took ms, see $$log"; \
			failed="$$failed $$bench"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "unit: failed:$$failed"; exit 1; fi; \
	echo "unit: all $(words $(UNIT_BENCHES)) benches passed"

# Feed points of the supplies for the drop analysis, from the routed grid
POWER_SOURCES = $(BUILD)/power_sources.toml

$(POWER_SOURCES): $(ROUTED_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(ROUTED_DEF) $@

power-sources: $(POWER_SOURCES)
	cp $(POWER_SOURCES) signoff/power_sources.toml

# Equivalence of the routed netlist with the RTL
ROUTED_NETLIST = $(FLOW_RESULTS)/6_final.v

routed-equiv: $(ROUTED_GDS)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ROUTED_NETLIST) EQUIV_DIR=$(BUILD)/equiv_routed EQUIV_HINTS=

# Four-state check of a routed netlist
# Its scan flip-flops and clock gates end the run on a scan enable that is not 0 at a clock edge, so the run
# passes only while the bench's drive of scan_en holds the layout in functional mode.
XCHECK_ROUTED_NETLIST ?= $(ROUTED_NETLIST)
XCHECK_ROUTED_DIR ?= $(BUILD)/xcheck_routed

xcheck-routed: $(ROUTED_GDS)
	$(MAKE) --no-print-directory xcheck-routed-netlist

xcheck-routed-netlist: $(XCHECK_BENCH) scripts/cell_models.py
	@test -s $(XCHECK_ROUTED_NETLIST) || { echo "xcheck: no routed netlist $(XCHECK_ROUTED_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_ROUTED_DIR)
	python3 scripts/cell_models.py $(XCHECK_ROUTED_DIR)/cells.v $(XCHECK_ROUTED_NETLIST) --scan-held \
		$(addprefix --provided ,$(MACRO_NAMES))
	$(call four_state_sim,tb_xcheck,$(XCHECK_ROUTED_NETLIST) $(MACRO_MODELS) $(XCHECK_ROUTED_DIR)/cells.v \
		$(XCHECK_BENCH),$(XCHECK_ROUTED_DIR)/routed.log); status=$$?; \
		$(call xcheck_verdict,$(XCHECK_ROUTED_DIR)/routed.log,$(XCHECK_ROUTED_NETLIST))

# Releases 1.1 to 1.3, as ECOs on the layout of the release before each
# They come ahead of the rules below, whose prerequisites name their layouts.
include eco/eco1/eco1.mk
include eco/eco2/eco2.mk
include eco/eco3/eco3.mk
include eco/eco4/eco4.mk
include eco/eco5/eco5.mk
include release2/release2.mk
include release3/release3.mk

# Everything from the sources to GDS, the sign-off command and the project's own checks
# Release 1.0 comes first, then each ECO on the layout of the release before it. The checks of a release run
# beside the build of the next one, with six jobs for the sign-off command next to the router's eight threads.
# Every check runs even where an earlier one failed; each failure is noted in build/signoff_status/failed, and
# make ends with an error if there is any.
SIGNOFF_STATUS = $(BUILD)/signoff_status
SIGNOFF_PARALLEL_JOBS ?= 6
run_part = $(MAKE) --no-print-directory $(1) SIGNOFF_RUN_JOBS=$(SIGNOFF_PARALLEL_JOBS) \
	|| { echo "$(firstword $(1))" >> $(SIGNOFF_STATUS)/failed; echo "signoff: $(firstword $(1)) failed"; }

.PHONY: signoff-releases release-checks-1.0 release-checks-1.1 release-checks-1.2 release-checks-1.3 \
	release-checks-1.4 release-checks-2.0 handoff

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j2 -k signoff-releases || echo "signoff-releases" >> $(SIGNOFF_STATUS)/failed
	@if [ -s $(SIGNOFF_STATUS)/failed ]; then \
		echo "signoff: failed parts:"; sort -u $(SIGNOFF_STATUS)/failed; exit 1; fi
	@echo "signoff: every part of the ten releases passed"

signoff-releases: release-checks-1.0 release-checks-1.1 release-checks-1.2 release-checks-1.3 release-checks-1.4 \
	release-checks-1.5 release-checks-2.0 release-checks-2.1 release-checks-2.2 release-checks-3.0

release-checks-1.0: $(ROUTED_GDS) $(POWER_SOURCES)
	$(call run_part,signoff-run)
	$(call run_part,scan-shift SCAN_NETLIST=$(ROUTED_NETLIST))
	$(call run_part,xcheck)
	$(call run_part,xcheck-routed)
	$(call run_part,routed-equiv)
	$(call run_part,release-views)

release-checks-1.1: $(ECO1_GDS) | release-checks-1.0
	$(call run_part,eco1-signoff-run)
	$(call run_part,eco1-scan-shift)
	$(call run_part,eco1-xcheck)
	$(call run_part,eco1-xcheck-routed)
	$(call run_part,eco1-equiv)
	$(call run_part,release-views $(ECO1_OWN))
	$(call run_part,check-lef)

release-checks-1.2: $(ECO2_GDS) | release-checks-1.1
	$(call run_part,eco2-signoff-run)
	$(call run_part,eco2-scan-shift)
	$(call run_part,eco2-xcheck-routed)
	$(call run_part,eco2-equiv)
	$(call run_part,eco2-handoff)

release-checks-1.3: $(ECO3_GDS) | release-checks-1.2
	$(call run_part,eco3-signoff-run)
	$(call run_part,eco3-scan-shift)
	$(call run_part,eco3-xcheck-routed)
	$(call run_part,eco3-equiv)
	$(call run_part,eco3-handoff)

# Release 1.4 runs sign-off with the release bars, which also judge every check of an ordinary run
release-checks-1.4: $(ECO4_GDS) $(ECO4)/release.checked | release-checks-1.3
	$(call run_part,eco4-signoff-run SIGNOFF_FLAGS=--release)
	$(call run_part,eco4-scan-shift)
	$(call run_part,eco4-xcheck-routed)
	$(call run_part,eco4-equiv)
	$(call run_part,eco4-handoff)

# Hand-off views of every release
handoff: $(ROUTED_GDS) $(ECO1_GDS) $(ECO2_GDS) $(ECO3_GDS) $(ECO4_GDS)
	$(MAKE) --no-print-directory eco1-handoff
	$(MAKE) --no-print-directory eco2-handoff
	$(MAKE) --no-print-directory eco3-handoff
	$(MAKE) --no-print-directory eco4-handoff


# Everything that CI runs
check: unit eco1-unit mutants check-floorplan placed-equiv early xcheck eco1-mutants eco4-unit eco4-mutants \
	eco5-unit eco5-mutants eco5-xcheck r2-mutants r2-placed-checks r2-lockstep r2-lockstep-faults r3-mutants \
	r3-xcheck r3-placed-checks r3-lockstep r3-lockstep-faults

clean:
	rm -rf $(BUILD)/*
