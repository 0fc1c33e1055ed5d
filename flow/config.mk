# dpd_adapt on asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = dpd_adapt
export DESIGN_NICKNAME = dpd_adapt
export PLATFORM = asap7
export NUM_CORES = 8

# Netlist and constraints
export BUILD_DIR ?= $(PROJECT_DIR)/build
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/dpd_adapt.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd_adapt_func.sdc
export ASAP7_USE_VT = LVT RVT SLVT

# Macros
# Liberty comes from the build's copies with the power tables removed, where they exist.
MACRO_NAMES = fakeram7_2048x39 fakeregfile_128x64 fakeram7_128x64
MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(firstword \
  $(wildcard $(BUILD_DIR)/macros/$(macro).lib) $(PLATFORM_DIR)/lib/NLDM/$(macro).lib))
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The regfile's LEF is the build's copy, whose M4 obstruction starts at the pin edge.
# The kit's starts 0.1 um inside that edge, and its supply stripes 0.048 um in, beside
# every third pin. The router put pin vias into the strip between and shorted them to
# the stripes and to each other: over 1,000 markers at the regfiles in a trial, none
# with the strip obstructed, as the other macros' LEFs have it.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
  $(BUILD_DIR)/macros/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Cells the repairs may not use
# The platform assigns this list after the design's config, so only an override holds.
# Scan flops and clock gates may be resized here; DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# Floorplan
# floorplan.tcl sizes the outline and leaves it in DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# Timing repair
export TNS_END_PERCENT = 100

# Clock tree, routing and finishing
# Their settings stand apart, so that a change to them leaves the placement as it is.
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk
