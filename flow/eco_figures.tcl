# Timing figures of a routed layout

# Margins in ps for the repair
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set bin_loop_margin [expr { $setup_margin + $::env(ECO_BIN_LOOP_MARGIN) }]

# Extract the routed nets and give each corner the result
proc read_routed_parasitics { spef_file } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

# Endpoints with slack at or under a margin, over every group and corner unless narrowed
proc ends_under { side margin args } {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 {*}$args] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return [llength [lsort -unique $ends]]
}

# Worst slack, and total and count of the failing ends, at a corner
proc worst_and_total { side corner args } {
  set worst [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack {*}$args]
  set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
  set total 0.0
  foreach path $failing {
    set total [expr { $total + [get_property $path slack] }]
  }
  if { [llength $worst] == 0 } {
    error "${::eco_prefix}: no $side path is timed at $corner"
  }
  return [format "wns %.1f tns %.1f (%d)" [get_property [lindex $worst 0] slack] $total [llength $failing]]
}

# Print the figures of a stage, and return the count of ends and pins to repair
# Every line starts with the ECO's own prefix, which its script sets in eco_prefix.
proc eco_figures { stage } {
  global setup_margin hold_margin bin_loop_margin eco_prefix
  slack_figures ${eco_prefix}_$stage
  set misses [dict create \
    setup [ends_under max $setup_margin] \
    hold [ends_under min $hold_margin] \
    bin_loop [ends_under max $bin_loop_margin -path_group bin_loop -scenes slow] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts [format "%s: %-6s SS setup %s, FF hold %s, bin_loop SS setup %s" $eco_prefix $stage \
    [worst_and_total max slow] [worst_and_total min fast] [worst_and_total max slow -path_group bin_loop]]
  puts [format "%s: %-6s ends under margin: setup %d (%.1f ps), hold %d (%.1f ps), bin_loop %d (%.1f ps at SS)" \
    $eco_prefix $stage [dict get $misses setup] $setup_margin [dict get $misses hold] $hold_margin \
    [dict get $misses bin_loop] $bin_loop_margin]
  puts [format "%s: %-6s limit violations: slew %d, capacitance %d, fanout %d" $eco_prefix $stage \
    [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout]]
  return $misses
}

# Pins of a net, as instance/pin names
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# Wire encoding of each wired net
proc wire_signatures { } {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set codes {}
    for { set index 0 } { $index < [$wire length] } { incr index } {
      lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    dict set signatures [$net getName] $codes
  }
  return $signatures
}
