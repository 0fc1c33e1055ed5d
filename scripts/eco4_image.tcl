# Picture of the spares that release 1.4 uses and of its new nets

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Show the cells, and wires on M1 to M4 only
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach layer {M1 M2 M3 M4} {
  gui::set_display_controls "Layers/$layer" visible true
}

# Highlight the used spares in group 0, and the nets of the change in group 1
set used [split $::env(USED_SPARES) ","]
set xs {}
set ys {}
foreach name $used {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "eco4_image: no instance $name in $::env(DEF_FILE)"
  }
  select -type Inst -name $name -highlight 0
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set nets 0
foreach net [$block getNets] {
  if { [string match eco4_* [$net getName]] } {
    select -type Net -name [$net getName] -highlight 1
    incr nets
  }
}
puts "eco4_image: [llength $used] used spares and $nets new nets highlighted"
if { [llength $used] == 0 || $nets == 0 } {
  error "eco4_image: nothing to show"
}

# Frame the used spares with a margin
set margin [expr { 8 * [$block getDbUnitsPerMicron] }]
set area [list [ord::dbu_to_microns [expr { [tcl::mathfunc::min {*}$xs] - $margin }]] \
            [ord::dbu_to_microns [expr { [tcl::mathfunc::min {*}$ys] - $margin }]] \
            [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$xs] + $margin }]] \
            [ord::dbu_to_microns [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]]
save_image -area $area -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_FILE)]
