# Core utilization of a layout

source [file join [file dirname [info script]] read_layout.tcl]

set planned_pct 53.0
read_layout $::env(DEF_FILE)
set block [ord::get_db_block]

# Add up cells, taps and macros
# Fill and decap cells are spacers in the kit's LEF and do not count.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  set type [$master getType]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { $type eq "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { $type ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
    incr cells
  }
}
if { $cells == 0 } {
  puts "FAIL utilization_pct: the layout has no standard cell"
  exit 1
}

# Divide by the core
set core [$block getCoreArea]
set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
puts [format "core %.3f x %.3f um, %.1f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
puts [format "cells %d, %.1f um2; taps %.1f um2; macros %.1f um2" $cells $cell_area $tap_area $macro_area]
puts [format "FIGURE utilization_pct %.1f" $utilization]

# Judge it against the plan
if { $utilization >= $planned_pct } {
  puts [format "PASS utilization_pct: %.1f%% of the core (planned %.0f%%)" $utilization $planned_pct]
} else {
  puts [format "FAIL utilization_pct: %.1f%% of the core (planned %.0f%%)" $utilization $planned_pct]
  exit 1
}
