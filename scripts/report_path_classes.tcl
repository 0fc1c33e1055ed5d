# Worst paths of a routed layout by class

source [file join [file dirname [info script]] read_layout.tcl]

require_env DEF_FILE CORNER RESULT_FILE
set def_file $::env(DEF_FILE)
set corner $::env(CORNER)
set spef_file [expr { [info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "" }]
set work_dir [expr { [info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "." }]
set side [expr { $corner eq "FF" ? "min" : "max" }]

read_layout $def_file
read_timing $corner $def_file $spef_file 0 $work_dir

# Name the pins of each class
proc macro_pins { pattern direction } {
  set pins {}
  foreach inst [get_cells -quiet $pattern] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == $direction"] {
      if { [get_property $pin is_clock] } {
        continue
      }
      lappend pins $pin
    }
  }
  return $pins
}

set capture {u_ref.u_macro u_obs.u_macro u_obs_bin.u_macro u_res.u_macro}
set others {u_bin.u_xre.u_macro u_bin.u_xim.u_macro u_bin.u_energy.u_macro u_table_apply.u_table.u_macro}
set classes [list \
  "capture memory read data" [list -from [get_cells $capture]] \
  "capture memory inputs" [list -to [macro_pins $capture input]] \
  "regfile and TABLE read data" [list -from [get_cells $others]] \
  "regfile and TABLE inputs" [list -to [macro_pins $others input]] \
  "tx_in inputs" [list -from [get_ports tx_in_*]] \
  "obs inputs" [list -from [get_ports obs_*]] \
  "AXI inputs" [list -from [get_ports -filter "direction == input" s_axi_*]] \
  "tx_out outputs" [list -to [get_ports tx_out_*]] \
  "AXI outputs and irq" [list -to [get_ports -filter "direction == output" {s_axi_* irq}]] \
  "bin_loop" [list -path_group bin_loop] \
  "core_clk to axi_clk" [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] \
  "axi_clk to core_clk" [list -from [get_clocks axi_clk] -to [get_clocks core_clk]] \
  "core_clk, every path" [list -from [get_clocks core_clk] -to [get_clocks core_clk]] \
]

# Report the worst path of each
# A selection that spans path groups gives a path of each group, so the least slack among them is kept.
set stream [open $::env(RESULT_FILE) w]
puts $stream "corner\tcheck\tclass\tslack_ps\tstartpoint\tendpoint"
foreach {class selection} $classes {
  set paths [find_timing_paths -path_delay $side {*}$selection -group_path_count 1 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "class '$class' has no timed path at $corner"
  }
  set path [lindex $paths 0]
  foreach other $paths {
    if { [get_property $other slack] < [get_property $path slack] } {
      set path $other
    }
  }
  set row [list $corner [expr { $side eq "max" ? "setup" : "hold" }] $class \
    [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts $stream [join $row "\t"]
  puts "classes: [join $row {  }]"
}
close $stream
