# Timing report of a saved stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
estimate_parasitics -placement

# Report the worst setup path of each group at each corner
foreach corner {slow fast} {
  puts "== corner $corner"
  foreach group {core_clk axi_clk bin_loop} {
    puts "-- group $group"
    report_checks -path_delay max -corner $corner -path_group $group -format full_clock_expanded \
      -fields {fanout} -digits 1
  }
}

# Report hold at the fast corner
puts "== hold"
report_checks -path_delay min -corner fast -digits 1

# Report the totals over both corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
