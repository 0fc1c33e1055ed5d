# Display settings for layout pictures

set macro_labels {
  u_ref.u_macro REF
  u_obs.u_macro OBS
  u_obs_bin.u_macro OBS_BIN
  u_res.u_macro RES
  u_table_apply.u_table.u_macro TABLE
  u_bin.u_xre.u_macro BIN_XRE
  u_bin.u_xim.u_macro BIN_XIM
  u_bin.u_energy.u_macro BIN_EN
}

# Show cell outlines and filled macros only
# Filler, tap and edge cells are hidden because they cover every free site. The macros are filled by their M1
# obstruction.
proc show_cells {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/M1" visible true
  gui::set_display_controls "Layers/M1" color "#2e3a5cff"
}

# Name every macro at the centre of its part inside the area (x0 y0 x1 y1 in um)
proc label_macros { size area } {
  global macro_labels
  lassign $area x0 y0 x1 y1
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set left [expr { max([ord::dbu_to_microns [$box xMin]], $x0) }]
    set right [expr { min([ord::dbu_to_microns [$box xMax]], $x1) }]
    set bottom [expr { max([ord::dbu_to_microns [$box yMin]], $y0) }]
    set top [expr { min([ord::dbu_to_microns [$box yMax]], $y1) }]
    if { $left >= $right || $bottom >= $top } {
      continue
    }
    set name [$inst getName]
    set text [expr { [dict exists $macro_labels $name] ? [dict get $macro_labels $name] : $name }]
    add_label -position [list [expr { ($left + $right) / 2 }] [expr { ($bottom + $top) / 2 }]] -color white \
      -size $size $text
    incr count
  }
  return $count
}

# Return the instances that drive clock nets
proc clock_buffers {} {
  set buffers {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend buffers [[$iterm getInst] getName]
      }
    }
  }
  return [lsort -unique $buffers]
}
