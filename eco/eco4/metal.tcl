# Automatic table pass on the spares of 1.3, in metal only

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/figures.tcl
source [file join [file dirname [info script]] .. eco2 common.tcl]
source [file join [file dirname [info script]] wires.tcl]
source $::env(ECO_ROUTE_HOOKS)
load_design eco4_start.odb eco4_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spef_file $::env(OBJECTS_DIR)/eco4.spef
set changes_file $::env(REPORTS_DIR)/eco4_changes.rpt
set cut_layers {M1 M2 M3 V1 V2 V3}
set new_layers {M1 M2 M3 M4 V1 V2 V3}

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# Print timing and power figures of a stage
proc stage_figures { stage } {
  slack_figures eco4_$stage
  clock_figures eco4_$stage
  puts [format "eco4: %-6s SS setup %.1f, FF hold %.1f, bin_loop SS setup %.1f" $stage \
    [worst_slack max slow] [worst_slack min fast] [worst_slack max slow -path_group bin_loop]]
  puts [format "eco4: %-6s limit violations: slew %d, capacitance %d, fanout %d" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  power_figures eco4_$stage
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

# Worst transition at the sinks of a net: slew_max is that of the slow corner, slew_min of the fast one
proc net_slews { name } {
  set slow 0.0
  set fast 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set slow [expr { max($slow, [get_property $pin slew_max]) }]
    set fast [expr { max($fast, [get_property $pin slew_min]) }]
  }
  return [list $slow $fast]
}

# Slack of the data paths into a pin, by side and corner
proc pin_slack { pin side corner } {
  set paths [find_timing_paths -to $pin -path_delay $side -corner $corner -group_path_count 1]
  if { [llength $paths] == 0 } {
    error "eco4: no timed path ends at $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

# A shape of supply wiring: its layer or via, and its box
proc supply_shape { net box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    set name [expr { $via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName] }]
  } else {
    set name [[$box getTechLayer] getName]
  }
  return [list [$net getName] $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Record the start
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_wires [wire_signatures]
set all_pieces [dict create]
foreach net [$block getNets] {
  if { [$net getWire] ne "NULL" } {
    dict set all_pieces [$net getName] [wire_pieces $net]
  }
}
set start_special {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend start_special [supply_shape $net $box]
    }
  }
}
puts "eco4: start has [dict size $before] cells, [dict size $start_wires] routed nets and\
  [llength $start_special] shapes of supply wiring"
# Read the mapped patch
set eco4_connections {}
set eco4_clocks {}
set eco4_scan {}
source $::env(ECO4_EDITS)
set eco4_clocks_preview [lmap entry $eco4_clocks { lindex $entry 1 }]
puts "eco4: patch of [llength $eco4_connections] connections, [llength $eco4_clocks] new flip-flops,\
  spare buffer $eco4_reserved kept free"

read_routed_parasitics $spef_file
stage_figures start
set start_arrivals [sink_arrivals]
set start_slews [dict create]
foreach entry $eco4_clocks_preview {
  dict set start_slews $entry [net_slews $entry]
}

# Take a pin off its net, with the pieces of wire on M1 to M3 that lead only to it
set rewired {}
set cut_nets [dict create]
set removed_pieces [dict create]
set start_pieces [dict create]
proc remember_net { net } {
  global start_pieces
  if { ![dict exists $start_pieces [$net getName]] } {
    dict set start_pieces [$net getName] [wire_pieces $net]
  }
}

proc cut_pin { iterm } {
  global cut_layers rewired cut_nets removed_pieces
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return
  }
  remember_net $net
  set others {}
  foreach other [$net getITerms] {
    if { $other ne $iterm } {
      lappend others [iterm_shapes $other]
    }
  }
  lassign [cut_pin_pieces $net [iterm_shapes $iterm] $others $cut_layers] kept gone
  if { [llength $gone] > 0 } {
    write_pieces $net $kept ROUTED
  }
  dict lappend removed_pieces [$net getName] {*}$gone
  $iterm disconnect
  dict lappend cut_nets [$net getName] [llength $gone]
  set name [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  lappend rewired "cut $name from [$net getName], [llength $gone] pieces of wire removed"
}

# Put a pin on a net, which is made if it is new
set joined_nets [dict create]
set joined_pins [dict create]
set created_nets {}
proc join_pin { iterm name } {
  global block rewired joined_nets created_nets joined_pins
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    lappend created_nets $name
  }
  remember_net $net
  $iterm connect $net
  dict set joined_nets $name 1
  dict lappend joined_pins $name $iterm
  lappend rewired "joined [[$iterm getInst] getName]/[[$iterm getMTerm] getName] to $name"
}

