# Clock insertion delay and macro clock lead

source [file join [file dirname [info script]] read_layout.tcl]

set min_lead_ps 25.0
set designed_lead_ps 40.0
set corner [expr { [info exists ::env(CORNER)] ? $::env(CORNER) : "FF" }]
set def_file $::env(DEF_FILE)
set spef_file [expr { [info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : "" }]
set work_dir [expr { [info exists ::env(WORK_DIR)] ? $::env(WORK_DIR) : "." }]
set allow_estimate [expr { [info exists ::env(ALLOW_ESTIMATE)] && $::env(ALLOW_ESTIMATE) }]

read_layout $def_file
read_timing $corner $def_file $spef_file $allow_estimate $work_dir

# Take the latency of a rising clock edge at a pin, midway between the early and the late arrival
# The derates split every arrival into an early and a late one, and the middle is the tree without them.
# A pin that no clock reaches has infinite arrivals.
proc latency { pin } {
  if { [get_property $pin clocks] eq "" } {
    return ""
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach time [list $early $late] {
    if { ![string is double -strict $time] || abs($time) > 1e9 } {
      return ""
    }
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Give the least, the mean and the largest value
proc stats { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr { $sum + $value }]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr { $sum / [llength $values] }] \
    [tcl::mathfunc::max {*}$values]]
}

# Count and print a miss
set failures 0
proc fail { message } {
  global failures
  incr failures
  puts "fail: $message"
}

# Measure the insertion delay at each clock's registers
# Only edge-triggered flip-flops count, so the clock gates and the macros are left out here.
foreach clock {core_clk axi_clk} {
  set times {}
  set unclocked 0
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set time [latency $pin]
    if { $time eq "" } {
      incr unclocked
      continue
    }
    set register_latency([get_full_name $pin]) $time
    lappend times $time
  }
  if { $times eq "" } {
    fail "$clock reaches no register"
    continue
  }
  if { $unclocked > 0 } {
    fail "$unclocked registers of $clock have no rising clock arrival"
  }
  lassign [stats $times] low mean high
  set clock_mean($clock) $mean
  puts [format "FIGURE insertion_%s_%s_ps %.1f" $clock $corner $mean]
  puts [format "%s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps" \
    $clock [llength $times] $low $high $mean]
}

# Measure the lead of each macro's clock over the registers that feed it
# Hold at a macro input needs the macro clock to come at least 25 ps before the flip-flop that launches
# the data, so the smallest lead over the feeding flip-flops is judged. The mean lead is reported against
# the 40 ps of the design.
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  set name [$inst getName]
  set cell [get_cells $name]
  set master [get_property $cell ref_name]

  set clock_pins {}
  set data_pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set library_pin [get_lib_pins $master/[get_property $pin lib_pin_name]]
    if { [get_property $library_pin is_clock] } {
      lappend clock_pins $pin
    } else {
      lappend data_pins $pin
    }
  }
  if { $clock_pins eq "" } {
    fail "$name has no clock pin in its Liberty"
    continue
  }

  # Collect the flip-flops that launch into the macro's inputs
  set feeding {}
  foreach start [get_fanin -to $data_pins -startpoints_only -flat] {
    set start_name [get_full_name $start]
    if { [info exists register_latency($start_name)] } {
      lappend feeding $register_latency($start_name)
    }
  }
  if { $feeding eq "" } {
    fail "no clocked flip-flop feeds $name"
    continue
  }
  lassign [stats $feeding] first_register mean_register last_register

  foreach pin $clock_pins {
    set pin_name [get_full_name $pin]
    set macro_time [latency $pin]
    if { $macro_time eq "" } {
      fail "$pin_name has no clock"
      continue
    }
    set lead [expr { $mean_register - $macro_time }]
    set least [expr { $first_register - $macro_time }]
    puts [format "FIGURE macro_lead_%s_%s_ps %.1f" [string map {. _ / _} $pin_name] $corner $lead]
    puts [format "%s: clock at %.1f ps, %d feeding flip-flops at %.1f to %.1f ps, lead %.1f ps (designed %.0f), least %.1f ps" \
      $pin_name $macro_time [llength $feeding] $first_register $last_register $lead $designed_lead_ps $least]
    if { $least < $min_lead_ps } {
      fail [format "%s leads its earliest feeding flip-flop by %.1f ps (at least %.0f)" $pin_name $least $min_lead_ps]
    }
  }
}
if { $macros == 0 } {
  fail "the layout has no macro"
}

# Judge it
if { $failures == 0 } {
  puts "PASS macro_clock_lead_ps: every macro clock leads its feeding flip-flops by $min_lead_ps ps or more at $corner"
} else {
  puts "FAIL macro_clock_lead_ps: $failures failures at $corner"
  exit 1
}
