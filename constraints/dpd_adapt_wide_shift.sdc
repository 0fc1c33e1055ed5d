# dpd_adapt_wide scan shift mode

# Clocks
# Both clocks shift the chains at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]
set_clock_uncertainty -setup 24 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 24 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# The two clock pins may be driven up to 20 ps apart. A path between the clocks gets the capturing clock's
# uncertainty plus those 20 ps, for setup and for hold.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -setup 44
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axi_clk] -hold 28
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -setup 44
set_clock_uncertainty -from [get_clocks axi_clk] -to [get_clocks core_clk] -hold 28

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have a typical view only, so their delays get 10% either way and their setup checks 10% more.
set memories [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
set_timing_derate -late -cell_check 1.10 $memories

# Mode
# The chains shift in this mode. The clock gates' test enables are high with it, so every gate is open.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
# In this mode the tester drives and samples every port 2 ns from the clock edge.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival axi_clk]

# Sample bus
set_input_delay {*}$core_reference -max 2000 [get_ports tx_in_*]
set_input_delay {*}$core_reference -min 0 [get_ports tx_in_*]
set_output_delay {*}$core_reference -max 2000 [get_ports tx_out_*]
set_output_delay {*}$core_reference -min 0 [get_ports tx_out_*]

# Observation
set_input_delay {*}$core_reference -max 2000 [get_ports obs_*]
set_input_delay {*}$core_reference -min 0 [get_ports obs_*]

# AXI slave
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_reference -max 2000 $axi_inputs
set_input_delay {*}$axi_reference -min 0 $axi_inputs
set_output_delay {*}$axi_reference -max 2000 $axi_outputs
set_output_delay {*}$axi_reference -min 0 $axi_outputs

# Interrupt
set_output_delay {*}$axi_reference -max 2000 [get_ports irq]
set_output_delay {*}$axi_reference -min 0 [get_ports irq]

# Resets
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$axi_reference 0 [get_ports axi_rst_n]

# Both resets are asynchronous at the pins and reach only the set pins of reset synchronizers, which release
# them on their own clock. The bound takes the place of the recovery check, and no removal check is kept.
set_max_delay -ignore_clock_latency 400 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Scan
# Chain 0 holds the axi_clk flip-flops and the other chains the core_clk ones.
set axi_chains {0}
set core_scan {}
set axi_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain in $axi_chains} {
        lappend axi_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    } else {
        lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set core_scan_inputs [get_ports -filter "direction == input" $core_scan]
set core_scan_outputs [get_ports -filter "direction == output" $core_scan]
set axi_scan_inputs [get_ports -filter "direction == input" $axi_scan]
set axi_scan_outputs [get_ports -filter "direction == output" $axi_scan]
set_input_delay {*}$core_reference -max 2000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 2000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$axi_reference -max 2000 $axi_scan_inputs
set_input_delay {*}$axi_reference -min 0 $axi_scan_inputs
set_output_delay {*}$axi_reference -max 2000 $axi_scan_outputs
set_output_delay {*}$axi_reference -min 0 $axi_scan_outputs

# Path groups
# The one-cycle bin accumulation loop is reported apart, because it must keep 30 ps of setup slack.
group_path -name bin_loop -to [get_cells u_bin.loop_sum_*]
