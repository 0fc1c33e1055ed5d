# Picture of the cells that the power recovery ECO resized

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Show the cells and macros without wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M1" visible true
gui::fit

# Highlight clock buffers, threshold swaps and smaller sizes in groups 0, 1 and 2
# A clock buffer is one that drives a clock net in the final layout.
set counts [dict create 0 0 1 0 2 0]
set report [open $::env(CHANGES_FILE)]
foreach line [split [read $report] \n] {
  if { [lindex $line 0] ne "resized" } {
    continue
  }
  lassign [split [string trim $line] " "] kind name old new
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    error "eco2_image: $name of the change list is not in $::env(DEF_FILE)"
  }
  set output [$inst findITerm Y]
  regexp {^(.*)_ASAP7_75t_} $old -> old_size
  regexp {^(.*)_ASAP7_75t_} $new -> new_size
  if { $output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK" } {
    set group 0
  } elseif { $old_size eq $new_size } {
    set group 1
  } else {
    set group 2
  }
  select -type Inst -name [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name] -highlight $group
  dict incr counts $group
}
close $report
puts "eco2_image: [dict get $counts 0] clock buffers, [dict get $counts 1] threshold swaps and\
  [dict get $counts 2] smaller sizes highlighted"
# A release that keeps its clock trees (IMAGE_CLOCK_CHANGES = 0) has no clock buffer to show
set clock_changes [expr { ![info exists ::env(IMAGE_CLOCK_CHANGES)] || $::env(IMAGE_CLOCK_CHANGES) }]
if { ($clock_changes && [dict get $counts 0] == 0) || [dict get $counts 1] == 0 } {
  error "eco2_image: no resized cell found in $::env(CHANGES_FILE)"
}

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_FILE)]
