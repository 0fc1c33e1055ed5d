# Clock tree preparation, with the spare clusters at their lattice places

# Prepare the tree as in 1.0
# This also drops the placement regions, which would keep the spares out of the sample bus bands.
source $::env(FLOW_DIR)/cts_prepare.tcl
source $::env(FLOW_DIR)/spare_coverage.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Place and create the clusters by the rules of 1.3
# The shared steps take block, db and the log prefix from here and leave places, spares and tie_pin here. Each
# spare starts near its place, off the site grid.
set spare_prefix spares
source $::env(FLOW_DIR)/spare_clusters.tcl

# Put each spare on the sites nearest its start
# A spare takes those sites whatever logic stands there, avoiding only the fixed cells (taps) and the spares
# already put, in its own row or the nearest other row. The logic then moves aside below, so that each cluster
# stays at its place.
global spare_rows spare_taken
set spare_rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set spare_taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER} && ![[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    dict lappend spare_taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  dict for {y segments} $spare_rows {
    if { $y < [$box yMax] && $y + $row_height > [$box yMin] } {
      dict lappend spare_taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free x in one row for a cell of the given width, or {} within the search distance
proc free_x_in_row { y x width reach } {
  global spare_rows spare_taken
  set best {}
  foreach segment [dict get $spare_rows $y] {
    lassign $segment x0 x1 site
    set first [expr { $x0 + round(double($x - $x0) / $site) * $site }]
    set limit [expr { int($reach / $site) }]
    for { set step 0 } { $step <= $limit } { incr step } {
      foreach candidate [list [expr { $first + $step * $site }] [expr { $first - $step * $site }]] {
        if { $candidate < $x0 || $candidate + $width > $x1 } {
          continue
        }
        set clear 1
        if { [dict exists $spare_taken $y] } {
          foreach span [dict get $spare_taken $y] {
            if { $candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0] } {
              set clear 0
              break
            }
          }
        }
        if { $clear } {
          if { $best eq {} || abs($candidate - $x) < abs([lindex $best 0] - $x) } {
            set best [list $candidate [lindex $segment 3]]
          }
          break
        }
      }
      if { $best ne {} && abs([lindex $best 0] - $x) <= $step * $site } {
        break
      }
    }
  }
  return $best
}

set reach [expr { 20 * $dbu }]
set row_ys [lsort -integer [dict keys $spare_rows]]
set worst_move 0
foreach inst $spares {
  set box [$inst getBBox]
  set x [$box xMin]
  set width [$box dx]
  set own [lsearch -integer -exact $row_ys [$box yMin]]
  if { $own < 0 } {
    set own 0
    foreach y $row_ys {
      if { abs($y - [$box yMin]) < abs([lindex $row_ys $own] - [$box yMin]) } {
        set own [lsearch -integer -exact $row_ys $y]
      }
    }
  }
  set best {}
  for { set offset 0 } { $offset < 8 } { incr offset } {
    foreach index [lsort -unique [list [expr { $own + $offset }] [expr { $own - $offset }]]] {
      if { $index < 0 || $index >= [llength $row_ys] } {
        continue
      }
      set y [lindex $row_ys $index]
      set found [free_x_in_row $y $x $width $reach]
      if { $found eq {} } {
        continue
      }
      set move [expr { abs([lindex $found 0] - $x) + abs($y - [$box yMin]) }]
      if { $best eq {} || $move < [lindex $best 0] } {
        set best [list $move [lindex $found 0] $y [lindex $found 1]]
      }
    }
    if { $best ne {} && [lindex $best 0] <= ($offset + 1) * $row_height } {
      break
    }
  }
  if { $best eq {} } {
    error "spares: no free sites within [expr { $reach / $dbu }] um of [$inst getName]"
  }
  lassign $best move new_x new_y orient
  $inst setOrient $orient
  $inst setLocation $new_x $new_y
  $inst setPlacementStatus LOCKED
  set placed [$inst getBBox]
  if { [$placed xMin] != $new_x || [$placed yMin] != $new_y } {
    error "spares: [$inst getName] stands at ([$placed xMin] [$placed yMin]), not at ($new_x $new_y)"
  }
  dict lappend spare_taken $new_y [list $new_x [expr { $new_x + $width }]]
  set worst_move [expr { max($worst_move, $move) }]
}
puts [format "spares: each spare at most %.3f um from its start" [um $worst_move]]

# Move the logic aside
# The spares stay locked while the logic moves, and are placed again after it, as the logic is. Held locked
# through the tree stage, they led the tree builder to 418 clock buffers where it built 374 without the hold.
# The spare check of the routed layout measures where they end.
set moved_before {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    set box [$inst getBBox]
    lappend moved_before [list $inst [$box xMin] [$box yMin]]
  }
}
detailed_placement
check_placement -verbose
set moved 0
set worst_logic 0
foreach entry $moved_before {
  lassign $entry inst x y
  set box [$inst getBBox]
  set distance [expr { abs([$box xMin] - $x) + abs([$box yMin] - $y) }]
  if { $distance > 0 } {
    incr moved
    set worst_logic [expr { max($worst_logic, $distance) }]
  }
}
puts [format "spares: %d placed cells moved aside, at most %.3f um" $moved [um $worst_logic]]
foreach inst $spares {
  $inst setPlacementStatus PLACED
}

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

# Hold the coverage before the tree is built
# The stage stops when a row site lies farther than SPARE_COVERAGE from every complete cluster.
lassign [spare_coverage $block [spare_cluster_centres $block]] distance x y nearest
puts [format "spares: coverage %.3f um at most, at (%.3f %.3f) um from %s (limit %s um)" [um $distance] [um $x] \
  [um $y] $nearest $::env(SPARE_COVERAGE)]
if { [um $distance] > $::env(SPARE_COVERAGE) } {
  error "spares: a site lies [format %.3f [um $distance]] um from the nearest complete cluster, over\
    $::env(SPARE_COVERAGE) um"
}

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
