# Clock network step of the power recovery ECO

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source [file join [file dirname [info script]] common.tcl]
load_design ${::eco_tag}_start.odb ${::eco_tag}_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef_file $::env(OBJECTS_DIR)/${::eco_tag}.spef

# Margins and targets, in ps
set setup_margin $::env(RECOVERY_SETUP_MARGIN)
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
set bin_loop_margin [expr { $setup_margin + $::env(RECOVERY_BIN_LOOP_MARGIN) }]

# Record cells, connections and wires of the start
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections_before [dict create]
set wired [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  dict set connections_before [$net getName] [net_pins $net]
  if { [$net getWire] ne "NULL" } {
    dict set wired [$net getName] 1
  }
}
puts "$::eco_tag: start has [dict size $before] cells and [dict size $connections_before] signal and clock nets"

# Keep the start's record for the data step, which counts every change against it
set record [open $::env(RESULTS_DIR)/${::eco_tag}_start_record.tcl w]
puts $record [list set before $before]
puts $record [list set connections_before $connections_before]
puts $record [list set wired $wired]
close $record
read_routed_parasitics $spef_file
eco_figures start

# Keep the trees as built where the release resizes no clock buffer
if { [env_var_equals RECOVERY_CLOCK_STEP 0] } {
  set record [open $::env(RESULTS_DIR)/${::eco_tag}_start_record.tcl a]
  puts $record [list set clock_rerouted {}]
  puts $record [list set clock_rewired {}]
  if { [info exists ::start_leads] } {
    puts $record [list set ::start_leads $::start_leads]
  }
  close $record
  puts "$::eco_tag: clock trees kept as built"
  write_db $::env(RESULTS_DIR)/${::eco_tag}_clock.odb
  exit
}

# Targets of the clock buffers, in ps
set clock_slew_limit $::env(RECOVERY_CLOCK_SLEW)
lassign $::env(RECOVERY_LEAF_SHIFT) leaf_shift_slow leaf_shift_fast
set leaf_tolerance $::env(RECOVERY_LEAF_TOLERANCE)
set trunk_tolerance $::env(RECOVERY_TRUNK_TOLERANCE)
set clock_cells $::env(RECOVERY_CLOCK_CELLS)

# Sort the clock buffers into leaves and trunk
# A leaf drives register or memory clock pins, and its first such pin stands for all of them. The trunk comes
# in order from the clock ports down.
proc clock_sink { inst } {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [regexp {^(SDF|DFF)} [$master getName]] } {
      return [sta_pin $iterm]
    }
  }
  return ""
}

set leaves {}
set trunk {}
foreach inst [clock_tree_buffers] {
  if { [clock_sink $inst] ne "" } {
    lappend leaves $inst
  } else {
    lappend trunk $inst
  }
}
puts "$::eco_tag: clock trees have [llength $leaves] leaf and [llength $trunk] trunk buffers"

