# Figures of the routed layout

source $::env(FLOW_DIR)/figures.tcl
report_figures final
