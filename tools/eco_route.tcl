# Router hooks of the metal-only ECO

# Route the given nets on M2 to M4 with the router's top layer at M4, then give the design its layers back
proc eco_route_low { nets drc_report } {
  foreach name $nets {
    set_net_routing -layers M2-M4 $name
  }
  detailed_route -no_timing -verbose 1 -top_routing_layer M4 -output_drc $drc_report
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Count the rule violations and the wiring faults (opens, dead ends) of the routed design
proc eco_route_faults { drc_report } {
  detailed_route -check_only -output_drc $drc_report
  set markers 0
  if { [file exists $drc_report] } {
    set report [open $drc_report]
    foreach line [split [read $report] \n] {
      if { [string match "violation type:*" $line] } {
        incr markers
      }
    }
    close $report
  }
  return [list $markers [check_wiring]]
}
