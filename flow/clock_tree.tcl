# Clock tree helpers

# Midpoint of the early and late arrival of the rising clock edge at a pin, in ps
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    error "clock_arrival: no rising clock edge reaches [get_full_name $pin] at $corner"
  }
  return [expr { ($early + $late) / 2.0 }]
}

proc mean_arrival { pins corner } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [clock_arrival $pin $corner] }]
  }
  return [expr { $sum / [llength $pins] }]
}

# Clock pins of the registers of a clock
# Macros and clock gates are left out, as the port budgets leave them out.
proc register_clock_pins { clock } {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if { [get_property $cell is_macro] || [get_property $cell is_memory]
         || [get_property $cell is_clock_gate] } {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Clock pins of the registers that ports feed or that feed ports, by clock
proc port_register_pins { } {
  set found [dict create]
  set ends [concat \
    [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] \
    [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]]
  foreach end $ends {
    foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
      if { [get_property $point is_port] } {
        continue
      }
      set cell [get_property $point instance]
      if { ![get_property $cell is_sequential] || [get_property $cell is_macro] } {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if { $clock_pin eq "" } {
        continue
      }
      foreach clock [get_property $clock_pin clocks] {
        dict set found [get_name $clock] [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  return [dict map {clock pins} $found { dict values $pins }]
}

# Clock cells in the threshold flavour of the tree's own buffers
# A macro's lead and the match of the two trees are tuned at the fast corner. Cells
# of another flavour in those paths would scale otherwise than the tree at SS.
proc tree_cell { base } {
  if { ![regexp {_([A-Z]+)$} [lindex $::env(CTS_BUF_LIST) 0] -> flavor] } {
    error "tree_cell: no flavour in CTS_BUF_LIST $::env(CTS_BUF_LIST)"
  }
  return ${base}_ASAP7_75t_$flavor
}

proc is_tree_buffer { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Nets of a clock tree below a net, through buffers only
proc tree_nets { source } {
  set nets {}
  set todo [list $source]
  while { [llength $todo] } {
    set todo [lassign $todo net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [is_tree_buffer $inst] } {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Net at the top of the buffers above a net: the clock port's net or a clock gate's output
proc tree_source { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![is_tree_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc location_of { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr { 0.5 * ([$box xMin] + [$box xMax]) / $dbu }] \
    [expr { 0.5 * ([$box yMin] + [$box yMax]) / $dbu }]]
}

proc centroid { iterms } {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [location_of $iterm] pin_x pin_y
    set x [expr { $x + $pin_x }]
    set y [expr { $y + $pin_y }]
  }
  set count [llength $iterms]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Take a buffer back out, leaving its loads on its input net
proc drop_buffer { inst } {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  return $loads
}

# Repeater places every step um along an L from one point to another
# Of the two L shapes, the first whose places all lie clear of the macros is taken,
# since the repeaters need rows. Each detour offset adds a route that runs down a
# channel that far west of the target, for a target with macros on both L shapes.
# Empty if no route is clear.
proc repeater_path { from to step { detours {} } } {
  lassign $from x1 y1
  lassign $to x2 y2
  set routes [list [list $from [list $x2 $y1] $to] [list $from [list $x1 $y2] $to]]
  foreach offset $detours {
    set channel [expr { $x2 - $offset }]
    lappend routes [list $from [list $channel $y1] [list $channel $y2] $to]
  }
  foreach route $routes {
    set places {}
    set walked 0.0
    set next 0.0
    foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
      lassign $a ax ay
      lassign $b bx by
      set length [expr { abs($bx - $ax) + abs($by - $ay) }]
      while { $next <= $walked + $length } {
        set share [expr { $length > 0 ? ($next - $walked) / $length : 0 }]
        lappend places [list [expr { $ax + $share * ($bx - $ax) }] [expr { $ay + $share * ($by - $ay) }]]
        set next [expr { $next + $step }]
      }
      set walked [expr { $walked + $length }]
    }
    if { [places_clear $places] } {
      return $places
    }
  }
  return {}
}

proc places_clear { places } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach place $places {
      lassign $place x y
      if { $x > [$box xMin] / $dbu && $x < [$box xMax] / $dbu &&
           $y > [$box yMin] / $dbu && $y < [$box yMax] / $dbu } {
        return 0
      }
    }
  }
  return 1
}

# Delay loads by buffers in front of them, one at a time, while the measured pins are
# early by more than the tolerance. Each step takes the buffer size that comes nearest
# the target, and the delay ends when no size comes nearer.
proc delay_loads { name loads measured target tolerance corner } {
  set block [ord::get_db_block]
  set load_pins [lmap load $loads { sta_pin $load }]
  set arrival [mean_arrival $measured $corner]
  set steps 0
  while { $arrival < $target - $tolerance && $steps < 8 } {
    set best ""
    foreach cell [lmap base {BUFx16f BUFx8 BUFx4f BUFx2} { tree_cell $base }] {
      set step [insert_buffer -buffer_cell $cell -load_pins $load_pins -location [centroid $loads] \
        -buffer_name ${name}_delay -net_name ${name}_delay]
      estimate_parasitics -placement
      set next [mean_arrival $measured $corner]
      drop_buffer [$block findInst [get_full_name $step]]
      if { $best eq "" || abs($next - $target) < abs([lindex $best 1] - $target) } {
        set best [list $cell $next]
      }
    }
    lassign $best cell next
    if { abs($next - $target) >= abs($arrival - $target) } {
      break
    }
    insert_buffer -buffer_cell $cell -load_pins $load_pins -location [centroid $loads] \
      -buffer_name ${name}_delay -net_name ${name}_delay
    set arrival $next
    incr steps
  }
  estimate_parasitics -placement
  return [list $arrival $steps]
}

# Hang loads on the tree net that brings their clock nearest a target
# Candidate nets lie below source and are tried latest first. On each, the loads take
# the clock from repeaters that run from beside the net's driver, so that the net keeps
# its load, or, within 25 um of the driver, directly (unless they need a buffer of
# their own) or from a buffer beside them. The first way that is not late by more
# than the tolerance is kept, and buffers go in front of the loads while they are
# early by more than it.
proc hang_on_tree { name loads measured source target tolerance corner own_buffer } {
  set block [ord::get_db_block]
  set step [expr { [info exists ::env(MACRO_CLOCK_STEP)] ? $::env(MACRO_CLOCK_STEP) : 80.0 }]
  set detours [expr { [info exists ::env(MACRO_CLOCK_DETOURS)] ? $::env(MACRO_CLOCK_DETOURS) : {} }]
  set own_nets {}
  foreach load $loads {
    if { [is_tree_buffer [$load getInst]] } {
      lappend own_nets [[[$load getInst] findITerm Y] getNet]
    }
  }
  set candidates {}
  foreach net [tree_nets $source] {
    set driver [net_driver $net]
    set net_loads {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        lappend net_loads $iterm
      }
    }
    if { $net in $own_nets || ![llength [registers_below $net_loads 1]] } {
      continue
    }
    if { $driver ne "NULL" } {
      lappend candidates [list [clock_arrival [sta_pin $driver] $corner] $net $driver]
      continue
    }

    # Take the clock port's own net last, where the tree's nets are all too late
    set port [lindex [$net getBTerms] 0]
    if { $port ne "" && [$port getIoType] eq "INPUT" } {
      lappend candidates [list 0.0 $net $port]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]

  set load_pins [lmap load $loads { sta_pin $load }]
  set first_nets [lmap load $loads { $load getNet }]
  set to [centroid $loads]
  set closest ""
  foreach candidate $candidates {
    lassign $candidate driver_arrival net driver
    if { $driver_arrival > $target } {
      continue
    }
    lassign [location_of $driver] driver_x driver_y
    lassign $to to_x to_y
    set ways {}
    if { abs($to_x - $driver_x) + abs($to_y - $driver_y) < 25 } {
      set ways [expr { $own_buffer ? [list [list $to]] : [list {} [list $to]] }]
    }
    set chain [repeater_path [location_of $driver] $to $step $detours]
    if { $chain ne "" } {
      lassign [lindex $chain end] last_x last_y
      if { abs($to_x - $last_x) + abs($to_y - $last_y) > 10 } {
        lappend chain $to
      }
      lappend ways $chain
    }
    foreach places $ways {
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
      set added {}
      foreach place $places {
        lappend added [insert_buffer -buffer_cell [tree_cell BUFx16f] -load_pins $load_pins \
          -location $place -buffer_name ${name}_clock -net_name ${name}_clock]
      }
      estimate_parasitics -placement
      set arrival [mean_arrival $measured $corner]
      if { $closest eq "" || $arrival < [lindex $closest 0] } {
        set closest [list $arrival [$net getName] [llength $places]]
      }
      if { $arrival <= $target + $tolerance } {
        lassign [delay_loads $name $loads $measured $target $tolerance $corner] arrival steps
        return [list $net $arrival [expr { $steps + [llength $added] }]]
      }
      foreach inst [lreverse $added] {
        drop_buffer [$block findInst [get_full_name $inst]]
      }
    }
  }

  # Report the nearest miss
  if { $closest ne "" } {
    lassign $closest arrival net_name buffers
    puts [format "cts: %s reached %.1f ps at best, below %s with %d buffers, against a target of %.1f" \
      $name $arrival $net_name $buffers $target]
  }

  # Put the loads back where they were
  foreach load $loads first_net $first_nets {
    $load disconnect
    if { $first_net ne "NULL" } {
      $load connect $first_net
    }
  }
  estimate_parasitics -placement
  return ""
}

# Register clock pins below the given loads of a clock net, at most limit of them
proc registers_below { iterms limit } {
  set pins {}
  set todo $iterms
  while { [llength $todo] && [llength $pins] < $limit } {
    set todo [lassign $todo iterm]
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [is_tree_buffer $inst] } {
      set net [[$inst findITerm Y] getNet]
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm GCLK] getNet]
    } else {
      lappend pins [sta_pin $iterm]
      continue
    }
    foreach load [$net getITerms] {
      if { ![$load isOutputSignal] } {
        lappend todo $load
      }
    }
  }
  return $pins
}

# Clock pins of the registers whose outputs reach a macro's inputs
proc macro_launch_pins { inst } {
  set found {}
  set seen [dict create]
  set todo {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend todo [list $net 0]
    }
  }
  while { [llength $todo] } {
    set todo [lassign $todo item]
    lassign $item net depth
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    set driver [net_driver $net]
    if { $driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    set cell [$driver getInst]
    set clock [$cell findITerm CLK]
    if { $clock ne "NULL" } {
      lappend found [get_full_name [sta_pin $clock]]
      continue
    }
    if { $depth >= 8 } {
      continue
    }
    foreach input [$cell getITerms] {
      set net [$input getNet]
      if { [$input isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend todo [list $net [expr { $depth + 1 }]]
      }
    }
  }
  return [get_pins [lsort -unique $found]]
}

proc macro_clock_iterms { inst } {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if { [string match *clk [[$iterm getMTerm] getName]] } {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Buffers of the clock trees, from the clock ports through buffers and clock gates
proc clock_tree_buffers { } {
  set block [ord::get_db_block]
  set buffers {}
  set todo {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend todo [$block findNet [get_full_name $port]]
    }
  }
  while { [llength $todo] } {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        continue
      }
      if { [is_tree_buffer $inst] } {
        lappend buffers $inst
        lappend todo [[$inst findITerm Y] getNet]
      } elseif { [string match ICG* [[$inst getMaster] getName]] } {
        lappend todo [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $buffers
}
