# Picture of the spare clusters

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

# Highlight spare gates, spare flip-flops and ties in groups 0, 1 and 2
set counts [dict create 0 0 1 0 2 0]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![string match spare_* $name] } {
    continue
  }
  if { [string match *_tie_* $name] } {
    set group 2
  } elseif { [string match *_flop $name] } {
    set group 1
  } else {
    set group 0
  }
  select -type Inst -name $name -highlight $group
  dict incr counts $group
}
puts "eco3_image: [dict get $counts 0] spare gates, [dict get $counts 1] spare flip-flops and\
  [dict get $counts 2] ties highlighted"
if { [dict get $counts 0] == 0 || [dict get $counts 1] == 0 } {
  error "eco3_image: no spare cell in $::env(DEF_FILE)"
}

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_FILE)]
