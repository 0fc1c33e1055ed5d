# dpd_adapt_wide clock tree and spare settings

# Clock tree
# The hooks add the spare clusters before the tree, at their lattice places, and finish the tree by 2.0's rules.
export PRE_CTS_TCL = $(FLOW_DIR)/spares_in_place.tcl
export POST_CTS_TCL = $(FLOW_DIR)/dpd_adapt_1474/cts_finish.tcl

# Tree cells at the sizes of 1.2, as in 2.0
CLOCK_LEAF_CELLS = BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_L
CLOCK_TRUNK_CELLS = $(CLOCK_LEAF_CELLS) BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL
export CTS_ARGS = -buf_list {$(CLOCK_TRUNK_CELLS)} -sink_clustering_buffer {$(CLOCK_LEAF_CELLS)}
export CLOCK_TREE_CELLS = BUFx16f BUFx12f_ASAP7_75t_L BUFx12f BUFx12f_ASAP7_75t_L BUFx8 BUFx8_ASAP7_75t_L \
  BUFx4f BUFx4f_ASAP7_75t_SL BUFx2 BUFx2_ASAP7_75t_SL

# Macro clock lead over the earliest feeder at both corners, in ps, as in 2.0
export MACRO_CLOCK_LEAD = 32
export MACRO_CLOCK_LEAD_LEAST = 29

# Macro clock repeaters
# The lowest regfile's clock pins lie about 180 um from core_clk, and both L routes to them cross macros, so
# its best repeater chain reached 99 ps at FF against the 82 ps that its lead needs. A route down the channel
# west of the regfiles, with a BUFx16f every 100 um in place of every 80 um, reached 81 ps on the placed 3.0.
export MACRO_CLOCK_STEP = 100
export MACRO_CLOCK_DETOURS = 6 10 15

# Feeders timed again after each attempt to hang a macro, with a missed attempt's pins taken off the tree
export MACRO_LEAD_REMEASURE = 1

# Spares by the rules of 1.3
# The clusters stand 22 um apart along their rows, where 2.0's stand 24 um apart, since a place that falls on a
# memory moves to the nearest row beside it and leaves the sites beyond that memory's edge farther from a
# cluster. The tree stage stops when a site lies farther than SPARE_COVERAGE from every complete cluster.
export SPARE_CLUSTER_ROWS = 8
export SPARE_PITCH = 22
export SPARE_COVERAGE = 20
export SPARE_EDGE = 6
export SPARE_ROOM = 6
export SPARE_KINDS = inv INVx1_ASAP7_75t_SL buf BUFx2_ASAP7_75t_SL nand2 NAND2x1_ASAP7_75t_SL \
  nor2 NOR2x1_ASAP7_75t_SL and2 AND2x2_ASAP7_75t_SL or2 OR2x2_ASAP7_75t_SL xor2 XOR2x1_ASAP7_75t_SL \
  xnor2 XNOR2x1_ASAP7_75t_SL aoi21 AOI21x1_ASAP7_75t_SL oai21 OAI21x1_ASAP7_75t_SL aoi22 AOI22x1_ASAP7_75t_SL \
  oai22 OAI22x1_ASAP7_75t_SL mux2 AO22x1_ASAP7_75t_SL flop SDFHx1_ASAP7_75t_SL
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_TIE_PIN = L

# Clock gate duty on the workload run
# The four unit gates take 2.0's shares, since the workload runs the same cycles. The 21 row register gates
# count at the full rate, an upper bound, until a workload run of 3.0 measures them. Only the stages' clock
# power estimate reads these. The names keep the backslashes of the layout's escaped brackets.
ROW_GATES = $(foreach row,ref obs res,$(foreach place,0 1 2 3 4 5 6,u_$(row)_row.g_place\\[$(place)\\].u_gate.u_cell))
export CLOCK_GATE_DUTY = u_gate_bin.u_cell 0.297 u_gate_capture.u_cell 0.075 u_gate_replay.u_cell 0.324 \
  u_gate_table.u_cell 0.147 $(foreach gate,$(ROW_GATES),$(gate) 1.0)
