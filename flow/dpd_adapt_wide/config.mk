# dpd_adapt_wide on asap7

# Start from the settings of 1.0
# Release 3.0 keeps 1.0's grid, scan hooks and repairs and 2.0's tree and spares. Its floorplan, macros and
# constraints are its own, below, so that 1.0 and 2.0 rebuild as they were.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk
RELEASE_DIR = $(FLOW_DIR)/dpd_adapt_wide

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/release3/synth/dpd_adapt.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd_adapt_wide_func.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/dpd_adapt_wide_flow.sdc

# Macros
# The two new memories take their Liberty from release 3.0's copies without power tables, the others from 1.0's.
MACRO_NAMES = fakeram7_256x256 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(firstword $(wildcard $(BUILD_DIR)/release3/macros/$(macro).lib \
  $(BUILD_DIR)/macros/$(macro).lib) $(PLATFORM_DIR)/lib/NLDM/$(macro).lib))
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(BUILD_DIR)/macros/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# Floorplan
# The rows left beside the macros that are too narrow for a spare cluster go after the taps.
export PRE_FLOORPLAN_TCL = $(RELEASE_DIR)/floorplan.tcl
export POST_TAPCELL_TCL = $(RELEASE_DIR)/narrow_rows.tcl
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT = 1.3

# Clock tree, spares and routing
# Their settings stand apart, so that a change to them leaves the placement as it is.
include $(RELEASE_DIR)/cts.mk
