# Spare cell clusters

# Share these with the procs below, since the flow sources a hook inside a proc
global dbu segments room

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# Keep every placed cell where it is
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Find the row segments and the strips west of the main area
# The places follow the rules of the 1.3 spares: rows of clusters SPARE_PITCH apart over the main area, every
# other row shifted by half a pitch, one cluster a row in each narrow strip beside and between the capture
# memories, and a place in a halo moved to the nearest row with room.
set pitch [expr { $::env(SPARE_PITCH) * $dbu }]
set edge [expr { $::env(SPARE_EDGE) * $dbu }]
set room [expr { $::env(SPARE_ROOM) * $dbu }]
set cluster_rows $::env(SPARE_CLUSTER_ROWS)
set core [$block getCoreArea]
set segments {}
set widest 0
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  if { [$box dx] > $widest } {
    set widest [$box dx]
    set main_left [$box xMin]
  }
}
set strips {}
foreach segment $segments {
  lassign $segment x0 x1
  if { $x1 <= $main_left && $x1 - $x0 >= $room } {
    lappend strips [expr { ($x0 + $x1) / 2 }]
  }
}
set strips [lsort -integer -unique $strips]
puts "spares: main area from [um $main_left] um, strips centred at [lmap x $strips { um $x }] um"

proc snap_to_rows { x y } {
  global segments room
  set best {}
  foreach segment $segments {
    lassign $segment x0 x1 y0 y1
    if { $x1 - $x0 < $room } {
      continue
    }
    set cx [expr { min(max($x, $x0 + $room / 2), $x1 - $room / 2) }]
    set cy [expr { ($y0 + $y1) / 2 }]
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance $cx $cy]
    }
  }
  return [lrange $best 1 2]
}

# Choose the cluster places
set places {}
set row_step [expr { double([$core dy] - 2 * $edge) / ($cluster_rows - 1) }]
for { set row 0 } { $row < $cluster_rows } { incr row } {
  set y [expr { round([$core yMin] + $edge + $row * $row_step) }]
  set columns $strips
  for { set x [expr { $main_left + ($row % 2) * $pitch / 2 }] } { $x < [$core xMax] + $pitch / 2 } \
    { set x [expr { $x + $pitch }] } {
    lappend columns $x
  }
  foreach x $columns {
    lassign [snap_to_rows $x $y] cx cy
    set taken 0
    foreach place $places {
      if { abs([lindex $place 0] - $cx) + abs([lindex $place 1] - $cy) < $room } {
        set taken 1
      }
    }
    if { !$taken } {
      lappend places [list $cx $cy]
    }
  }
}
puts "spares: [llength $places] cluster places in $cluster_rows rows"

# Create the clusters
# Each cluster holds one cell of each kind, a tie cell for the gates and one for the flip-flop, in four rows
# around its place, widest cells first.
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_pin $::env(SPARE_TIE_PIN)
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set spares {}
set index 0
foreach place $places {
  lassign $place cx cy
  set cluster [format c%02d $index]
  incr index
  set members {}
  foreach {kind master_name} $::env(SPARE_KINDS) {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      error "spares: no master $master_name"
    }
    lappend members [list spare_${cluster}_$kind $master]
  }
  lappend members [list spare_${cluster}_tie_gates $tie_master] [list spare_${cluster}_tie_flop $tie_master]
  set lanes [lrepeat 4 {}]
  set widths [lrepeat 4 0]
  foreach member [lsort -decreasing -command { apply {{a b} {
    expr { [[lindex $a 1] getWidth] - [[lindex $b 1] getWidth] } } } } $members] {
    set lane [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset lanes $lane [concat [lindex $lanes $lane] [list $member]]
    lset widths $lane [expr { [lindex $widths $lane] + [[lindex $member 1] getWidth] }]
  }
  for { set lane 0 } { $lane < 4 } { incr lane } {
    set x [expr { $cx - [lindex $widths $lane] / 2 }]
    set y [expr { $cy - $row_height / 2 + ($lane - 1) * $row_height }]
    foreach member [lindex $lanes $lane] {
      lassign $member name master
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr { int($x) }] [expr { int($y) }]
      $inst setPlacementStatus PLACED
      lappend spares $inst
      set x [expr { $x + [$master getWidth] }]
    }
  }
}
puts "spares: created [llength $spares] spare and tie cells in $index clusters"

# Legalize the spares alone
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Measure how far each cluster ended from its place
set worst_offset 0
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
  set centre_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set centre_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set offset [expr { abs($centre_x - [lindex $place 0]) + abs($centre_y - [lindex $place 1]) }]
  set worst_offset [expr { max($worst_offset, $offset) }]
}
puts [format "spares: cluster centres at most %.2f um from their places" [um $worst_offset]]

# Tie every spare input low
# The flip-flop's data, scan input, scan enable and clock go to a tie of their own, so that a later change can
# free the flip-flop without touching the gates' tie net. The tied clock keeps the flip-flop off the tree.
foreach inst $spares {
  set name [$inst getName]
  if { [string match *_tie_* $name] } {
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    [$inst findITerm $tie_pin] connect $net
  }
}
set tied 0
foreach inst $spares {
  set name [$inst getName]
  if { [string match *_tie_* $name] } {
    continue
  }
  regexp {^(spare_c[0-9]+)_(.*)$} $name -> cluster kind
  set tie [expr { $kind eq "flop" ? "${cluster}_tie_flop" : "${cluster}_tie_gates" }]
  set net [$block findNet ${tie}_net]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] || ([[$iterm getMTerm] getIoType] eq "INPUT" \
                                   && [[$iterm getMTerm] getSigType] eq "CLOCK") } {
      $iterm connect $net
      incr tied
    }
  }
}
global_connect
puts "spares: tied $tied spare inputs"

# Keep the repairs off the spares
# The flip-flops stay free until the tree stands, since the tree builder stops on a flip-flop that it may not
# touch.
foreach inst $spares {
  if { ![string match *_flop [$inst getName]] } {
    $inst setDoNotTouch 1
  }
  if { [string match *_tie_* [$inst getName]] } {
    [$block findNet [$inst getName]_net] setDoNotTouch 1
  }
}
