# Core aspect ratio of a layout

source [file join [file dirname [info script]] read_layout.tcl]

set planned 1.3
set tolerance 0.05
read_layout $::env(DEF_FILE)
set block [ord::get_db_block]

# Measure the core
set core [$block getCoreArea]
set width [microns [$core dx]]
set height [microns [$core dy]]
if { $width <= 0 || $height <= 0 } {
  puts "FAIL aspect_ratio: the layout has no core"
  exit 1
}
set aspect [expr { $width / $height }]
puts [format "core %.3f x %.3f um, west to east by south to north" $width $height]
puts [format "FIGURE aspect_ratio %.3f" $aspect]

# Judge it against the plan, long along the bus
if { abs($aspect - $planned) <= $tolerance } {
  puts [format "PASS aspect_ratio: %.3f, long along the bus (planned about %.1f:1)" $aspect $planned]
} else {
  puts [format "FAIL aspect_ratio: %.3f against about %.1f:1, long along the bus" $aspect $planned]
  exit 1
}
