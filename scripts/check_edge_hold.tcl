# Hold at the block's edge at FF

source [file join [file dirname [info script]] read_layout.tcl]

require_env DEF_FILE SPEF_FILE TIMING RESULT_FILE
set def_file $::env(DEF_FILE)
set spef_file $::env(SPEF_FILE)
set timing $::env(TIMING)
set result_file $::env(RESULT_FILE)
set handshake_inputs {s_axi_arvalid s_axi_awvalid s_axi_wvalid s_axi_bready s_axi_rready}

proc progress { message } {
  puts "edge-hold: $message"
}

proc stop { message } {
  puts "FAIL edge-hold ($::timing): $message"
  exit 1
}

# Load the routed layout at FF with its parasitics
# The SPEF must be newer than the layout, so that one left from an earlier layout is never read.
if { ![file isfile $spef_file] || [file mtime $spef_file] <= [file mtime $def_file] } {
  stop "no SPEF $spef_file newer than $def_file"
}
read_layout $def_file
require_env BC_NLDM_LIB_FILES ADDITIONAL_LIBS FUNC_SDC
suppress_message STA 1212
foreach library [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_spef $spef_file
progress "parasitics read from $spef_file"

# Read the functional constraints on the built tree
# The input budgets count from the register nearest the mean clock arrival at FF, as in sign-off's FF run.
set ::clock_tree_built 1
read_sdc [file join $project_dir $::env(FUNC_SDC)]
set_propagated_clock [all_clocks]
progress "constraints $::env(FUNC_SDC)"
if { [sta::time_ui_sta 1] < 0.99e-12 || [sta::time_ui_sta 1] > 1.01e-12 } {
  stop "the time unit is [sta::time_ui_sta 1] s, not 1 ps"
}

# Set the timing of inputs that carry one signal
# The hooks hold the router's own setting, and each session runs one of the two timings.
if { [info exists ::env(TIMING_HOOKS)] && $::env(TIMING_HOOKS) ne "" } {
  source $::env(TIMING_HOOKS)
  progress "timing '$timing' from [file tail $::env(TIMING_HOOKS)]"
} else {
  progress "timing '$timing' with the timer's default"
}

# Find the worst hold path from one input
proc worst_hold { port } {
  set worst ""
  foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1] {
    if { $worst eq "" || [get_property $path slack] < [get_property $worst slack] } {
      set worst $path
    }
  }
  return $worst
}

# Measure the handshake inputs and every obs_* input
set rows {}
set worst_paths {}
foreach {group names} [list axi $handshake_inputs obs obs_*] {
  set ports [get_ports -quiet -filter "direction == input" $names]
  if { $group eq "axi" && [llength $ports] != [llength $handshake_inputs] } {
    stop "found [llength $ports] of the [llength $handshake_inputs] handshake inputs"
  }
  if { [llength $ports] == 0 } {
    stop "no input matches $names"
  }
  set group_worst ""
  foreach port $ports {
    set name [get_full_name $port]
    set path [worst_hold $port]
    if { $path eq "" } {
      stop "no timed hold path from $name"
    }
    set slack [get_property $path slack]
    lappend rows [list $timing $group $name [format %.2f $slack] [get_full_name [get_property $path endpoint]]]
    if { $group_worst eq "" || $slack < [get_property $group_worst slack] } {
      set group_worst $path
    }
  }
  dict set worst_paths $group $group_worst
  progress [format "%d %s inputs, worst hold slack %.2f ps at %s" [llength $ports] $group \
    [get_property $group_worst slack] [get_full_name [get_property $group_worst startpoint]]]
}

# Write the table
set stream [open $result_file w]
puts $stream "timing\tgroup\tport\thold_slack_ps\tendpoint"
foreach row $rows {
  puts $stream [join $row "\t"]
}
close $stream
progress "wrote [llength $rows] rows to $result_file"

# Report each group's worst path
dict for {group path} $worst_paths {
  set port [get_full_name [get_property $path startpoint]]
  report_checks -path_delay min -from [get_ports $port] -format full_clock_expanded -fields {slew cap} -digits 2
}
