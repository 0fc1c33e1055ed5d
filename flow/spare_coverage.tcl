# Spare coverage of the placed clusters

# Centre of each complete cluster, from its gates and flip-flop without its ties, in database units
# A cluster counts when it holds every kind of SPARE_KINDS and both ties, as the spare check of 1.3 counts it.
proc spare_cluster_centres { block } {
  set kinds [dict keys $::env(SPARE_KINDS)]
  set boxes [dict create]
  set present [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^spare_(c[0-9]+)_(.*)$} [$inst getName] -> cluster kind] } {
      continue
    }
    dict lappend present $cluster $kind
    if { [string match tie_* $kind] } {
      continue
    }
    set box [$inst getBBox]
    if { [dict exists $boxes $cluster] } {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
        [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres {}
  foreach cluster [lsort [dict keys $boxes]] {
    set complete 1
    foreach kind [concat $kinds tie_gates tie_flop] {
      if { [lsearch -exact [dict get $present $cluster] $kind] < 0 } {
        set complete 0
      }
    }
    if { !$complete } {
      continue
    }
    lassign [dict get $boxes $cluster] x0 y0 x1 y1
    lappend centres [list $cluster [expr { ($x0 + $x1) / 2.0 }] [expr { ($y0 + $y1) / 2.0 }]]
  }
  return $centres
}

# Largest Manhattan distance from a row site's centre to the nearest centre
# Along a row, the distance to the nearest centre is min(x + A, B - x) between two neighbouring centres, where A
# is the least of (distance across the rows - x) over the centres to the left and B the least of (distance
# across the rows + x) over those to the right. Its largest value on each such stretch of a row segment is where
# the two lines meet, or at the stretch's end. The figure is taken between site centres, so it can exceed the
# largest distance of a site by at most half a site. Returns the distance, the place and the nearest centre's
# name, in database units.
proc spare_coverage { block centres } {
  if { $centres eq {} } {
    error "spare coverage: no complete cluster"
  }
  set infinity 1e18
  set worst [list -1 0 0 {}]
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    set box [$row getBBox]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set a [expr { [$box xMin] + $site_width / 2.0 }]
    set b [expr { [$box xMax] - $site_width / 2.0 }]
    set cones {}
    foreach centre $centres {
      lassign $centre name cx cy
      lappend cones [list $cx [expr { abs($y - $cy) }] $name]
    }
    set cones [lsort -real -index 0 $cones]
    set count [llength $cones]

    # Least of (g - cx) from the left and of (g + cx) from the right
    set left {}
    set least $infinity
    set least_name {}
    foreach cone $cones {
      lassign $cone cx g name
      if { $g - $cx < $least } {
        set least [expr { $g - $cx }]
        set least_name $name
      }
      lappend left [list $least $least_name]
    }
    set right [lrepeat $count {}]
    set least $infinity
    set least_name {}
    for { set index [expr { $count - 1 }] } { $index >= 0 } { incr index -1 } {
      lassign [lindex $cones $index] cx g name
      if { $g + $cx < $least } {
        set least [expr { $g + $cx }]
        set least_name $name
      }
      lset right $index [list $least $least_name]
    }

    # Each stretch between two neighbouring centres, and the two beyond the outer ones
    for { set index -1 } { $index < $count } { incr index } {
      set lo [expr { $index < 0 ? -$infinity : [lindex $cones $index 0] }]
      set hi [expr { $index + 1 < $count ? [lindex $cones [expr { $index + 1 }] 0] : $infinity }]
      set lo [expr { max($lo, $a) }]
      set hi [expr { min($hi, $b) }]
      if { $lo > $hi } {
        continue
      }
      set A $infinity
      set left_name {}
      if { $index >= 0 } {
        lassign [lindex $left $index] A left_name
      }
      set B $infinity
      set right_name {}
      if { $index + 1 < $count } {
        lassign [lindex $right [expr { $index + 1 }]] B right_name
      }
      set x [expr { min(max(($B - $A) / 2.0, $lo), $hi) }]
      set from_left [expr { $x + $A }]
      set from_right [expr { $B - $x }]
      set distance [expr { min($from_left, $from_right) }]
      if { $distance > [lindex $worst 0] } {
        set worst [list $distance $x $y [expr { $from_left <= $from_right ? $left_name : $right_name }]]
      }
    }
  }
  return $worst
}
