# Bin loop setup margin at SS

source [file join [file dirname [info script]] read_layout.tcl]

set limit_ps 30.0
set def_file $::env(DEF_FILE)
set spef_file [expr { [info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "" }]
set work_dir [expr { [info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "." }]

# Load the routed layout at the slow corner
# A placement estimate would say nothing about the routed loop, so an unrouted layout fails here.
read_layout $def_file
read_timing SS $def_file $spef_file 0 $work_dir

# Collect the loop's endpoints
set ends [find_timing_paths -path_delay max -path_group bin_loop -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
puts "FIGURE bin_loop_endpoints [llength $ends]"
if { [llength $ends] == 0 } {
  puts "FAIL bin_loop_setup_slack_ps: the path group bin_loop has no timed endpoint"
  exit 1
}

# Find the worst one
set worst [lindex $ends 0]
foreach end $ends {
  if { [get_property $end slack] < [get_property $worst slack] } {
    set worst $end
  }
}
set slack [get_property $worst slack]
puts "worst: [get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
report_checks -path_delay max -path_group bin_loop -format full_clock_expanded -digits 1
puts [format "FIGURE bin_loop_setup_slack_ps %.1f" $slack]

# Judge it
if { $slack >= $limit_ps } {
  puts [format "PASS bin_loop_setup_slack_ps: %.1f ps at SS (at least %.0f)" $slack $limit_ps]
} else {
  puts [format "FAIL bin_loop_setup_slack_ps: %.1f ps at SS (at least %.0f)" $slack $limit_ps]
  exit 1
}
