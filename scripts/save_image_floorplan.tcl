# Floorplan picture of a layout

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] layout_view.tcl]
require_env DEF_FILE IMAGE_FILE IMAGE_WIDTH
read_layout $::env(DEF_FILE)
set block [ord::get_db_block]

# Draw the signal wires faintly on M2 and M3 only
show_cells
gui::set_display_controls "Nets/Signal" visible true
foreach layer {M2 M3} {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color "#b4b4b42c"
}

# Highlight the clock nets
# A placed layout has no tree yet, so with IMAGE_STAGE=placed they are left out.
set placed [expr { [info exists ::env(IMAGE_STAGE)] && $::env(IMAGE_STAGE) eq "placed" }]
set clock_nets 0
foreach net [$block getNets] {
  if { !$placed && [$net getSigType] eq "CLOCK" } {
    gui::highlight_net [$net getName] 1
    incr clock_nets
  }
}

# Highlight the lane and sample bus registers
set lane_registers [select -type Inst -name "g_lane*" -highlight 2]
set sample_registers [select -type Inst -name "u_sample_pipe*" -highlight 3]
set die [$block getDieArea]
set area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]]
set macros [label_macros 22 $area]
puts "floorplan image: $macros macros, $clock_nets clock nets, $lane_registers lane registers,\
  $sample_registers sample bus registers"
if { $macros == 0 || (!$placed && $clock_nets == 0) || $lane_registers == 0 || $sample_registers == 0 } {
  error "floorplan image: a group to show is missing from $::env(DEF_FILE)"
}

save_image -area $area -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_FILE)]
puts "floorplan image: $::env(IMAGE_FILE)"