# Record the start's arrivals at each leaf's sink and each trunk buffer's output
set start_arrival [dict create]
set start_input [dict create]
foreach inst $leaves {
  set pin [clock_sink $inst]
  dict set start_arrival [$inst getName] [list [clock_arrival $pin slow] [clock_arrival $pin fast]]
  set pin [sta_pin [$inst findITerm A]]
  dict set start_input [$inst getName] [list [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
foreach inst $trunk {
  set pin [sta_pin [$inst findITerm Y]]
  dict set start_arrival [$inst getName] [list [clock_arrival $pin slow] [clock_arrival $pin fast]]
}

# Give a clock buffer the first cell of the list that lands its arrivals within a tolerance of a target
# The list runs from the least power to the most, so the first that fits is the cheapest. The output edge
# must stay within the slew limit, or within the start's own edge where that was slower, as at the delay
# buffers ahead of two memories. Where no cell fits, the one nearest the target is kept.
proc size_clock_buffer { inst pin target_slow target_fast tolerance } {
  global clock_cells clock_slew_limit
  set name [$inst getName]
  set output [sta_pin [$inst findITerm Y]]
  set start_master [[$inst getMaster] getName]
  set slew_limit [expr { max($clock_slew_limit, [get_property $output slew_max]) }]
  set start_width [[$inst getMaster] getWidth]
  set nearest ""
  foreach cell [concat $clock_cells [list $start_master]] {
    if { ![usable_cell $cell] || [[[ord::get_db] findMaster $cell] getWidth] > $start_width } {
      continue
    }
    replace_cell $name $cell
    set slow [clock_arrival $pin slow]
    set fast [clock_arrival $pin fast]
    if { [get_property $output slew_max] > $slew_limit } {
      continue
    }
    set miss [expr { max(abs($slow - $target_slow), abs($fast - $target_fast)) }]
    if { $miss <= $tolerance } {
      return [list $cell $miss]
    }
    if { $nearest eq "" || $miss < [lindex $nearest 1] } {
      set nearest [list $cell $miss]
    }
  }
  replace_cell $name [lindex $nearest 0]
  return $nearest
}

# The trunk's mean change at the leaves' inputs is added to each target, so that a leaf makes up only for the
# part of its own input that differs from the rest.
proc size_leaves { pass } {
  global leaves start_arrival start_input leaf_shift_slow leaf_shift_fast leaf_tolerance
  set trunk_slow 0.0
  set trunk_fast 0.0
  foreach inst $leaves {
    lassign [dict get $start_input [$inst getName]] slow fast
    set pin [sta_pin [$inst findITerm A]]
    set trunk_slow [expr { $trunk_slow + [clock_arrival $pin slow] - $slow }]
    set trunk_fast [expr { $trunk_fast + [clock_arrival $pin fast] - $fast }]
  }
  set trunk_slow [expr { $trunk_slow / [llength $leaves] }]
  set trunk_fast [expr { $trunk_fast / [llength $leaves] }]
  set missed 0
  set worst 0.0
  foreach inst $leaves {
    lassign [dict get $start_arrival [$inst getName]] slow fast
    lassign [size_clock_buffer $inst [clock_sink $inst] [expr { $slow + $leaf_shift_slow + $trunk_slow }] \
      [expr { $fast + $leaf_shift_fast + $trunk_fast }] $leaf_tolerance] cell miss
    if { $miss > $leaf_tolerance } {
      incr missed
    }
    set worst [expr { max($worst, $miss) }]
  }
  puts [format "$::eco_tag: leaves, pass %d: trunk shift %.1f ps at SS and %.1f ps at FF, %d of %d leaves off their\
    target by more than %.1f ps, worst %.1f ps" $pass $trunk_slow $trunk_fast $missed [llength $leaves] \
    $leaf_tolerance $worst]
}

# Resize the leaves to their targets
# Every leaf's sinks move by the same shift, so the skew and the memories' leads stay as built.
size_leaves 1

# Resize the trunk, keeping each output's arrival
# The smaller leaves load the trunk less, so its buffers can shrink by as much.
set missed 0
foreach inst $trunk {
  lassign [dict get $start_arrival [$inst getName]] slow fast
  lassign [size_clock_buffer $inst [sta_pin [$inst findITerm Y]] $slow $fast $trunk_tolerance] cell miss
  if { $miss > $trunk_tolerance } {
    incr missed
  }
}
puts "$::eco_tag: trunk: $missed of [llength $trunk] off their start arrival by more than $trunk_tolerance ps"

# Resize the leaves again on the final trunk
size_leaves 2
set clock_resized 0
foreach inst [concat $leaves $trunk] {
  if { [[$inst getMaster] getName] ne [lindex [dict get $before [$inst getName]] 0] } {
    incr clock_resized
  }
}
puts "$::eco_tag: $clock_resized of [expr { [llength $leaves] + [llength $trunk] }] clock buffers resized"

# Route the nets of the resized buffers, whose pins moved
remove_fillers
lassign [place_and_route clock [list $before [dict map {name pins} $connections_before {
  list $pins [dict exists $wired $name] }]]] clock_rerouted clock_rewired
set record [open $::env(RESULTS_DIR)/${::eco_tag}_start_record.tcl a]
puts $record [list set clock_rerouted $clock_rerouted]
puts $record [list set clock_rewired $clock_rewired]
close $record
read_routed_parasitics $spef_file

# Check the routed trees against the limits of the ECO
# A memory must lead its feeding flip-flops by the lead given, the two clocks' mean insertion must agree within
# the match given, and the port registers must stay within the spread given of their clock's mean.
with_output_to_variable text { clock_figures ${::eco_tag}_clock }
puts -nonewline $text
set failures {}
set insertion [dict create]
foreach line [split $text \n] {
  if { [regexp {^[a-z0-9]+_clock: (slow|fast)\s+(\S+)\s+latency mean\s+(\S+) .* ports within\s+(\S+) of the mean} $line \
         -> corner clock mean ports] } {
    dict set insertion $corner $clock $mean
    if { $ports > $::env(RECOVERY_PORT_SPREAD) } {
      lappend failures "$clock port registers $ports ps from the mean at $corner"
    }
  } elseif { [regexp {^[a-z0-9]+_clock: macro (\S+)\s+slow lead\s+(\S+)\s+fast lead\s+(\S+)} $line -> macro slow fast] } {
    foreach lead [list $slow $fast] {
      if { $lead < $::env(RECOVERY_MEMORY_LEAD) } {
        lappend failures "$macro leads by $lead ps"
      }
    }
  }
}
foreach corner {slow fast} {
  if { ![dict exists $insertion $corner core_clk] || ![dict exists $insertion $corner axi_clk] } {
    error "$::eco_tag: no insertion figure of both clocks at $corner"
  }
  set gap [expr { abs([dict get $insertion $corner core_clk] - [dict get $insertion $corner axi_clk]) }]
  if { $gap > $::env(RECOVERY_INSERTION_MATCH) } {
    lappend failures "the clocks' insertion differs by $gap ps at $corner"
  }
}
if { [sta::max_slew_violation_count] > 0 } {
  lappend failures "[sta::max_slew_violation_count] slew violations"
}
if { [llength $failures] } {
  write_db $::env(RESULTS_DIR)/${::eco_tag}_clock-failed.odb
  error "$::eco_tag: the resized trees miss: [join $failures {, }]"
}
puts "$::eco_tag: trees within the memory lead of $::env(RECOVERY_MEMORY_LEAD) ps, the insertion match of\
  $::env(RECOVERY_INSERTION_MATCH) ps and the port spread of $::env(RECOVERY_PORT_SPREAD) ps"
power_figures clock
write_db $::env(RESULTS_DIR)/${::eco_tag}_clock.odb

