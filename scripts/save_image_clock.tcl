# Clock tree picture around one macro

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] layout_view.tcl]
require_env DEF_FILE IMAGE_FILE IMAGE_WIDTH IMAGE_MACRO
read_layout $::env(DEF_FILE)
set block [ord::get_db_block]

# Find the macro's clock pin
set macro [$block findInst $::env(IMAGE_MACRO)]
if { $macro eq "NULL" } {
  error "clock image: no instance $::env(IMAGE_MACRO) in $::env(DEF_FILE)"
}
set clock_pin NULL
foreach iterm [$macro getITerms] {
  if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
    set clock_pin $iterm
  }
}
if { $clock_pin eq "NULL" } {
  error "clock image: $::env(IMAGE_MACRO) has no pin on a clock net"
}
set pin_box [$clock_pin getBBox]
set xs [list [$pin_box xMin] [$pin_box xMax]]
set ys [list [$pin_box yMin] [$pin_box yMax]]

# Walk from the pin back to the clock port
set path_nets {}
set path_buffers {}
set port ""
set net [$clock_pin getNet]
while { $port eq "" } {
  if { [llength $path_nets] > 40 } {
    error "clock image: no clock port within 40 stages of $::env(IMAGE_MACRO)"
  }
  lappend path_nets [$net getName]
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "NULL" } {
    set bterms [$net getBTerms]
    if { [llength $bterms] != 1 } {
      error "clock image: net [$net getName] has neither a driving cell nor one port"
    }
    set port [[lindex $bterms 0] getName]
    set box [[lindex $bterms 0] getBBox]
    set port_box $box
  } else {
    set buffer [$driver getInst]
    lappend path_buffers [$buffer getName]
    set box [$buffer getBBox]
    set net NULL
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set net [$iterm getNet]
      }
    }
    if { $net eq "NULL" } {
      error "clock image: [$buffer getName] has no clock input"
    }
  }
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
puts "clock image: $::env(IMAGE_MACRO) pin [[$clock_pin getMTerm] getName], [llength $path_buffers] buffers from\
  port $port: [join [lreverse $path_buffers] {, }]"

# Frame the path with a margin, at least a third as high as wide, inside the die
set margin 6.0
set x0 [expr { [microns [tcl::mathfunc::min {*}$xs]] - $margin }]
set x1 [expr { [microns [tcl::mathfunc::max {*}$xs]] + $margin }]
set y0 [expr { [microns [tcl::mathfunc::min {*}$ys]] - $margin }]
set y1 [expr { [microns [tcl::mathfunc::max {*}$ys]] + $margin }]
set grow [expr { ($x1 - $x0) / 3.0 - ($y1 - $y0) }]
if { $grow > 0 } {
  set y0 [expr { $y0 - $grow / 2.0 }]
  set y1 [expr { $y1 + $grow / 2.0 }]
}
set die [$block getDieArea]
set die_x [microns [$die xMax]]
set die_y [microns [$die yMax]]
if { $y1 > $die_y } {
  set y0 [expr { $y0 - ($y1 - $die_y) }]
  set y1 $die_y
}
if { $y0 < 0 } {
  set y1 [expr { min($y1 - $y0, $die_y) }]
  set y0 0.0
}
set x0 [expr { max($x0, 0.0) }]
set x1 [expr { min($x1, $die_x) }]
puts [format "clock image: area %.2f %.2f %.2f %.2f um" $x0 $y0 $x1 $y1]

# Highlight the macro's clock path, then the rest of the clock tree
show_cells
gui::set_display_controls "Layers/M1" color "#1c2438ff"
foreach name $path_nets {
  gui::highlight_net $name 1
}
foreach name $path_buffers {
  gui::highlight_inst $name 1
}
set other_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && [lsearch -exact $path_nets [$net getName]] < 0 } {
    gui::highlight_net [$net getName] 6
    incr other_nets
  }
}
set other_buffers 0
foreach name [clock_buffers] {
  if { [lsearch -exact $path_buffers $name] < 0 } {
    gui::highlight_inst $name 2
    incr other_buffers
  }
}
puts "clock image: $other_nets other clock nets and $other_buffers other clock buffers highlighted"

# Name the macros, the clock pin and the port
set area [list $x0 $y0 $x1 $y1]
label_macros 13 $area
set pin_x [microns [$pin_box xMax]]
set pin_y [microns [$pin_box yMin]]
add_label -position [list [expr { $pin_x + 0.6 }] [expr { $pin_y - 0.6 }]] -anchor "top left" -color yellow -size 11 \
  [[$clock_pin getMTerm] getName]
set port_x [microns [$port_box xMax]]
set port_y [microns [$port_box yMin]]
add_label -position [list [expr { $port_x + 0.6 }] [expr { $port_y - 0.3 }]] -anchor "top left" -color yellow -size 11 \
  $port

save_image -area $area -width $::env(IMAGE_WIDTH) [file normalize $::env(IMAGE_FILE)]
puts "clock image: $::env(IMAGE_FILE)"
