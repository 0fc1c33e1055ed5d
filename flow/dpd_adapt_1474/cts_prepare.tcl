# Clock tree preparation and spares

# Prepare the tree as in 1.0
# This also drops the placement regions, which would keep the spares out of the sample bus bands.
source $::env(FLOW_DIR)/cts_prepare.tcl

# Add the spare clusters
# They stand before the clock tree, so that the tree and the routing find them in place.
source $::env(FLOW_DIR)/dpd_adapt_1474/spares.tcl
