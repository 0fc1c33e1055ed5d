# Endpoint slacks of the 2.1 start

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/eco/eco2/common.tcl

# Read port budgets from the built tree, as sign-off does, where the constraints are the mode's own
if { [env_var_equals CORRELATE_TREE_BUILT 1] } {
  set ::clock_tree_built 1
}
load_design $::env(CORRELATE_ODB) $::env(CORRELATE_SDC)
set_propagated_clock [all_clocks]

# Read the given parasitics, or extract them as the ECO stage does
if { [env_var_exists_and_non_empty CORRELATE_SPEF] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CORRELATE_SPEF)
  }
} else {
  read_routed_parasitics $::env(OBJECTS_DIR)/correlate.spef
}

# Write the worst path to every endpoint, setup at the slow corner and hold at the fast one
set out [open $::env(CORRELATE_OUT) w]
puts $out "side\tcorner\tgroup\tendpoint\tstartpoint\tslack_ps"
foreach {side corner} {max slow min fast} {
  if { $corner ni $::env(CORNERS) } {
    continue
  }
  set count 0
  set seen [dict create]
  foreach group {bin_loop core_clk axi_clk {}} {
    set group_args [expr { $group eq "" ? {} : [list -path_group $group] }]
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 1e30 {*}$group_args] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if { [dict exists $seen $endpoint] } {
        continue
      }
      dict set seen $endpoint 1
      puts $out [join [list $side $corner [expr { $group eq "" ? "other" : $group }] $endpoint \
        [get_full_name [get_property $path startpoint]] [format %.2f [get_property $path slack]]] \t]
      incr count
    }
  }
  puts "correlate: $count $side ends at $corner"
}
close $out
