# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_changes.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef_file $::env(OBJECTS_DIR)/5_4_eco.spef

# Drop the reports and failed database of an earlier run
file delete -force {*}[glob -nocomplain $::env(REPORTS_DIR)/5_4_eco_*] $::env(RESULTS_DIR)/5_4_eco-failed.odb

# Measure against the margins
set eco_prefix eco
source $::env(FLOW_DIR)/eco_figures.tcl

# Take the figures of the routed layout
read_routed_parasitics $spef_file
set misses [eco_figures before]
set total_misses [tcl::mathop::+ {*}[dict values $misses]]

# Keep the database as it is when nothing misses
# The routed file is copied, so that the later stages see exactly the layout that was
# routed and timed.
if { $total_misses == 0 } {
  puts "eco: nothing to fix; no cell, net or wire changed"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Record cells and connections ahead of the repair
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
set wired [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  dict set connections [$net getName] [net_pins $net]
  if { [$net getWire] ne "NULL" } {
    dict set wired [$net getName] 1
  }
}

# Repair limits, setup and hold on the routed parasitics
# A pin uncertainty replaces the clock's own, so that of core_clk is measured at the
# bin_loop registers before their margin is added to it for the setup repair.
global_route -start_incremental
if { [dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout] > 0 } {
  repair_design
}
if { [dict get $misses setup] + [dict get $misses bin_loop] > 0 } {
  set loop_clock_pins [get_pins u_bin.loop_sum_*/CLK]
  set loaded [get_property [lindex [find_timing_paths -path_group bin_loop -scenes slow] 0] slack]
  set_clock_uncertainty -setup 0 $loop_clock_pins
  set bare [get_property [lindex [find_timing_paths -path_group bin_loop -scenes slow] 0] slack]
  set loop_uncertainty [expr { $bare - $loaded }]
  set_clock_uncertainty -setup [expr { $loop_uncertainty + $::env(ECO_BIN_LOOP_MARGIN) }] $loop_clock_pins
  repair_timing -setup -setup_margin $setup_margin
  set_clock_uncertainty -setup $loop_uncertainty $loop_clock_pins
}
if { [ends_under min $hold_margin] > 0 } {
  repair_timing -hold -hold_margin $hold_margin
}

# Sort the cells into new, resized and moved ones
set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend added $inst
    continue
  }
  lassign [dict get $before $name] master location orient
  if { [[$inst getMaster] getName] ne $master } {
    lappend resized $inst
  } elseif { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    lappend moved $inst
  }
}
set removed [expr { [dict size $before] + [llength $added] - [llength [$block getInsts]] }]

# Keep the routed database where the repair changed no cell
if { [llength $added] + [llength $resized] + [llength $moved] + $removed == 0 } {
  puts "eco: the repair found no change that helps; no cell, net or wire changed"
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  exit
}

# Place the new and resized cells, with every other cell locked
set free [dict create]
foreach inst [concat $added $resized $moved] {
  dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]] } {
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

# Find the nets whose pins changed or moved, or whose wires the repair took off
set touched [touched_nets $before $connections $wired]

# Take the wires off the touched nets and route them again
set unwired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
set kept_wires [wire_signatures]
global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Count the other nets that the router wired anew to make way
set shifted {}
set signatures [wire_signatures]
dict for {name signature} $kept_wires {
  if { ![dict exists $signatures $name] || [dict get $signatures $name] ne $signature } {
    lappend shifted $name
  }
}

# Count the router's violations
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

# Report the changes
set buffers [llength [lsearch -all -regexp [lmap inst $added { [$inst getMaster] getName }] {^(BUF|HB)}]]
set changes [open $::env(REPORTS_DIR)/5_4_eco_changes.rpt w]
foreach inst $added {
  puts $changes "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized {
  set master [lindex [dict get $before [$inst getName]] 0]
  puts $changes "resized [$inst getName] $master [[$inst getMaster] getName]"
}
foreach inst $moved {
  puts $changes "moved [$inst getName] [[$inst getMaster] getName]"
}
dict for {name net} $touched {
  puts $changes "rerouted $name"
}
foreach name $shifted {
  puts $changes "rewired $name"
}
close $changes
puts [format "eco: %d cells resized, %d added (%d buffers), %d removed, %d moved by the repair" \
  [llength $resized] [llength $added] $buffers $removed [llength $moved]]
puts [format "eco: %d nets rerouted (%d wires taken off here, the rest new or unwired by the repair)" \
  [dict size $touched] $unwired]
puts [format "eco: %d other nets rewired by the router" [llength $shifted]]
puts "eco: $markers router violations left"
if { $markers > 0 || ![design_is_routed] } {
  write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "eco: the router left $markers violations or open nets, see $drc_report"
}

# Fill the rows again and join the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Take the figures of the new routing
read_routed_parasitics $spef_file
eco_figures after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
