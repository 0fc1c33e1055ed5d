# Rows too narrow for a spare cluster

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set room [expr { round($::env(SPARE_ROOM) * $dbu) }]

# Remove each row segment narrower than a cluster, with its taps
# Such a segment is left where two macros stand back to back and the grid keeps their
# halos a few sites apart. No cluster fits there, so its sites would lie beyond the
# spare coverage, and no logic belongs there either.
set narrow [dict create]
set columns {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box dx] < $room } {
    dict lappend narrow [$box yMin] [list [$box xMin] [$box xMax]]
    lappend columns [format "%.3f-%.3f" [expr { [$box xMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }]]
    odb::dbRow_destroy $row
  }
}
set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
    continue
  }
  set cell [$inst getBBox]
  if { ![dict exists $narrow [$cell yMin]] } {
    continue
  }
  foreach span [dict get $narrow [$cell yMin]] {
    if { [$cell xMin] >= [lindex $span 0] && [$cell xMax] <= [lindex $span 1] } {
      odb::dbInst_destroy $inst
      incr taps
      break
    }
  }
}
if { $columns eq "" } {
  puts "floorplan: no row is narrower than $::env(SPARE_ROOM) um"
} else {
  puts "floorplan: removed [llength $columns] rows narrower than $::env(SPARE_ROOM) um and $taps taps in them,\
    at x [lsort -unique $columns] um"
}
