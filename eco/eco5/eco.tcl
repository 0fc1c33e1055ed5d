# Functional ECO on a released routed layout
# Release 1.5 runs it on 1.4 and release 2.2 on 2.1, each under its own name in ECO_NAME.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source $::env(FLOW_DIR)/eco_changes.tcl
set eco_name $::env(ECO_NAME)
load_design ${eco_name}_start.odb ${eco_name}_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set spef_file $::env(OBJECTS_DIR)/${eco_name}.spef
set changes_file $::env(REPORTS_DIR)/${eco_name}_changes.rpt
source $::env(ECO_PATCH)

# Measure against the margins
set eco_prefix $eco_name
source $::env(FLOW_DIR)/eco_figures.tcl

# Driver of a net: an input port or an output pin
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc driver_point { net } {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    return {}
  }
  if { [string match "*dbBTerm*" $driver] } {
    lassign [$driver getFirstPinLocation] found x y
    return [expr { $found ? [list $x $y] : {} }]
  }
  return [[$driver getInst] getLocation]
}

proc sequential_master { name } {
  return [regexp {^(DFF|SDF|ICG|fake)} $name]
}

proc clock_master { name } {
  return [regexp {^(BUF|HB)} $name]
}

proc distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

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
puts "${eco_name}: start has [dict size $before] cells and [dict size $connections_before] signal and clock nets"
read_routed_parasitics $spef_file
eco_figures start

# Take the fill out and open the incremental global route
remove_fillers
global_route -start_incremental

# Create the new nets
set new_nets [dict create]
proc patch_net { kind name } {
  global new_nets block
  if { $kind eq "new" } {
    if { ![dict exists $new_nets $name] } {
      dict set new_nets $name [odb::dbNet_create $block $name]
    }
    return [dict get $new_nets $name]
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "${eco_name}: start net $name is not in the layout"
  }
  return $net
}

# Add the gates and the registers, the registers as scan flops
set added {}
foreach gate $eco_gates {
  lassign $gate name master_name
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "${eco_name}: no master $master_name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
set new_registers {}
foreach register $eco_registers {
  lassign $register name master_name root
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor] } {
    error "${eco_name}: register $name is $master_name, which has no scan twin here"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}]
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  lappend new_registers [list $inst $root]
}
if { [llength $added] == 0 } {
  error "${eco_name}: the patch adds no cell"
}

# Connect them
foreach connection $eco_connections {
  lassign $connection name pin kind target
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "${eco_name}: $name has no pin $pin"
  }
  $iterm connect [patch_net $kind $target]
}

# Move the changed inputs onto the new cones
# A spare that an earlier metal change used stays do-not-touch, so the move lifts that mark for its pin alone.
set released_nets {}
foreach move $eco_moves {
  lassign $move name pin kind target
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect [patch_net $kind $target]
  $inst setDoNotTouch $kept
  if { $old ne "NULL" } {
    lappend released_nets [$old getName]
  }
}
puts "${eco_name}: added [llength $eco_gates] gates and [llength $eco_registers] registers, moved [llength $eco_moves] inputs"

# Remove the registers that the patched netlist no longer has
if { ![info exists eco_removals] } {
  set eco_removals {}
}
foreach removal $eco_removals {
  lassign $removal name master_name
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master_name } {
    error "${eco_name}: $name ($master_name) is not in the layout"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend released_nets [$net getName]
    }
  }
  odb::dbInst_destroy $inst
}
puts "${eco_name}: removed [llength $eco_removals] registers that the patch leaves out"

