# Picture of the ECO's new cells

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

# Highlight the new gates and the new registers
set gates [select -type Inst -name "eco1_*" -highlight 0]
set registers 0
foreach pattern {u_register_file.error_info* u_register_file.is_error_info* u_capture.error_*} {
  incr registers [select -type Inst -name $pattern -highlight 1]
}
puts "eco_image: $gates new gates and $registers new registers highlighted"
if { $gates == 0 || $registers == 0 } {
  error "eco_image: no new cell found in $::env(DEF_FILE)"
}

set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_FILE)]
