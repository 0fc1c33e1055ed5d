# Placement repair and spares

# Repair and legalize as in 1.0
source $::env(FLOW_DIR)/place_repair.tcl

# Add the spare clusters
# They stand before the clock tree, so that the tree and the routing find them in place.
source $::env(FLOW_DIR)/dpd_adapt_1474/spares.tcl