# Place each new cell at the mean of what it connects to
# Start cells count where they are; new cells take the places found in the rounds before.
proc place_targets { } {
  global added new_nets before
  set places [dict create]
  foreach inst $added {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      if { [dict exists $new_nets [$net getName]] } {
        foreach other [$net getITerms] {
          if { [dict exists $before [[$other getInst] getName]] } {
            lappend points [[$other getInst] getLocation]
          }
        }
      } else {
        set point [driver_point $net]
        if { $point ne {} } {
          lappend points $point
        }
      }
    }
    dict set places [$inst getName] [list $points {}]
  }
  for { set round 0 } { $round < 20 } { incr round } {
    foreach inst $added {
      set name [$inst getName]
      lassign [dict get $places $name] fixed current
      set points $fixed
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || ![dict exists $new_nets [$net getName]] } {
          continue
        }
        foreach other [$net getITerms] {
          set other_name [[$other getInst] getName]
          if { $other_name ne $name && [dict exists $places $other_name] } {
            set point [lindex [dict get $places $other_name] 1]
            if { $point ne {} } {
              lappend points $point
            }
          }
        }
      }
      if { [llength $points] } {
        set x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]) }]
        set y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]) }]
        dict set places $name [list $fixed [list $x $y]]
      }
    }
  }
  return $places
}

set places [place_targets]

# Take for each input of a new cell the nearest net that carries its signal
# A signal that the start buffers reaches its far loads through the tree, and the register that drives it
# keeps its own load. A port's own net is never taken, so that every input port keeps its buffer.
set retargeted 0
foreach inst $added {
  set target [lindex [dict get $places [$inst getName]] 1]
  if { $target eq {} } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$iterm isInputSignal] || ![dict exists $eco_alternatives [$net getName]] } {
      continue
    }
    set best $net
    set best_distance [distance [driver_point $net] $target]
    if { [llength [$net getBTerms]] } {
      set best_distance inf
    }
    foreach name [dict get $eco_alternatives [$net getName]] {
      set other [$block findNet $name]
      if { $other eq "NULL" } {
        error "${eco_name}: start net $name is not in the layout"
      }
      if { [llength [$other getBTerms]] } {
        continue
      }
      set gap [distance [driver_point $other] $target]
      if { $gap < $best_distance } {
        set best $other
        set best_distance $gap
      }
    }
    if { $best ne $net } {
      $iterm disconnect
      $iterm connect $best
      incr retargeted
    }
  }
}
puts "${eco_name}: $retargeted inputs of new cells moved to a nearer net of the same signal"
set places [place_targets]