# Spares and their tie nets are dont_touch, which the database enforces; each is freed for its edit and held again
# once the patch is wired.
set freed {}
proc free_object { object } {
  global freed
  if { [$object isDoNotTouch] } {
    $object setDoNotTouch 0
    lappend freed $object
  }
}

proc rewire { instance pin name } {
  global block
  set inst [$block findInst $instance]
  if { $inst eq "NULL" } {
    error "eco4: no instance $instance"
  }
  free_object $inst
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "eco4: $instance has no pin $pin"
  }
  set current [$iterm getNet]
  if { $current ne "NULL" && [$current getName] eq $name } {
    return
  }
  if { $current ne "NULL" } {
    free_object $current
  }
  cut_pin $iterm
  join_pin $iterm $name
}

# Logic of the patch
foreach connection $eco4_connections {
  rewire {*}$connection
}

# Clock each new flip-flop from its ungated core_clk leaf
set clock_leaves {}
foreach entry $eco4_clocks {
  lassign $entry flop leaf
  set net [$block findNet $leaf]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    error "eco4: $leaf is not a clock net"
  }
  rewire $flop CLK $leaf
  lappend clock_leaves $leaf
}

# The scan-enable net with the most slew margin among those of the flip-flops within 40 um, since one more load
# on a full one breaks the slew limit
proc scan_enable_net { flop } {
  global block dbu
  set place [[$block findInst $flop] getLocation]
  set best ""
  set best_slew 0
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" || [string match spare_* [$inst getName]] } {
      continue
    }
    set location [$inst getLocation]
    if { abs([lindex $location 0] - [lindex $place 0]) + abs([lindex $location 1] - [lindex $place 1]) > 40 * $dbu } {
      continue
    }
    set net [$iterm getNet]
    lassign [net_slews [$net getName]] slow fast
    if { $best eq "" || $slow < $best_slew } {
      set best $net
      set best_slew $slow
    }
  }
  puts [format "eco4: %s takes scan enable from %s, %.1f ps of slew at SS before" $flop [$best getName] $best_slew]
  return $best
}

# Stitch each new flip-flop into its core_clk chain: SI from the flip-flop before it, its QN to the one after
foreach entry $eco4_scan {
  lassign $entry flop chain after following
  set after_net [[[$block findInst $after] findITerm QN] getNet]
  set scan_enable [scan_enable_net $flop]
  rewire $flop SI [$after_net getName]
  rewire $flop SE [$scan_enable getName]
  set flop_net [[[$block findInst $flop] findITerm QN] getNet]
  rewire $following SI [$flop_net getName]
  puts "eco4: $flop joins scan chain $chain after $after, before $following"
}

# Clear the nets that the cuts left with one pin, such as the tie net of a spare flip-flop whose every input was
# taken
dict for {name counts} $cut_nets {
  set net [$block findNet $name]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [iterm_shapes $iterm]
  }
  # A net left with one pin, such as a tie net whose every load was taken, needs no wire at all. Its pieces on M4
  # go too, since M4 is a layer that the change alters anyway and a via left alone there breaks the area rule.
  if { [llength $pins] + [llength [$net getBTerms]] > 1 } {
    continue
  }
  set pins {}
  set layers [concat $cut_layers M4]
  lassign [cut_pin_pieces $net {} $pins $layers 1] kept gone
  if { [llength $gone] > 0 } {
    free_object $net
    write_pieces $net $kept ROUTED
    dict lappend removed_pieces $name {*}$gone
    puts "eco4: $name: [llength $gone] more pieces hung free after its cuts and are removed"
  }
}

# Route the new connections only, on M2 to M4
# The router's top layer is M4, and it would route again every net with wire above M4. Such nets are held by
# taking their pins off while the router runs: a net without pins is never routed, and its wire stays in place as
# metal that the new wires keep clear of. A pin that joins such a net gets a branch net of its own, together with
# the pin of that net nearest to it; each branch is merged into its net after the route. Other nets stay on the
# route, because a pin among held neighbours can be shut in; the router may move their wires on M1 to M4 to make
# way, and those it moved without need are put back afterwards.
set routed_nets [lsort -unique [concat [dict keys $joined_nets] $created_nets]]

