# Shared steps of the views' read-back

set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

# Ports compared between the Liberty and the routed block, with their clocks
set timed_ports {
  tx_in_*  core_clk
  obs_*    core_clk
  tx_out_* core_clk
  s_axi_*  axi_clk
  irq      axi_clk
}

set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "fail: $message"
}

proc progress { message } {
  puts "read-back: $message"
}

# Stop on a missing flow variable
proc require_env { args } {
  foreach variable $args {
    if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
      puts "FAIL views read-back: $variable is not set"
      exit 1
    }
  }
}

# Stop on a missing or empty view
proc require_view { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    puts "FAIL views read-back: no view $path"
    exit 1
  }
  return $path
}

# Run one read and fail on any warning or error it prints
# The timer only warns about a clock, port or cell that a constraint names and the design lacks, so a
# read that prints nothing is the only clean one.
proc read_clean { what args } {
  utl::teeStringBegin
  set status [catch { uplevel 1 $args } message]
  set text [utl::teeStringEnd]
  set complaints [regexp -all -line -inline {^\[(?:WARNING|ERROR)[^\n]*} $text]
  if { $status != 0 } {
    fail "$what: $message"
  }
  foreach line [lsort -unique $complaints] {
    set count [llength [lsearch -all -exact $complaints $line]]
    fail "$what: $line[expr { $count > 1 ? " ($count times)" : "" }]"
  }
  if { $status == 0 && $complaints eq "" } {
    progress "$what read cleanly"
  }
}

# Read the kit's cells of one corner
proc read_corner_cells { corner } {
  global corner_libraries
  if { ![dict exists $corner_libraries $corner] } {
    puts "FAIL views read-back: unknown corner $corner (SS, TT or FF)"
    exit 1
  }
  set variable [dict get $corner_libraries $corner]
  require_env $variable
  suppress_message STA 1212
  foreach library $::env($variable) {
    read_liberty $library
  }
}

# Ports and their widths from a netlist's module header
proc netlist_ports { netlist module } {
  set stream [open $netlist]
  set text [read $stream 200000]
  close $stream
  set start [string first "module $module " $text]
  if { $start < 0 } {
    puts "FAIL views read-back: no module $module in $netlist"
    exit 1
  }
  set end [string length $text]
  if { [regexp -indices -start $start {\n\s*(wire|endmodule)\s} $text match] } {
    set end [lindex $match 0]
  }
  set header [string range $text $start $end]
  set ports {}
  foreach {line direction range name} [regexp -all -line -inline \
      {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $header] {
    lappend ports [list $name $direction $range]
  }
  if { $ports eq "" } {
    puts "FAIL views read-back: no port declarations in $netlist"
    exit 1
  }
  return $ports
}

# Split constraints into whole commands and keep those named
# A timing derate is kept only where it names no library cell.
proc sdc_commands { sdc names } {
  set stream [open $sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set kept {}
  set command ""
  foreach line $lines {
    append command $line "\n"
    if { ![info complete $command] || [string index $line end] eq "\\" } {
      continue
    }
    set name ""
    regexp {^\s*(\S+)} $command -> name
    if { $name in $names && !($name eq "set_timing_derate" && [string match *get_lib_cells* $command]) } {
      lappend kept $command
    }
    set command ""
  }
  return $kept
}

# Measure each compared port against its clock
# Every compared port gets a zero delay from its clock edge and no uncertainty is left, so the values are the
# block's own: for an input the setup and hold it needs at the pin, for an output the arrival there after the
# clock edge at the clock pin. Early and late values keep the derates of the constraints read. A port in
# unread is only listed. A port that no path reaches is listed as unread too where infer_unread is set, and
# fails otherwise.
proc measure_ports { unread infer_unread } {
  global timed_ports
  set clocks [lsort -unique [dict values $timed_ports]]
  foreach clock $clocks {
    if { [get_clocks -quiet $clock] eq "" } {
      fail "no clock $clock to measure the ports against"
      return {}
    }
  }
  foreach from $clocks {
    set_clock_uncertainty -setup 0 [get_clocks $from]
    set_clock_uncertainty -hold 0 [get_clocks $from]
    foreach to $clocks {
      set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup 0
      set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold 0
    }
  }

  # Give every port its zero delay
  set port_clock {}
  foreach {pattern clock} $timed_ports {
    set inputs [get_ports -quiet -filter "direction == input" $pattern]
    set outputs [get_ports -quiet -filter "direction == output" $pattern]
    if { $inputs eq "" && $outputs eq "" } {
      fail "no port matches $pattern"
      continue
    }
    if { $inputs ne "" } {
      set_input_delay 0 -clock [get_clocks $clock] $inputs
    }
    if { $outputs ne "" } {
      set_output_delay 0 -clock [get_clocks $clock] $outputs
    }
    foreach port [concat $inputs $outputs] {
      dict set port_clock [get_full_name $port] $clock
    }
  }

  # Read the slacks
  # A slack far beyond a period means that no path reaches the port.
  set values {}
  dict for {name clock} $port_clock {
    if { $name in $unread } {
      dict set values "$name unread" 0
      continue
    }
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    set input [expr { [get_property $port direction] eq "input" }]
    set found {}
    set untimed 0
    foreach edge {rise fall} {
      set late [get_property $port slack_max_$edge]
      set early [get_property $port slack_min_$edge]
      if { ![string is double -strict $late] || ![string is double -strict $early]
           || abs($late) > 1e6 || abs($early) > 1e6 } {
        incr untimed
        continue
      }
      if { $input } {
        dict set found "$name setup_$edge" [expr { $period - $late }]
        dict set found "$name hold_$edge" [expr { -$early }]
      } else {
        dict set found "$name late_$edge" [expr { $period - $late }]
        dict set found "$name early_$edge" $early
      }
    }
    if { $untimed == 2 && $infer_unread } {
      dict set values "$name unread" 0
    } elseif { $untimed == 2 } {
      fail "$name has no timed path against $clock"
    } elseif { $untimed == 1 } {
      fail "$name is timed against $clock on one edge only"
    } else {
      set values [dict merge $values $found]
    }
  }
  return $values
}

# Run commands taken from constraints, and fail on any that does not run
proc apply_commands { sdc commands } {
  foreach command $commands {
    if { [catch { uplevel #0 $command } message] } {
      fail "[file tail $sdc]: [string trim $command] does not run: $message"
    }
  }
}

# Values of one table file
proc read_table { path } {
  set values {}
  set stream [open [require_view $path]]
  foreach line [split [read $stream] "\n"] {
    if { [llength $line] == 0 } {
      continue
    }
    if { [llength $line] != 3 || ![string is double -strict [lindex $line 2]] } {
      fail "unreadable line in [file tail $path]: $line"
      continue
    }
    dict set values "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
  close $stream
  if { [dict size $values] == 0 } {
    fail "[file tail $path] holds no value"
  }
  return $values
}

proc write_table { path values } {
  set stream [open $path w]
  dict for {key value} $values {
    puts $stream [format "%s %.3f" $key $value]
  }
  close $stream
}

# Compare the Liberty's values with the routed block's, port group by port group
# Without a tolerance the differences are only printed. Only the first ten misses are printed.
proc compare_values { label view routed tolerance } {
  set groups {}
  set misses 0
  foreach key [lsort -unique [concat [dict keys $routed] [dict keys $view]]] {
    lassign $key name kind
    if { ![dict exists $view $key] } {
      fail "$name $kind: only the routed block has it"
      continue
    }
    if { ![dict exists $routed $key] } {
      fail "$name $kind: only the Liberty has it"
      continue
    }
    if { $kind eq "unread" } {
      continue
    }
    set difference [expr { [dict get $view $key] - [dict get $routed $key] }]
    foreach pattern [dict keys $::timed_ports] {
      if { [string match $pattern $name] } {
        break
      }
    }
    regsub {_(rise|fall)$} $kind {} check
    set group "$pattern $check"
    if { ![dict exists $groups $group] } {
      dict set groups $group [list 0 0.0 "" 1e9 -1e9]
    }
    lassign [dict get $groups $group] count worst worst_key low high
    incr count
    if { abs($difference) >= abs($worst) } {
      set worst $difference
      set worst_key "$name $kind"
    }
    set low [expr { min($low, [dict get $routed $key]) }]
    set high [expr { max($high, [dict get $routed $key]) }]
    dict set groups $group [list $count $worst $worst_key $low $high]
    if { $tolerance ne "" && abs($difference) > $tolerance } {
      incr misses
      if { $misses <= 10 } {
        fail [format "%s %s: Liberty %.1f ps, routed block %.1f ps, %+.1f ps" $name $kind \
          [dict get $view $key] [dict get $routed $key] $difference]
      } else {
        incr ::failures
      }
    }
  }
  if { $misses > 10 } {
    puts "fail: [expr { $misses - 10 }] more values beyond the tolerance"
  }

  # Print a line for each port group and check
  set largest 0.0
  puts [format "compare: %-7s %-9s %-6s %6s %17s %9s  %s" $label ports check values "routed (ps)" \
    "diff (ps)" "largest at"]
  foreach group [lsort [dict keys $groups]] {
    lassign $group pattern check
    lassign [dict get $groups $group] count worst worst_key low high
    puts [format "compare: %-7s %-9s %-6s %6d %8.1f..%-7.1f %+9.2f  %s" $label $pattern $check $count $low \
      $high $worst $worst_key]
    set largest [expr { max($largest, abs($worst)) }]
  }
  return $largest
}
