# Clock balance, port buffers and repair after the tree

# Delay the axi_clk tree to core_clk's insertion
# The chip drives both clock pins together, so equal trees keep the paths between the
# clocks as the constraints assume them.
set core_mean [mean_arrival [register_clock_pins core_clk] fast]
set axi_pins [register_clock_pins axi_clk]
set axi_mean [mean_arrival $axi_pins fast]
set axi_top [lindex [tree_nets $axi_root] 1]
while { $core_mean - $axi_mean > 5 } {
  set step [insert_buffer -buffer_cell [tree_cell BUFx12f] -net [get_nets [$axi_top getName]] \
    -location [location_of [net_driver $axi_top]] -buffer_name axi_clk_delay -net_name axi_clk_delay]
  estimate_parasitics -placement
  set next [mean_arrival $axi_pins fast]
  if { abs($core_mean - $next) >= abs($core_mean - $axi_mean) } {
    drop_buffer [$block findInst [get_full_name $step]]
    estimate_parasitics -placement
    break
  }
  set axi_mean $next
}
puts [format "cts: axi_clk mean %.1f ps against core_clk %.1f at the fast corner" $axi_mean $core_mean]

# Give every register clock a tree
# The tree builder can leave a clock of a few registers unbuffered.
foreach clock {core_clk axi_clk} {
  foreach pin [register_clock_pins $clock] {
    set net [[$block findITerm [get_full_name $pin]] getNet]
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_tree_buffer [$driver getInst]] } {
      insert_buffer -buffer_cell [tree_cell BUFx4f] -net [get_nets [$net getName]] \
        -buffer_name [$net getName]_tree -net_name [$net getName]_tree
      puts "cts: [$net getName] of $clock given a buffer"
    }
  }
}

# Buffer the ports that logic meets directly
# Scan stitching joins the last flip-flop of a chain straight to its scan_out port,
# and the repairs after placement can leave an input on a gate. Every port that
# switches needs a buffer or an inverter of its own.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net eq $core_root || $net eq $axi_root } {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [[[$iterm getInst] getMaster] getName]
  }
  if { [llength $cells] == 0 || [llength $cells] == 1 && [regexp {^(BUF|INV)} [lindex $cells 0]] } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_buffer
  } else {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_buffer
  }
  puts "cts: [$bterm getName] given a buffer"
}

detailed_placement

# Read the constraints again on the built tree
# The port budgets then count from the registers' mean arrival. SDC_FILE is gone by
# now, so the layout's constraints come by a variable of their own.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
slack_figures cts_tree

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_figures cts
