# Failing setup paths at the 2.0 clock

# Read the slow corner's cells and the memories
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Read a routed database with its parasitics, a placed one with estimated wires and ideal clocks, or a
# synthesized netlist with ideal clocks and no wires
set odb [expr { [info exists ::env(SURVEY_ODB)] ? $::env(SURVEY_ODB) : "" }]
set spef [expr { [info exists ::env(SURVEY_SPEF)] ? $::env(SURVEY_SPEF) : "" }]
if { $odb ne "" && $spef eq "" } {
  read_db $::env(SURVEY_ODB)
  read_sdc $::env(SURVEY_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "survey: $::env(SURVEY_ODB), placement estimate, ideal clocks"
} elseif { $odb ne "" } {
  read_db $::env(SURVEY_ODB)
  read_spef $::env(SURVEY_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(SURVEY_SDC)
  set_propagated_clock [all_clocks]

  # Read the parasitics again, since the constraints set the port loads after the first read
  read_spef $::env(SURVEY_SPEF)
  puts "survey: $::env(SURVEY_ODB) with $::env(SURVEY_SPEF), propagated clocks"
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(SURVEY_NETLIST)
  link_design dpd_adapt
  read_sdc $::env(SURVEY_SDC)
  puts "survey: $::env(SURVEY_NETLIST), ideal clocks, no wires"
}

# Report each group's worst path
foreach group {core_clk axi_clk bin_loop} {
  report_checks -path_delay max -path_group $group -format full_clock_expanded -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1

# List every failing endpoint with its worst path's startpoint
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
set out [open $::env(SURVEY_OUT) w]
puts $out "slack_ps\tstartpoint\tendpoint"
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out "[format %.1f [get_property $path slack]]\t$start\t$end"
}
close $out
puts "survey: [llength $paths] failing endpoints written to $::env(SURVEY_OUT)"
