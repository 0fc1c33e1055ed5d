# dpd_adapt build

BUILD := build
THREADS ?= 8
SIGNOFF_CORES ?= 8

include tools/tools.mk

CONFIG = signoff/dpd_adapt.toml
FLOW_WORK = $(BUILD)/flow
FLOW = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) BUILD_DIR=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dpd_adapt/base
FLOW_VARS = $(FLOW_WORK)/objects/asap7/dpd_adapt/base/vars.sh
PLACED_DEF = $(FLOW_RESULTS)/3_place.odb.def
PLACED_NETLIST = $(FLOW_RESULTS)/3_place.v
FLOW_INPUTS = flow/config.mk $(wildcard flow/*.tcl) constraints/dpd_adapt_func.sdc $(SYNTH_DIR)/dpd_adapt.v

.PHONY: all check bench mutants macros floorplan place placed-def placed-netlist placed-equiv \
	check-floorplan placed-image early scan-shift xcheck xcheck-rtl xcheck-netlist clean

all: check

# Memory views without power tables
# Sign-off adds each memory's power from the specification, so the kit's tables would count twice.
MACRO_LIB = $(BUILD)/macros/fakeram7_2048x39.lib

macros: $(MACRO_LIB)

$(MACRO_LIB): scripts/strip_macro_power.py
	python3 scripts/strip_macro_power.py $(BUILD)/macros

# Testbench on the RTL, and its coverage and mutants once it passes
bench: $(MACRO_LIB)
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_bench

mutants: $(MACRO_LIB)
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_mutants

# Floorplan and placement
# The flow's own make works by dates, so the placement is redone only when the content of its inputs changes.
$(FLOW_WORK)/inputs.sha256: tools_force $(SYNTH_DIR)/dpd_adapt.v $(MACRO_LIB)
	@mkdir -p $(@D)
	@sha256sum $(FLOW_INPUTS) $(wildcard $(BUILD)/macros/*.lib) scripts/check_floorplan.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_RESULTS)/3_place.odb: $(FLOW_WORK)/inputs.sha256 $(MACRO_LIB)
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/place.log
	for stage in synth do-floorplan do-place; do \
		$(FLOW) $$stage >> $(FLOW_WORK)/place.log 2>&1 || { tail -30 $(FLOW_WORK)/place.log; exit 1; }; \
	done
	grep -E "^floorplan:|^scan_stitch:|worst slack|tns" $(FLOW_WORK)/place.log | tail -20

floorplan place: $(FLOW_RESULTS)/3_place.odb

placed-def: $(PLACED_DEF)

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb
	rm -f $(PLACED_DEF) $(PLACED_NETLIST)
	$(FLOW) 3_place.odb.def vars > $(FLOW_WORK)/def.log 2>&1 || { tail -20 $(FLOW_WORK)/def.log; exit 1; }
	. ./$(FLOW_VARS) && ODB_FILE=$(FLOW_RESULTS)/3_place.odb NETLIST_FILE=$(PLACED_NETLIST) \
		$(PNR_EXE) -no_init -exit flow/write_netlist.tcl > $(FLOW_WORK)/netlist.log 2>&1 \
		|| { tail -20 $(FLOW_WORK)/netlist.log; exit 1; }

# Equivalence of the placed netlist with the RTL
placed-equiv: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_DIR=$(BUILD)/equiv_placed EQUIV_HINTS=

# Floorplan and scan targets held against the placed design
check-floorplan: $(PLACED_DEF)
	. ./$(FLOW_VARS) && DEF_FILE=$(PLACED_DEF) openroad -no_init -exit scripts/check_floorplan.tcl

# Picture of the placed layout for the README
# The viewer leaves out cells smaller than a pixel, so the picture is drawn large and then shrunk.
placed-image: $(PLACED_DEF)
	mkdir -p doc/images
	. ./$(FLOW_VARS) && DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(FLOW_WORK)/placed.png IMAGE_WIDTH=1600 \
		QT_QPA_PLATFORM=offscreen openroad -gui -no_init -exit flow/save_image.tcl
	python3 scripts/shrink_png.py $(FLOW_WORK)/placed.png doc/images/placed.png 2

# Constraints and taps of the placed design, in every mode and corner
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_early

# Scan shift through every chain of a stitched netlist
# The placed netlist is the first with chains. Give the routed one as SCAN_NETLIST once it exists.
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_DIR ?= $(BUILD)/scan_shift

scan-shift: $(SCAN_NETLIST)
	scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_DIR) $(THREADS)

# Control outputs known after reset, in four-state runs of the RTL and the synthesized netlist
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_NETLIST ?= $(SYNTH_DIR)/dpd_adapt.v
XCHECK_BENCH = tests/xcheck/tb_xcheck.sv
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

# Everything that CI runs
check: mutants check-floorplan placed-equiv early xcheck

clean:
	rm -rf $(BUILD)/*
