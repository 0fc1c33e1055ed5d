# Clock tree completion and repair of 2.0

source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/dpd_adapt_1474/clock_power.tcl

# Hold the spare flip-flops
# The tree stands, so they can no longer stop it.
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_c*_flop [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# Take the tree's own cells at the sizes of 1.2
# The shared procedures ask for BUFx16f repeaters, BUFx16f to BUFx2 delay steps and BUFx12f and BUFx4f buffers
# in the flavour of the first tree cell. 2.0 gives them the cells of CLOCK_TREE_CELLS instead.
proc tree_cell { base } {
  if { ![dict exists $::env(CLOCK_TREE_CELLS) $base] } {
    error "tree_cell: CLOCK_TREE_CELLS names no cell for $base"
  }
  return [dict get $::env(CLOCK_TREE_CELLS) $base]
}

# Take a macro's clock buffers out again, leaving its clock pins on the net above them
proc unhang_macro { name clock_pins } {
  set block [ord::get_db_block]
  while { 1 } {
    set driver [net_driver [[lindex $clock_pins 0] getNet]]
    if { $driver eq "NULL" || ![string match ${name}_* [[$driver getInst] getName]] } {
      break
    }
    drop_buffer [$driver getInst]
  }
  if { [env_var_equals MACRO_LEAD_REMEASURE 1] } {
    foreach iterm $clock_pins {
      $iterm disconnect
    }
  }
  estimate_parasitics -placement
}

# Bring the port leaves to the mean
# The shared steps run in the scope of this hook and take block, core_root and axi_root from it.
set block [ord::get_db_block]
set core_root [$block findNet core_clk]
set axi_root [$block findNet axi_clk]
source $::env(FLOW_DIR)/cts_leaves.tcl

# Hang each macro on the register tree ahead of its earliest feeder
# Hold at a macro input needs the macro's clock 25 ps ahead of the earliest flip-flop that launches into it,
# at both corners. The tree mixes LVT and SLVT cells, which scale apart between FF and SS, so the lead is aimed
# at FF and checked at both corners, and a shortfall at either moves the aim at FF earlier by as much. Where the lead is out
# of reach, the least lead that routing is known to keep is accepted instead.
# With MACRO_LEAD_REMEASURE set to 1 (3.0), an attempt that misses takes the macro's clock pins off the tree, and
# the feeders are timed again after each attempt. Otherwise the pins stay on the net that the attempt hung them
# from, and their wire slows the feeders below that net, so the next aim and the lead checked against it can
# come from feeders later than they end. 2.0 was built without it.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pins [macro_clock_iterms $inst]
  set measured [list [sta_pin [lindex $clock_pins 0]]]
  set launch [macro_launch_pins $inst]
  set name [string map {. _} [$inst getName]]
  set hung ""
  foreach lead [list $::env(MACRO_CLOCK_LEAD) $::env(MACRO_CLOCK_LEAD_LEAST)] {
    set earliest_fast [tcl::mathfunc::min {*}[lmap pin $launch { clock_arrival $pin fast }]]
    set earliest_slow [tcl::mathfunc::min {*}[lmap pin $launch { clock_arrival $pin slow }]]
    set target [expr { $earliest_fast - $lead - 3.0 }]
    for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
      set hung [hang_on_tree $name $clock_pins $measured $core_root $target 3 fast 1]
      if { $hung eq "" } {
        break
      }
      if { [env_var_equals MACRO_LEAD_REMEASURE 1] } {
        set earliest_fast [tcl::mathfunc::min {*}[lmap pin $launch { clock_arrival $pin fast }]]
        set earliest_slow [tcl::mathfunc::min {*}[lmap pin $launch { clock_arrival $pin slow }]]
      }
      set lead_fast [expr { $earliest_fast - [clock_arrival [lindex $measured 0] fast] }]
      set lead_slow [expr { $earliest_slow - [clock_arrival [lindex $measured 0] slow] }]
      set shortfall [expr { $lead - min($lead_fast, $lead_slow) }]
      if { $shortfall <= 0 } {
        break
      }
      unhang_macro $name $clock_pins
      set target [expr { $target - $shortfall }]
      set hung ""
    }
    if { $hung ne "" } {
      break
    }
    puts [format "cts: macro %s misses a lead of %.0f ps over its earliest feeder" [$inst getName] $lead]
  }
  if { $hung eq "" } {
    error "cts: no net of the core_clk tree clocks [$inst getName] $lead ps ahead of its earliest feeder"
  }
  lassign $hung parent arrival steps
  puts [format "cts: macro %s clocked at %.1f ps below %s with %d buffers, %.1f ps at FF and %.1f at SS ahead\
    of the earliest of %d feeders" [$inst getName] $arrival [$parent getName] $steps $lead_fast $lead_slow \
    [llength $launch]]
}

# Balance the clocks, buffer the ports and repair
source $::env(FLOW_DIR)/cts_repair.tcl

# Estimate the clock network's power
clock_power_figures cts
