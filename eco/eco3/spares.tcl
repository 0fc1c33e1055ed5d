# Spare cells on the routed 1.2 layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source [file join [file dirname [info script]] .. eco2 common.tcl]
source $::env(FLOW_DIR)/eco_changes.tcl
load_design eco3_start.odb eco3_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set spef_file $::env(OBJECTS_DIR)/eco3.spef
set changes_file $::env(REPORTS_DIR)/eco3_changes.rpt

# Print timing, clock and power figures of a stage
proc stage_figures { stage } {
  slack_figures eco3_$stage
  clock_figures eco3_$stage
  puts [format "eco3: %-6s SS setup %.1f, FF hold %.1f, bin_loop SS setup %.1f" $stage \
    [worst_slack max slow] [worst_slack min fast] [worst_slack max slow -path_group bin_loop]]
  puts [format "eco3: %-6s limit violations: slew %d, capacitance %d, fanout %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  with_output_to_variable text { report_power -scene slow -digits 4 }
  set found 0
  foreach line [split $text \n] {
    if { [regexp {^(Sequential|Combinational|Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
           internal switching leakage total] } {
      puts [format "eco3: %-6s power %-13s internal %7.3f switching %7.3f leakage %7.4f total %7.3f mW" \
        $stage $group [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }] \
        [expr { $total * 1e3 }]]
      incr found
    }
  }
  if { $found != 4 } {
    error "eco3: the power report has $found of its four group lines"
  }
}

# Clock arrival at every register clock pin, by corner
proc sink_arrivals { } {
  set arrivals [dict create]
  foreach clock {core_clk axi_clk} {
    foreach pin [register_clock_pins $clock] {
      foreach corner {slow fast} {
        dict set arrivals [get_full_name $pin] $corner [clock_arrival $pin $corner]
      }
    }
  }
  return $arrivals
}

# Record the start
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires [wire_signatures]
puts "eco3: start has [dict size $before] cells and [dict size $start_wires] routed nets"
read_routed_parasitics $spef_file
stage_figures start
set start_arrivals [sink_arrivals]

# Remove the fill
remove_fillers

# Place and create the clusters
# The shared steps take block, db and the log prefix from here and leave places, spares and tie_pin here.
set spare_prefix eco3
source $::env(FLOW_DIR)/spare_clusters.tcl

# Legalize the spares with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Stop if any cell of 1.2 moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location orient
    if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
      puts "eco3: moved $name"
      incr moved
    }
  }
}
if { $moved } {
  error "eco3: legalization moved $moved cells of 1.2"
}

# Measure how far each cluster ended from its place
set worst_offset 0
set largest_span 0
set index 0
foreach place $places {
  set prefix [format spare_c%02d_ $index]
  incr index
  set xs {}
  set ys {}
  foreach inst $spares {
    if { [string match ${prefix}* [$inst getName]] && ![string match *_tie_* [$inst getName]] } {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set offset [expr { abs(($x0 + $x1) / 2 - [lindex $place 0]) + abs(($y0 + $y1) / 2 - [lindex $place 1]) }]
  set worst_offset [expr { max($worst_offset, $offset) }]
  set largest_span [expr { max($largest_span, ($x1 - $x0) + ($y1 - $y0)) }]
}
puts [format "eco3: cluster centres at most %.2f um from their places, largest cluster %.2f um wide plus high" \
  [um $worst_offset] [um $largest_span]]

# Tie the spare inputs, then hold every spare and tie net
source $::env(FLOW_DIR)/spare_ties.tcl
foreach inst $spares {
  $inst setDoNotTouch 1
  if { [string match *_tie_* [$inst getName]] } {
    [$block findNet [$inst getName]_net] setDoNotTouch 1
  }
}
global_connect
puts "eco3: tied $tied spare inputs"

# Route the tie nets
# Only the new nets lack wires. The router may still rework the wires of their neighbours, which are counted below.
global_route -start_incremental
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/eco3_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set markers 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if { [string match "violation type:*" $line] } {
      incr markers
    }
  }
  close $report
}
if { $markers > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/eco3-failed.odb
  error "eco3: the router left $markers violations or open nets, see $drc_report"
}

# Fill again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Figures after the ECO
read_routed_parasitics $spef_file
stage_figures spares
set spare_arrivals [sink_arrivals]

# Sort the changes
set changes [open $changes_file w]
set counts [sort_cells $before $changes]
set added_kinds [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![dict exists $before [$inst getName]] && ![fill_master $master] } {
    dict incr added_kinds $master
  }
}
set new_nets {}
set rerouted {}
set rerouted_clock {}
dict for {name signature} [wire_signatures] {
  if { ![dict exists $start_wires $name] } {
    lappend new_nets $name
  } elseif { [dict get $start_wires $name] ne $signature } {
    lappend rerouted $name
    if { [[$block findNet $name] getSigType] eq "CLOCK" } {
      lappend rerouted_clock $name
    }
  }
}
foreach name $new_nets {
  puts $changes "routed $name"
}
foreach name $rerouted {
  puts $changes "rerouted $name"
}

# Clock arrival at the sinks of every clock net that the router touched
set worst_shift 0.0
set worst_pin none
set sinks 0
foreach name $rerouted_clock {
  foreach iterm [[$block findNet $name] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_full_name [sta_pin $iterm]]
    if { ![dict exists $start_arrivals $pin] } {
      continue
    }
    incr sinks
    foreach corner {slow fast} {
      set shift [expr { [dict get $spare_arrivals $pin $corner] - [dict get $start_arrivals $pin $corner] }]
      if { abs($shift) > abs($worst_shift) } {
        set worst_shift $shift
        set worst_pin "$pin at $corner"
      }
    }
  }
}
set all_shift 0.0
dict for {pin corners} $start_arrivals {
  foreach corner {slow fast} {
    set shift [expr { [dict get $spare_arrivals $pin $corner] - [dict get $corners $corner] }]
    set all_shift [expr { max($all_shift, abs($shift)) }]
  }
}
close $changes
puts [format "eco3: %d clock nets rerouted, %d register sinks on them, largest arrival change %.2f ps (%s)" \
  [llength $rerouted_clock] $sinks $worst_shift $worst_pin]
puts [format "eco3: largest arrival change over all %d register sinks %.2f ps" [dict size $start_arrivals] $all_shift]
dict for {master count} $added_kinds {
  puts "eco3: added $count $master"
}
puts [format "eco3: %d cells added, %d removed, %d resized, %d moved; %d nets routed new, %d rerouted" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] \
  [llength $new_nets] [llength $rerouted]]
puts "eco3: changes listed in $changes_file"
if { [dict get $counts added] == 0 } {
  error "eco3: the ECO added no cell"
}
if { [dict get $counts moved] + [dict get $counts removed] + [dict get $counts resized] > 0 } {
  error "eco3: the ECO changed cells of 1.2"
}

# Check that the spares and their tie nets are still dont_touch
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && [$inst isDoNotTouch] } {
    incr held_cells
  }
}
foreach net [$block getNets] {
  if { [string match spare_*_net [$net getName]] && [$net isDoNotTouch] } {
    incr held_nets
  }
}
puts "eco3: $held_cells of [llength $spares] spare and tie cells and $held_nets tie nets dont_touch in the database"
if { $held_cells != [llength $spares] || $held_nets != 2 * $index } {
  error "eco3: a spare cell or tie net is not dont_touch"
}
write_db $::env(RESULTS_DIR)/5_route.odb
