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
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set core_root [$block findNet core_clk]
set axi_root [$block findNet axi_clk]
estimate_parasitics -placement

# Bring the port registers' leaves to their clock's mean
# Port budgets count from the mean arrival, so a port register away from it loses or
# gains that much. A leaf more than 10 ps early at the fast corner gets buffers in
# front, and one more than 10 ps late is hung anew higher in its own gate's tree.
dict for {clock pins} [port_register_pins] {
  set mean [mean_arrival [register_clock_pins $clock] fast]
  set leaves {}
  foreach pin $pins {
    lappend leaves [[$block findITerm [get_full_name $pin]] getNet]
  }
  foreach net [lsort -unique $leaves] {
    set registers {}
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getName] eq "CLK" } {
        lappend registers [sta_pin $iterm]
      }
    }
    set arrival [mean_arrival $registers fast]
    set driver [net_driver $net]
    if { abs($arrival - $mean) <= 10 || $driver eq "NULL" || ![is_tree_buffer [$driver getInst]] } {
      continue
    }
    set load [[$driver getInst] findITerm A]
    if { $arrival < $mean } {
      lassign [delay_loads [$net getName] [list $load] $registers $mean 5 fast] moved steps
      set parent [$load getNet]
    } else {
      set hung [hang_on_tree [$net getName] [list $load] $registers [tree_source [$load getNet]] \
        $mean 5 fast 0]
      if { $hung eq "" } {
        puts [format "cts: leaf %s of %s stays at %.1f ps against a mean of %.1f" \
          [$net getName] $clock $arrival $mean]
        continue
      }
      lassign $hung parent moved steps
    }
    puts [format "cts: leaf %s of %s moved from %.1f to %.1f ps (mean %.1f) below %s, %d buffers" \
      [$net getName] $clock $arrival $moved $mean [$parent getName] $steps]
  }
}

# Hang each macro on the register tree ahead of its earliest feeder
# Hold at a macro input needs the macro's clock 25 ps ahead of the earliest flip-flop that launches into it,
# at both corners. The tree mixes LVT and SLVT cells, which scale apart between FF and SS, so the lead is aimed
# at FF and checked at both corners, and a shortfall at either moves the aim at FF earlier by as much. Where the lead is out
# of reach, the least lead that routing is known to keep is accepted instead.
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

# Estimate the clock network's power
clock_power_figures cts
