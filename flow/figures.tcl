# Stage figures

source $::env(FLOW_DIR)/clock_tree.tcl

proc slack_figures { stage } {
  foreach corner $::env(CORNERS) {
    foreach group {core_clk axi_clk bin_loop} {
      set line [format "%s: %-4s %-8s" $stage $corner $group]
      foreach {check side} {setup max hold min} {
        set worst [find_timing_paths -path_group $group -scenes $corner -path_delay $side]
        set failing [find_timing_paths -path_group $group -scenes $corner -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set total 0.0
        foreach end $failing {
          set total [expr { $total + [get_property $end slack] }]
        }
        set wns [expr { [llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none" }]
        append line [format "  %s wns %6s tns %8.1f (%d)" $check $wns $total [llength $failing]]
      }
      puts $line
    }
  }
}

proc clock_figures { stage } {
  set block [ord::get_db_block]
  set ports [port_register_pins]
  foreach clock {core_clk axi_clk} {
    set pins [register_clock_pins $clock]
    foreach corner $::env(CORNERS) {
      set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
      set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      set port_gap 0.0
      if { [dict exists $ports $clock] } {
        foreach pin [dict get $ports $clock] {
          set port_gap [expr { max($port_gap, abs([clock_arrival $pin $corner] - $mean)) }]
        }
      }
      puts [format "%s: %-4s %-8s latency mean %6.1f min %6.1f max %6.1f skew %5.1f ports within %5.1f of the mean" \
        $stage $corner $clock $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
        [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }] $port_gap]
    }
  }

  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set launch [macro_launch_pins $inst]
    set clock_pin [sta_pin [lindex [macro_clock_iterms $inst] 0]]
    set line [format "%s: macro %-30s" $stage [$inst getName]]
    foreach corner $::env(CORNERS) {
      set lead [expr { [mean_arrival $launch $corner] - [clock_arrival $clock_pin $corner] }]
      append line [format "  %s lead %5.1f" $corner $lead]
    }
    puts "$line ([llength $launch] launching registers)"
  }
}

proc cell_figures { stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set buffers 0
  set inverters 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    if { [$master isBlock] || [$master getType] eq "CORE_WELLTAP" } {
      continue
    }
    incr cells
    if { [regexp {^(BUF|HB)} [$master getName]] } {
      incr buffers
    } elseif { [regexp {^(INV|CKINV)} [$master getName]] } {
      incr inverters
    }
  }
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
  puts [format "%s: %d cells, %d buffers (%d in clock trees), %d inverters, utilization %.1f%%" \
    $stage $cells $buffers [llength [clock_tree_buffers]] $inverters [expr { 100.0 * $area / $core_area }]]
}

# Buffer tree of scan_en, and the slowest edge at a scan enable pin
proc scan_enable_figures { stage } {
  set block [ord::get_db_block]
  set buffers 0
  set largest 0
  set slowest 0.0
  set todo [list [$block findNet scan_en]]
  while { [llength $todo] } {
    set todo [lassign $todo net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
        incr buffers
        lappend todo [[$inst findITerm Y] getNet]
      } else {
        set slew [get_property [sta_pin $iterm] slew_max]
        set slowest [expr { max($slowest, $slew) }]
      }
    }
    set largest [expr { max($largest, $fanout) }]
  }
  puts [format "%s: scan_en tree of %d buffers and inverters, fanout at most %d, slowest edge %.1f ps" \
    $stage $buffers $largest $slowest]
}

proc report_figures { stage } {
  slack_figures $stage
  clock_figures $stage
  scan_enable_figures $stage
  cell_figures $stage
}