# Remove the cells that the change leaves without a load
# Registers, macros and clock gates stay even without a load. Their removal would be a change of function.
set removed {}
set pending $released_nets
while { [llength $pending] } {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if { $net eq "NULL" || [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads } {
    continue
  }
  set driver [net_driver $net]
  if { $driver ne "NULL" } {
    set inst [$driver getInst]
    if { [sequential_master [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { $input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] eq "SIGNAL" } {
        lappend pending [$input getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "${eco_name}: removed [llength $removed] cells left without a load"

set core [$block getCoreArea]
foreach inst $added {
  set point [lindex [dict get $places [$inst getName]] 1]
  if { $point eq {} } {
    error "${eco_name}: [$inst getName] connects to nothing placed"
  }
  lassign $point x y
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Join each new register to the nearest leaf of its clock's tree
# The root is the clock port or the clock gate that clocks the register in the patched netlist.
proc tree_leaves { net } {
  set leaves {}
  set front [list $net]
  while { [llength $front] } {
    set current [lindex $front end]
    set front [lrange $front 0 end-1]
    set sinks 0
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [clock_master $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend front [$output getNet]
          }
        }
      } elseif { [string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK" } {
        incr sinks
      }
    }
    if { $sinks } {
      lappend leaves $current
    }
  }
  return $leaves
}

set clock_joins [dict create]
foreach entry $new_registers {
  lassign $entry inst root
  set root_inst [$block findInst $root]
  if { $root_inst ne "NULL" } {
    set root_net [[$root_inst findITerm GCLK] getNet]
  } else {
    set root_net [$block findNet $root]
  }
  if { $root_net eq "NULL" } {
    error "${eco_name}: clock root $root of [$inst getName] is not in the layout"
  }
  set best {}
  set best_distance {}
  foreach leaf [tree_leaves $root_net] {
    set point [driver_point $leaf]
    set gap [distance $point [$inst getLocation]]
    if { $best eq {} || $gap < $best_distance } {
      set best $leaf
      set best_distance $gap
    }
  }
  if { $best eq {} } {
    error "${eco_name}: no leaf of the tree under $root"
  }
  [$inst findITerm CLK] connect $best
  dict lappend clock_joins [$best getName] [$inst getName]
}
dict for {leaf registers} $clock_joins {
  puts "${eco_name}: clock leaf $leaf takes [llength $registers] new registers"
}

# Stitch the new registers into the scan chain that runs nearest to them
# Each unit's registers go in one piece behind the nearest scan flop that is clocked from the same clock and
# whose output reaches the next scan input without a buffer, in the order of a walk from it to the nearest next
# register. The scan enable comes from that flop's net.
proc chain_successor { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" } {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [llength [$output getBTerms]] } {
        return $iterm
      }
    }
  }
  return NULL
}

# The one scan input that a register's output reaches through the buffers and inverters of its functional loads
proc scan_load { net } {
  set found {}
  set front [list $net]
  while { [llength $front] } {
    set current [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $iterm
      } elseif { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend front $output
        }
      }
    }
  }
  return [expr { [llength $found] == 1 ? [lindex $found 0] : "NULL" }]
}

# Move each register whose clock root changes to the nearest leaf of its new tree, and take it out of its chain
# The chain closes over the gap, and the register is stitched below like a new one.
if { ![info exists eco_reclocks] } {
  set eco_reclocks {}
}
foreach reclock $eco_reclocks {
  lassign $reclock name root
  set inst [$block findInst $name]
  if { $inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]] } {
    error "${eco_name}: $name is no scan flop of the layout"
  }
  set root_net [$block findNet $root]
  if { $root_net eq "NULL" } {
    error "${eco_name}: clock root $root of $name is not in the layout"
  }
  set best {}
  foreach leaf [tree_leaves $root_net] {
    set gap [distance [driver_point $leaf] [$inst getLocation]]
    if { $best eq {} || $gap < $best_distance } {
      set best $leaf
      set best_distance $gap
    }
  }
  if { $best eq {} } {
    error "${eco_name}: no leaf of the tree under $root"
  }
  set clock_pin [$inst findITerm CLK]
  set old_leaf [[$clock_pin getNet] getName]
  $clock_pin disconnect
  $clock_pin connect $best
  set scan_in [$inst findITerm SI]
  set before_net [$scan_in getNet]
  set successor [chain_successor [[$inst findITerm QN] getNet]]
  if { $successor eq "NULL" } {
    set successor [scan_load [[$inst findITerm QN] getNet]]
  }
  if { $successor eq "NULL" || $before_net eq "NULL" } {
    error "${eco_name}: $name is not inside a scan chain"
  }
  $successor disconnect
  $successor connect $before_net
  $scan_in disconnect
  lappend new_registers [list $inst $root]
  puts "${eco_name}: $name moves from clock leaf $old_leaf to [$best getName], and leaves its chain ahead of\
    [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}

