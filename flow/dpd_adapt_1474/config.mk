# dpd_adapt_1474 on asap7

# Start from the settings of 1.0
# Release 2.0 keeps 1.0's floorplan rules, grid, hooks and repairs. Only what the faster
# clock needs differs, below, so that 1.0 rebuilds as it was.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/release2/synth/dpd_adapt.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd_adapt_1474_func.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/dpd_adapt_1474_flow.sdc

# Spares
# Clusters as in 1.3, placed once the placement regions are dropped, before the clock tree.
export PRE_CTS_TCL = $(FLOW_DIR)/dpd_adapt_1474/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/dpd_adapt_1474/cts_finish.tcl
export SPARE_CLUSTER_ROWS = 8
export SPARE_PITCH = 24
export SPARE_EDGE = 6
export SPARE_ROOM = 6
export SPARE_KINDS = inv INVx1_ASAP7_75t_SL buf BUFx2_ASAP7_75t_SL nand2 NAND2x1_ASAP7_75t_SL \
  nor2 NOR2x1_ASAP7_75t_SL and2 AND2x2_ASAP7_75t_SL or2 OR2x2_ASAP7_75t_SL xor2 XOR2x1_ASAP7_75t_SL \
  xnor2 XNOR2x1_ASAP7_75t_SL aoi21 AOI21x1_ASAP7_75t_SL oai21 OAI21x1_ASAP7_75t_SL aoi22 AOI22x1_ASAP7_75t_SL \
  oai22 OAI22x1_ASAP7_75t_SL mux2 AO22x1_ASAP7_75t_SL flop SDFHx1_ASAP7_75t_SL
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_PIN = L
