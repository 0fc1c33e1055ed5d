# Spare cluster places and cells

# Share these with the procs below, since the flow can source this file inside a proc
global dbu segments room
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# Find the row segments and the strips west of the main area
# Rows of clusters run across the core, the outer ones SPARE_EDGE in from its edges. Over the main standard-cell
# area the clusters stand SPARE_PITCH apart, every other row shifted by half a pitch. Each narrower strip of rows
# left of it (beside and between the capture memories) has a cluster at its middle in every row. A place that
# falls in a macro halo moves to the nearest row that leaves room for a cluster.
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
puts "${spare_prefix}: main area from [um $main_left] um, strips centred at [lmap x $strips { um $x }] um"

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
puts "${spare_prefix}: [llength $places] cluster places in $cluster_rows rows"

# Create the clusters
# Every cluster holds one cell of each kind, a tie cell for the gates and one for the flip-flop. Each cell starts
# in a block of four rows around the place, widest cells first, and is then legalized into the nearest free sites.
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
      error "${spare_prefix}: no master $master_name"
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
puts "${spare_prefix}: created [llength $spares] spare and tie cells in $index clusters"