set units [dict create]
foreach entry $new_registers {
  lassign $entry inst root
  dict lappend units [list [lindex [split [$inst getName] .] 0] $root] $inst
}
dict for {key registers} $units {
  lassign $key unit root
  set scan_flops {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && [dict exists $before [$inst getName]]
         && ![string match *reset_sync* [$inst getName]] } {
      set clock_net [[$inst findITerm CLK] getNet]
      if { $clock_net ne "NULL" && [string match *${root}* [$clock_net getName]] } {
        lappend scan_flops $inst
      }
    }
  }
  set xs [lmap inst $registers { lindex [$inst getLocation] 0 }]
  set ys [lmap inst $registers { lindex [$inst getLocation] 1 }]
  set centre [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  set anchor {}
  foreach inst $scan_flops {
    set gap [distance [$inst getLocation] $centre]
    if { ($anchor eq {} || $gap < $anchor_distance)
         && [chain_successor [[$inst findITerm QN] getNet]] ne "NULL" } {
      set anchor $inst
      set anchor_distance $gap
    }
  }
  if { $anchor eq {} } {
    error "${eco_name}: no scan flop of $root drives its successor directly"
  }
  set tail_net [[$anchor findITerm QN] getNet]
  set successor [chain_successor $tail_net]
  $successor disconnect
  set scan_enable [[$anchor findITerm SE] getNet]
  set position [$anchor getLocation]
  set left $registers
  set order {}
  while { [llength $left] } {
    set next_index 0
    set next_distance {}
    for { set index 0 } { $index < [llength $left] } { incr index } {
      set gap [distance [[lindex $left $index] getLocation] $position]
      if { $next_distance eq {} || $gap < $next_distance } {
        set next_index $index
        set next_distance $gap
      }
    }
    set inst [lindex $left $next_index]
    set left [lreplace $left $next_index $next_index]
    [$inst findITerm SI] connect $tail_net
    [$inst findITerm SE] connect $scan_enable
    set tail_net [[$inst findITerm QN] getNet]
    set position [$inst getLocation]
    lappend order [$inst getName]
  }
  $successor connect $tail_net
  puts "${eco_name}: scan: [llength $order] registers of $unit follow [$anchor getName], ahead of\
    [[$successor getInst] getName]/[[$successor getMTerm] getName]"
}

# Legalize the new cells with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] } {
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
set shift 0
foreach inst $added {
  set shift [expr { max($shift, [distance [$inst getLocation] [lindex [dict get $places [$inst getName]] 1]]) }]
}
puts [format "${eco_name}: new cells placed, the farthest %.2f um from its target" \
  [expr { $shift / double([$block getDbUnitsPerMicron]) }]]

# Route the nets whose pins changed, and report what else the router had to move
proc route_touched { } {
  global connections_before wired before eco_name
  set touched [touched_nets $before $connections_before $wired]
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set kept_wires [wire_signatures]
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/${eco_name}_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/${eco_name}_antennas.log
  set shifted {}
  set signatures [wire_signatures]
  dict for {name signature} $kept_wires {
    if { ![dict exists $signatures $name] || [dict get $signatures $name] ne $signature } {
      lappend shifted $name
    }
  }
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
  puts "${eco_name}: [dict size $touched] nets routed again, [llength $shifted] other nets rewired by the router,\
    $markers router violations"
  if { $markers > 0 || ![design_is_routed] } {
    write_db $::env(RESULTS_DIR)/${eco_name}-failed.odb
    error "${eco_name}: the router left $markers violations or open nets, see $drc_report"
  }
  return [list [dict keys $touched] $shifted]
}

lassign [route_touched] rerouted rewired
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the patched layout, and repair what misses its margin
read_routed_parasitics $spef_file
set misses [eco_figures patched]
if { [tcl::mathop::+ {*}[dict values $misses]] > 0 } {
  remove_fillers
  global_route -start_incremental
  if { [dict get $misses slew] + [dict get $misses capacitance] + [dict get $misses fanout] > 0 } {
    repair_design
  }
  if { [dict get $misses setup] + [dict get $misses bin_loop] > 0 } {
    repair_timing -setup -setup_margin $setup_margin
  }
  if { [ends_under min $hold_margin] > 0 } {
    repair_timing -hold -hold_margin $hold_margin
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name] } {
      continue
    }
    if { [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  lassign [route_touched] rerouted rewired
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  read_routed_parasitics $spef_file
  eco_figures repaired
}

# Sort the cells into added, removed, resized and moved ones
write_changes $eco_name $before $rerouted $rewired $changes_file
write_db $::env(RESULTS_DIR)/5_route.odb
