# Tools and their rules

tools_previous_goal := $(.DEFAULT_GOAL)

SYNTH_EXE ?= /usr/local/bin/gatesyn
EQUIV_EXE ?= /usr/local/bin/eqcheck
SIM_EXE ?= /usr/local/bin/poppy
PNR_EXE ?= /usr/local/bin/laypnr

BUILD ?= build
THREADS ?= 8
RTL_LIST ?= rtl/files.f
SDC_FUNC ?= constraints/dpd_adapt_func.sdc

KIT_LIBRARY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_CELLS = $(foreach flavour,LVT RVT SLVT, \
	$(KIT_LIBRARY)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIBRARY)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
	$(KIT_LIBRARY)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIBRARY)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz \
	$(KIT_LIBRARY)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
KIT_MEMORY_NAMES ?= fakeram7_2048x39 fakeregfile_128x64 fakeram7_128x64
KIT_MEMORIES = $(foreach memory,$(KIT_MEMORY_NAMES),$(KIT_LIBRARY)/$(memory).lib)
RTL_SOURCES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null)
comma := ,
empty :=
space := $(empty) $(empty)

.DELETE_ON_ERROR:
.PHONY: synth synth_units equiv tools_force

# Synthesis
SYNTH_DIR = $(BUILD)/synth

synth: $(SYNTH_DIR)/dpd_adapt.v

# Rebuild when the inputs' contents change, not their dates
$(SYNTH_DIR)/inputs.sha256: tools_force
	@mkdir -p $(@D)
	@{ $(SYNTH_EXE) --version; echo "$(KIT_MEMORY_NAMES)"; \
	  sha256sum tools/synth.tcl $(SDC_FUNC) /opt/signoff/sdc.tcl $(RTL_LIST) $(RTL_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/dpd_adapt.v: $(SYNTH_DIR)/inputs.sha256
	@test -s $(RTL_LIST) || { echo "synth: $(RTL_LIST) is missing or empty"; exit 1; }
	SYNTH_THREADS=$(THREADS) SYNTH_MEMORIES="$(KIT_MEMORY_NAMES)" $(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) $(RTL_LIST) \
		$(SDC_FUNC) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	cp $(SDC_FUNC) $(SYNTH_DIR)/dpd_adapt.sdc

# Cell counts of each top-level instance, from a second run that groups the cells into their modules
synth_units: $(SYNTH_DIR)/units/dpd_adapt.units.txt

$(SYNTH_DIR)/units/dpd_adapt.units.txt: $(SYNTH_DIR)/inputs.sha256 tools/unit_counts.awk
	@mkdir -p $(@D)
	SYNTH_UNITS=1 SYNTH_THREADS=$(THREADS) SYNTH_MEMORIES="$(KIT_MEMORY_NAMES)" $(SYNTH_EXE) tools/synth.tcl $(@D) \
		$(RTL_LIST) $(SDC_FUNC) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	awk -f tools/unit_counts.awk $(@D)/dpd_adapt.stat.txt $(@D)/dpd_adapt.v > $@
	cat $@

# Equivalence of a netlist with the RTL
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs in in/. scan_out is tied low in the RTL and driven by the chains in a layout, so it is left out of both
# designs and scan_en is held at 0.
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_NETLIST ?= $(SYNTH_DIR)/dpd_adapt.v
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_GOLDEN_X ?= free
EQUIV_WALL_S ?= 3600

equiv: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/inputs.sha256: tools_force
	@mkdir -p $(@D)
	@{ $(SYNTH_EXE) --version; $(EQUIV_EXE) --version; \
	  echo "$(EQUIV_NETLIST) $(EQUIV_HINTS) $(EQUIV_GOLDEN_X) $(EQUIV_WALL_S) $(THREADS)"; \
	  sha256sum $(EQUIV_NETLIST) $(RTL_LIST) $(RTL_SOURCES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out
	$(SYNTH_EXE) ref --top dpd_adapt $(addprefix --lib ,$(KIT_CELLS) $(KIT_MEMORIES)) --remove-port scan_out \
		--threads $(THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_SOURCES)
	perl -0pe 's{(module\s+dpd_adapt\s*\()([^;]*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/,\s*\bscan_out\b(?=\s*$$)// or $$ports =~ s/\bscan_out\b\s*,\s*// or die "no scan_out in the port list\n"; "$$head$$ports$$tail"}e or die "no module header\n"; s/\boutput\s+\[15:0\]\s+scan_out\s*;/wire [15:0] scan_out;/ or die "no scan_out declaration\n"' \
		$(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	if [ -d "$(EQUIV_HINTS)" ]; then cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints; fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'dpd_adapt'"; \
	  echo "verilog_design2_top: 'dpd_adapt'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(KIT_CELLS) $(KIT_MEMORIES))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $(EQUIV_GOLDEN_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'axi_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  if [ -d $(EQUIV_DIR)/in/hints ]; then echo "hints: ['in/hints']"; fi; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'out/report.json'"; \
	  echo "log_file: 'out/eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep Verdict eqcheck.log || tail -20 eqcheck.log; \
		if [ $$status -ne 0 ]; then echo "equiv: the checker ended with $$status"; exit 1; fi
	touch $@

# Four-state simulation of a testbench, from unknown register and memory contents
# $(call four_state_sim,TOP,FILES,LOG) ends with status 0 only if the run raised no error.
four_state_sim = $(SIM_EXE) sim --top $(1) --timescale 1ns/1ps --threads 1 $(2) > $(3) 2>&1

# Simulation models of the kit's cells, as a command that takes the output file and the Liberty files
CELL_MODELS_COMMAND ?= $(SYNTH_EXE) tools/cell_models.tcl
export CELL_MODELS_COMMAND

# Router hooks of the metal-only ECO of release 1.4
ECO_ROUTE_HOOKS = $(CURDIR)/tools/eco_route.tcl

# Router settings of the Liberty views of release 2.0
VIEWS_TIMING_HOOKS = $(CURDIR)/tools/views_timing.tcl

# Router settings of the edge-hold check's timing with inputs switching together
EDGE_HOLD_JOINT_HOOKS = $(CURDIR)/tools/joint_inputs.tcl

# Unit bench in four states, stopped after a wall time
# $(call unit_sim,TOP,FILES,LOG,SECONDS) ends with status 0 only if the run raised no error and ended in time.
unit_sim = timeout $(4) $(call four_state_sim,$(1),$(2),$(3))

# Lockstep bench run with its plusargs, on one simulation thread and one build thread, stopped after a wall time
# $(call lockstep_sim,TOP,FILES,PLUSARGS,LOG,SECONDS) ends with status 0 only if the run raised no error and ended in
# time.
lockstep_sim = timeout $(5) $(SIM_EXE) sim --top $(1) --timescale 1ns/1ps --threads 1 --build-threads 1 $(2) $(3) \
	> $(4) 2>&1

.DEFAULT_GOAL := $(tools_previous_goal)
