# dpd_adapt_1474 on asap7

# Start from the settings of 1.0
# Release 2.0 keeps 1.0's floorplan rules, grid, hooks and repairs. Only what the faster
# clock needs differs, below, so that 1.0 rebuilds as it was.
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/release2/synth/dpd_adapt.v
export SDC_FILE = $(PROJECT_DIR)/constraints/dpd_adapt_1474_func.sdc
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/dpd_adapt_1474_flow.sdc

# Clock tree
# The hooks add the spare clusters before the tree, as in 1.3, once the placement regions are dropped, and
# finish the tree by the rules of 1.0 with the macro leads measured from the earliest feeder.
export PRE_CTS_TCL = $(FLOW_DIR)/dpd_adapt_1474/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/dpd_adapt_1474/cts_finish.tcl

# Tree cells at the sizes of 1.2
# The power recovery of 1.2 left the leaves mostly BUFx6f, BUFx8 and BUFx10 in LVT and BUFx4f, BUFx5 and BUFx8
# in SLVT, and the trunk from BUFx4f to BUFx12f in both. The tree builder picks among the same cells, each
# sized by its own load, in place of 1.0's BUFx12f in SLVT everywhere.
CLOCK_LEAF_CELLS = BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_L
CLOCK_TRUNK_CELLS = $(CLOCK_LEAF_CELLS) BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CLOCK_TRUNK_CELLS)} -sink_clustering_buffer {$(CLOCK_LEAF_CELLS)}

# Repeaters and delay steps that the hooks add, by the cell that 1.0 used
export CLOCK_TREE_CELLS = BUFx16f BUFx12f_ASAP7_75t_L BUFx12f BUFx12f_ASAP7_75t_L BUFx8 BUFx8_ASAP7_75t_L \
  BUFx4f BUFx4f_ASAP7_75t_SL BUFx2 BUFx2_ASAP7_75t_SL

# Macro clock lead over the earliest feeder at both corners, in ps
# Routing took up to 5 ps of the lead that the tree stage gave (OBS in signoff_1474), so the stage aims at 32
# for the 25 that hold needs, and accepts 29 where 32 is out of reach.
export MACRO_CLOCK_LEAD = 32
export MACRO_CLOCK_LEAD_LEAST = 29

# Spares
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

# Clock gate duty on the workload run
# Share of the cycles in which each gate passes core_clk on the workload run at 678.1 ps, from the power of
# every clock buffer in the first sign-off run of 2.0 (signoff_1474) against the full-rate figure of the same
# buffer. Only the stages' clock power estimate reads it.
export CLOCK_GATE_DUTY = u_gate_bin.u_cell 0.297 u_gate_capture.u_cell 0.075 u_gate_replay.u_cell 0.324 \
  u_gate_table.u_cell 0.147
