# Figures after global routing

source $::env(FLOW_DIR)/figures.tcl
estimate_parasitics -global_routing
report_figures global_route
