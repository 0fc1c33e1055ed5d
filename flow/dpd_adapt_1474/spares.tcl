# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]

# Keep every placed cell where it is
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Place and create the clusters by the rules of 1.3
# The shared steps take block, db and the log prefix from here and leave places, spares and tie_pin here.
set spare_prefix spares
source $::env(FLOW_DIR)/spare_clusters.tcl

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

# Tie the spare inputs low
source $::env(FLOW_DIR)/spare_ties.tcl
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
