# dpd_adapt_wide layout constraints

# Read the functional constraints
source [file join [file dirname [info script]] dpd_adapt_wide_func.sdc]

# Leave scan_en free
# The layout is timed with scan_en at either value, so that the shift paths along the
# chains get their hold repair with the rest. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# Hold margins at the chip's edge
# The chip times these inputs on the block's views. With the BUFx2 driver an obs_*
# input's view asked up to 9.5 ps less hold than the routed block in 2.0, and a timer
# that counts inputs of one gate switching together asked up to 6.4 ps more hold at the
# five AXI handshake inputs. The layout keeps both margins itself: their earliest
# arrival is moved earlier by as much, so that hold repair adds the delay, beyond the
# 8 ps hold uncertainty.
set obs_hold_margin 9.5
set handshake_hold_margin 6.4
set core_edge [at_mean_arrival core_clk]
set axi_edge [at_mean_arrival axi_clk]
set_input_delay {*}$core_edge -min [expr { -$obs_hold_margin }] [get_ports obs_*]
set_input_delay {*}$axi_edge -min [expr { -$handshake_hold_margin }] \
  [get_ports {s_axi_arvalid s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_rready}]
