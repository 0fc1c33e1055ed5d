# dpd_adapt clock tree settings

# Tree
# The hooks take the macros off the clock and drop the placement regions first. Once
# the tree stands, they bring the port registers' leaves to the mean, hang the macros
# back on the tree, match axi_clk's insertion to core_clk's, buffer the ports and
# repair timing.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
# The tree's buffers are SLVT. Each LVT level took 30 to 36 ps at SS, and the
# eight levels from the pin to a lane's flops gave 221 ps of insertion; SLVT
# buffers gave 187 ps on the same placement, for 261 cells of the SLVT share.
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_SL

# Timing repair
# The stock repair after the tree would time the ports against the ideal clock, so
# the hook repairs instead, after reading the layout's constraints again. SDC_FILE is
# gone by then, so those come by a variable of their own.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/dpd_adapt_flow.sdc

# Hold margin in ps, for the repairs from the clock tree on
export HOLD_SLACK_MARGIN = 20
