# dpd_adapt routing and finishing settings

# Figures of each stage
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_figures.tcl
