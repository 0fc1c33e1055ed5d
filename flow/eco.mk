# dpd_adapt ECO settings

# Margins in ps for the repair of the routed layout
# The flow's routed figures came within 4 ps of sign-off's for setup and 2 ps for hold,
# so 5 ps covers the gap. bin_loop ends keep the specification's 30 ps more at SS.
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 5
export ECO_BIN_LOOP_MARGIN ?= 30