proc pin_centre { iterm } {
  foreach shape [iterm_shapes $iterm] {
    lassign $shape layer x1 y1 x2 y2
    return [list [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Take the pins off every net with wires
set high_layers {M5 M6 M7 V4 V5 V6}
set parked [dict create]
set high_nets [dict create]
set parked_only [dict create]
set parked_ports [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set high 0
  foreach piece [wire_pieces $net] {
    foreach shape [piece_shapes $piece] {
      if { [lsearch -exact $high_layers [lindex $shape 0]] >= 0 } {
        set high 1
      }
    }
  }
  # Only a net of the patch that gains pins and has wire on M1 to M4 alone stays on the route; every other net
  # is held off it, so that the router can move no wire of it
  if { !$high && [dict exists $joined_pins [$net getName]] } {
    continue
  }
  dict set high_nets [$net getName] 1
  if { ![dict exists $start_pieces [$net getName]] } {
    dict set start_pieces [$net getName] [wire_pieces $net]
    dict set parked_only [$net getName] 1
  }
  free_object $net
  foreach iterm [$net getITerms] {
    free_object [$iterm getInst]
    dict lappend parked [$net getName] $iterm
    $iterm disconnect
  }
  foreach bterm [$net getBTerms] {
    dict lappend parked_ports [$net getName] $bterm
    $bterm disconnect
  }
}
puts "eco4: [dict size $parked] nets with wire above M4 or only cut held off the route"

# Pins that an earlier try found shut in, which no branch may start from
set shut_pins [expr { [info exists ::env(ECO4_SHUT_PINS)] ? $::env(ECO4_SHUT_PINS) : {} }]

proc pin_name { iterm } {
  return [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

set branches [dict create]
set lifted_pieces [dict create]
set anchor_choices [dict create]
set branch_index 0
dict for {name iterms} $joined_pins {
  set net [$block findNet $name]
  if { ![dict exists $high_nets $name] } {
    continue
  }
  set old_pins {}
  foreach iterm [dict get $parked $name] {
    if { [lsearch -exact $iterms $iterm] < 0 } {
      lappend old_pins $iterm
    }
  }
  if { [llength $old_pins] == 0 } {
    error "eco4: $name keeps no pin of its own to branch from"
  }
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set ranked {}
    foreach old $old_pins {
      lassign [pin_centre $old] ox oy
      lappend ranked [list [expr { abs($ox - $x) + abs($oy - $y) }] $old]
    }
    set ranked [lmap entry [lsort -integer -index 0 $ranked] { lindex $entry 1 }]
    dict set anchor_choices $iterm $ranked
    set anchor ""
    foreach old $ranked {
      if { [lsearch -exact $shut_pins [pin_name $old]] < 0 } {
        set anchor $old
        break
      }
    }
    if { $anchor eq "" } {
      error "eco4: every pin of $name that a branch could start from is shut in"
    }
    set key [list $name $anchor]
    if { ![dict exists $branches $key] } {
      set branch [odb::dbNet_create $block [format eco4_branch_%02d $branch_index]]
      incr branch_index
      $branch setSigType [$net getSigType]
      dict set branches $key $branch
      $anchor connect $branch
      dict set parked $name [lsearch -all -inline -not -exact [dict get $parked $name] $anchor]
    }
    dict set parked $name [lsearch -all -inline -not -exact [dict get $parked $name] $iterm]
    $iterm connect [dict get $branches $key]
  }
}
set routing_nets [concat $created_nets [lmap branch [dict values $branches] { $branch getName }]]
puts "eco4: [dict size $branches] branch nets from held nets, [llength $created_nets] new nets"

# Lift the held net's own metal on M1 and M2 at each anchor pin for the route, since it shuts the pin in; it is
# put back once the branch is merged, where the branch has not laid the same piece
dict for {key branch} $branches {
  lassign $key name anchor
  set net [$block findNet $name]
  set pin_shapes [iterm_shapes $anchor]
  set pieces [wire_pieces $net]
  set lift {}
  foreach piece $pieces {
    set shapes [piece_shapes $piece]
    set low 1
    foreach shape $shapes {
      if { [lindex $shape 0] ni {M1 V1 M2} } {
        set low 0
      }
    }
    if { $low && [shapes_touch $shapes $pin_shapes] } {
      lappend lift $piece
    }
  }
  if { [llength $lift] == 0 } {
    continue
  }
  set kept {}
  foreach piece $pieces {
    if { [lsearch -exact $lift $piece] < 0 } {
      lappend kept $piece
    }
  }
  free_object $net
  write_pieces $net $kept ROUTED
  dict lappend lifted_pieces $name {*}$lift
}
puts "eco4: [dict size $lifted_pieces] held nets have their metal at an anchor pin lifted for the route"
set pre_route [dict create]
foreach name [lsort -unique [concat $routed_nets [dict keys $cut_nets]]] {
  dict set pre_route $name [wire_pieces [$block findNet $name]]
}
set drc_report $::env(REPORTS_DIR)/eco4_drc.rpt
eco_route_low $routing_nets $drc_report

# Give the held nets their pins again
dict for {name iterms} $parked {
  set net [$block findNet $name]
  foreach iterm $iterms {
    $iterm connect $net
  }
}
dict for {name bterms} $parked_ports {
  set net [$block findNet $name]
  foreach bterm $bterms {
    $bterm connect $net
  }
}

# Merge each branch into its net, and put the lifted metal back where the branch did not lay it again
dict for {key branch} $branches {
  lassign $key name anchor
  set net [$block findNet $name]
  set wire [$branch getWire]
  foreach iterm [$branch getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  if { $wire ne "NULL" } {
    set target [$net getWire]
    if { $target eq "NULL" } {
      set target [odb::dbWire_create $net]
    }
    $target append $wire
  }
  odb::dbNet_destroy $branch
}
dict for {name pieces} $lifted_pieces {
  set net [$block findNet $name]
  set now [wire_pieces $net]
  set cover [track_cover $now]
  set back {}
  foreach piece $pieces {
    if { [llength [uncovered_shapes [list $piece] $cover]] > 0 } {
      lappend back $piece
    }
  }
  write_pieces $net [concat $now $back] ROUTED
}

# Hold the spares and tie nets again
foreach object $freed {
  $object setDoNotTouch 1
}
puts "eco4: [llength $freed] spare cells and tie nets held again after their edits"

# Give every net off the patch whose wire the router moved its wire of 1.3 back
# The router moves wires of other nets to make way, also far from the patch beside pins whose nets were held off
# the route. Each is written again from its pieces of 1.3, and the rules are checked afterwards.
set restored 0
set moved_pieces [dict create]
set end_signatures [wire_signatures]
set patch_nets [lsort -unique [concat $routed_nets [dict keys $cut_nets]]]
dict for {name signature} $start_wires {
  if { [lsearch -exact $patch_nets $name] >= 0 } {
    continue
  }
  if { [dict exists $end_signatures $name] && [dict get $end_signatures $name] eq $signature } {
    continue
  }
  set net [$block findNet $name]
  dict set moved_pieces $name [wire_pieces $net]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  write_pieces $net [dict get $all_pieces $name] ROUTED
  $net setDoNotTouch $held
  incr restored
}
puts "eco4: $restored nets off the patch that the router moved got their wires of 1.3 back"

# A net of the patch gets back any piece that the router took from the wire it had before the route
set mended 0
dict for {name pieces} $pre_route {
  set net [$block findNet $name]
  set now [wire_pieces $net]
  set cover [track_cover $now]
  set missing {}
  foreach piece $pieces {
    if { [llength [uncovered_shapes [list $piece] $cover]] > 0 } {
      lappend missing $piece
    }
  }
  if { [llength $missing] > 0 } {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    write_pieces $net [concat $now $missing] ROUTED
    $net setDoNotTouch $held
    incr mended
    puts "eco4: $name: [llength $missing] pieces that the router took are put back"
  }
}

# A net whose old wire now meets a new one keeps the router's wire, which made way for it
set kept_moved {}
for { set round 0 } { $round < 3 } { incr round } {
  eco_route_faults $drc_report
  set report [open $drc_report]
  set text [read $report]
  close $report
  set again {}
  foreach name [dict keys $moved_pieces] {
    if { [lsearch -exact $kept_moved $name] < 0 && [string first "net:$name " "$text "] >= 0 } {
      lappend again $name
    }
  }
  if { [llength $again] == 0 } {
    break
  }
  foreach name $again {
    write_pieces [$block findNet $name] [dict get $moved_pieces $name] ROUTED
    lappend kept_moved $name
  }
}
puts "eco4: [llength $kept_moved] nets off the patch keep the wire that the router moved to make way:\
  [join $kept_moved {, }]"

# Rule violations fail the ECO. Dead ends and joints through a pin are the router's wiring faults, not rules:
# a cut leaves held wire without a load, and a branch meets its net at a pin. Each net of the patch must join all
# of its pins through wire and pin shapes.
lassign [eco_route_faults $drc_report] markers faults
set wiring_kinds [dict create]
set rule_markers 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if { [regexp {^violation type: (.*)$} $line -> kind] } {
      dict incr wiring_kinds $kind
      if { $kind ni {DeadEnd Open} } {
        incr rule_markers
      }
    }
  }
  close $report
}
puts "eco4: router markers by kind: $wiring_kinds"
set open_nets 0
foreach name [lsort -unique [concat $routed_nets [dict keys $cut_nets]]] {
  set missing [unjoined_pins [$block findNet $name]]
  if { [llength $missing] > 0 } {
    puts "eco4: $name does not join [join $missing {, }]"
    incr open_nets
  }
}
puts "eco4: $rule_markers rule violations, $open_nets nets of the patch with pins not joined"
set markers $rule_markers
set faults $open_nets
if { $markers > 0 || $faults > 0 } {
  write_db $::env(RESULTS_DIR)/eco4-failed.odb
  error "eco4: the router left $markers violations and $faults wiring faults, see $drc_report"
}

# Hold every old wire: nets off the patch keep their wires exactly, and nets of the patch keep every piece but
# those removed at cut pins, and gain pieces on M1 to M4 only
set changes [open $changes_file w]
foreach line $rewired {
  puts $changes $line
}
set held_failures 0
set rerouted_off {}
set end_wires [wire_signatures]
dict for {name signature} $end_wires {
  if { [lsearch -exact $patch_nets $name] >= 0 } {
    continue
  }
  if { [dict exists $start_wires $name] && [dict get $start_wires $name] eq $signature } {
    continue
  }
  if { ![dict exists $all_pieces $name] } {
    puts $changes "fail: $name, a net off the patch, gained a wire"
    incr held_failures
    continue
  }
  set old_pieces [dict get $all_pieces $name]
  set now [wire_pieces [$block findNet $name]]
  set lost [uncovered_shapes $old_pieces [track_cover $now]]
  set gained [uncovered_shapes $now [track_cover $old_pieces]]
  if { [llength $lost] + [llength $gained] == 0 } {
    continue
  }
  if { [lsearch -exact $kept_moved $name] < 0 } {
    puts $changes "fail: the wire of $name, a net off the patch, changed"
    incr held_failures
    continue
  }
  lappend rerouted_off $name
  puts $changes "moved $name, a net off the patch, to make way"
  foreach shape [concat $lost $gained] {
    if { [lsearch -exact $new_layers [lindex $shape 0]] < 0 } {
      puts $changes "fail: $name, moved to make way, changed on [lindex $shape 0]"
      incr held_failures
    }
  }
}
dict for {name signature} $start_wires {
  if { ![dict exists $end_wires $name] && ![dict exists $cut_nets $name] } {
    puts $changes "fail: $name lost its wire"
    incr held_failures
  }
}
set rerouted {}
set added_total 0
set removed_total 0
set added_length 0
dict for {name pieces} $start_pieces {
  set now [wire_pieces [$block findNet $name]]
  set gone [expr { [dict exists $removed_pieces $name] ? [dict get $removed_pieces $name] : {} }]
  # A piece counts as removed when the removed pieces cover it, whatever encoding a later rewrite gave it
  set gone_cover [track_cover $gone]
  set kept {}
  foreach piece $pieces {
    if { [llength [uncovered_shapes [list $piece] $gone_cover]] > 0 } {
      lappend kept $piece
    }
  }
  # Every kept piece is still covered, and every new shape above M4 lies on old metal
  foreach shape [uncovered_shapes $kept [track_cover $now]] {
    puts $changes "fail: $name lost metal on [lindex $shape 0] at [lrange $shape 1 end]"
    incr held_failures
  }
  set added_shapes [uncovered_shapes $now [track_cover $kept]]
  foreach shape $added_shapes {
    if { [lsearch -exact $new_layers [lindex $shape 0]] < 0 } {
      puts $changes "fail: $name gained metal on [lindex $shape 0] at [lrange $shape 1 end]"
      incr held_failures
    }
  }
  if { [dict exists $parked_only $name] } {
    if { [llength $added_shapes] > 0 } {
      puts $changes "fail: $name, held off the route, gained metal"
      incr held_failures
    }
    continue
  }
  set added [llength $added_shapes]
  incr added_total $added
  incr removed_total [llength $gone]
  foreach piece $now {
    if { [dict get $piece kind] eq "segment" && [lsearch -exact $pieces $piece] < 0 } {
      lassign [dict get $piece points] first second
      set added_length [expr { $added_length + abs([lindex $first 0] - [lindex $second 0]) \
                                 + abs([lindex $first 1] - [lindex $second 1]) }]
    }
  }
  if { [llength $pieces] == 0 } {
    puts $changes "routed $name: $added new shapes"
  } else {
    lappend rerouted $name
    puts $changes "rerouted $name: [llength $gone] pieces removed at cut pins, $added new shapes, [llength $kept] held"
  }
}

set end_special {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      lappend end_special [supply_shape $net $box]
    }
  }
}
if { $end_special ne $start_special } {
  puts $changes "fail: the supply wiring changed"
  incr held_failures
}

# Every cell and fill cell of 1.3 in its place, and no other
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    puts $changes "fail: added $name"
    incr cell_changes
    continue
  }
  lassign [dict get $before $name] master location orient
  if { [[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    puts $changes "fail: changed $name"
    incr cell_changes
  }
}
if { [llength [$block getInsts]] != [dict size $before] } {
  puts $changes "fail: [expr { [dict size $before] - [llength [$block getInsts]] }] cells removed"
  incr cell_changes
}
close $changes
puts [format "eco4: %d pins rewired; %d nets routed new, %d existing nets rerouted; %d pieces of wire removed at cut\
  pins, %d added (%.1f um of segments)" [llength $rewired] [llength $created_nets] [llength $rerouted] \
  $removed_total $added_total [um $added_length]]
puts "eco4: $cell_changes cells added, removed, resized or moved; $held_failures faults of held wiring"
puts "eco4: changes listed in $changes_file"
if { $cell_changes > 0 || $held_failures > 0 } {
  write_db $::env(RESULTS_DIR)/eco4-failed.odb
  error "eco4: the ECO changed cells or held wiring, see $changes_file"
}

# Timing, clock and power after the ECO
read_routed_parasitics $spef_file
stage_figures metal
report_checks -path_delay max -corner slow -group_path_count 3 -fields {net slew cap} -digits 1
report_checks -path_delay min -corner fast -group_path_count 2 -fields {net} -digits 1
report_check_types -max_slew -violators -digits 1
set end_arrivals [sink_arrivals]
set worst_shift 0.0
set worst_pin none
dict for {pin corners} $start_arrivals {
  foreach corner {slow fast} {
    set shift [expr { [dict get $end_arrivals $pin $corner] - [dict get $corners $corner] }]
    if { abs($shift) > abs($worst_shift) } {
      set worst_shift $shift
      set worst_pin "$pin at $corner"
    }
  }
}
foreach leaf [dict keys $start_slews] {
  lassign [dict get $start_slews $leaf] slow_before fast_before
  lassign [net_slews $leaf] slow_after fast_after
  puts [format "eco4: leaf %s slew %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $leaf $slow_before $slow_after \
    $fast_before $fast_after]
}
puts [format "eco4: largest arrival change over all %d register sinks %.2f ps (%s)" [dict size $start_arrivals] \
  $worst_shift $worst_pin]
foreach entry $eco4_clocks {
  lassign $entry flop leaf
  foreach corner {slow fast} {
    set pin [get_pins $flop/CLK]
    puts [format "eco4: %s on %s: arrival %.1f ps at %s" $flop $leaf [clock_arrival $pin $corner] $corner]
  }
}
foreach entry $eco4_clocks {
  lassign $entry flop leaf
  foreach corner {slow fast} {
    puts [format "eco4: %s data slack setup %.1f ps at SS, hold %.1f ps at FF" $flop \
      [pin_slack [get_pins $flop/D] max slow] [pin_slack [get_pins $flop/D] min fast]]
    break
  }
}

# Check that every spare is still dont_touch
set held_cells 0
set spares 0
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    incr spares
    if { [$inst isDoNotTouch] } {
      incr held_cells
    }
  }
}
puts "eco4: $held_cells of $spares spare and tie cells dont_touch in the database"
if { $held_cells != $spares } {
  error "eco4: a spare cell is not dont_touch"
}
write_db $::env(RESULTS_DIR)/5_route.odb
