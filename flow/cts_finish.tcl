# Clock tree completion and repair

source $::env(FLOW_DIR)/figures.tcl

# Bring the port leaves to the mean
# The shared steps run in the scope of this hook and take block, core_root and axi_root from it.
set block [ord::get_db_block]
set core_root [$block findNet core_clk]
set axi_root [$block findNet axi_clk]
source $::env(FLOW_DIR)/cts_leaves.tcl

# Hang each macro on the register tree ahead of its registers
# A macro's clock leads the registers that feed it by 40 ps at the fast corner. Its
# inputs need 55 ps of hold and those registers launch about 38 ps after their edge,
# so 25 ps is the least lead, and the rest is left for their skew. Each macro has a
# buffer of its own, on the ungated tree.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pins [macro_clock_iterms $inst]
  set launch [macro_launch_pins $inst]
  set target [expr { [mean_arrival $launch fast] - 40.0 }]
  set name [string map {. _} [$inst getName]]
  set hung [hang_on_tree $name $clock_pins [list [sta_pin [lindex $clock_pins 0]]] $core_root \
    $target 5 fast 1]

  # Settle for 30 ps where the full lead is out of reach
  # A macro far from the clock pins can lie too many repeaters away. Hold repair
  # then covers the part of its registers' spread that 30 ps leaves.
  if { $hung eq "" } {
    set hung [hang_on_tree $name $clock_pins [list [sta_pin [lindex $clock_pins 0]]] $core_root \
      [expr { $target + 5.0 }] 5 fast 1]
  }
  if { $hung eq "" } {
    error "cts: no net of the core_clk tree clocks [$inst getName] 30 ps ahead of its registers"
  }
  lassign $hung parent arrival steps
  puts [format "cts: macro %s clocked at %.1f ps, %.1f ahead of %d registers, below %s, %d buffers" \
    [$inst getName] $arrival [expr { $target + 40.0 - $arrival }] [llength $launch] [$parent getName] $steps]
}

# Balance the clocks, buffer the ports and repair
source $::env(FLOW_DIR)/cts_repair.tcl
