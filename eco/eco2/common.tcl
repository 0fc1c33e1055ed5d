# Procedures of the power recovery ECO

# Release settings
# A release names its files and log lines by its tag, 1.2's eco2 unless given.
set ::eco_tag [expr { [env_var_exists_and_non_empty RECOVERY_TAG] ? $::env(RECOVERY_TAG) : "eco2" }]

# Extract the routed nets and give each corner the result
# With RECOVERY_EXTRACTION = open the layout goes out as DEF to the open extractor that sign-off uses. The
# router's own extractor reads about 8% more wire capacitance on 2.0, so the stage read setup up to 9.7 ps
# lower than sign-off.
proc read_routed_parasitics { spef_file } {
  if { [env_var_equals RECOVERY_EXTRACTION open] } {
    set def_file [file rootname $spef_file].def
    write_def $def_file
    exec env DEF_FILE=$def_file SPEF_OUT=$spef_file openroad -no_splash -no_init -threads 4 -exit \
      $::env(PROJECT_DIR)/scripts/extract_views_spef.tcl > [file rootname $spef_file].log 2>@1
    puts "$::eco_tag: parasitics of [file tail $def_file] from the open extractor"
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

# Least lead of each memory's clock over its feeding flip-flops, by corner
proc macro_leads { } {
  set leads [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set launch [macro_launch_pins $inst]
    set clock_pin [sta_pin [lindex [macro_clock_iterms $inst] 0]]
    foreach corner $::env(CORNERS) {
      set macro_time [clock_arrival $clock_pin $corner]
      set least 1e9
      foreach pin $launch {
        set least [expr { min($least, [clock_arrival $pin $corner] - $macro_time) }]
      }
      dict set leads [$inst getName] $corner $least
    }
  }
  return $leads
}

# SLVT share over every cell but fill, taps and memories, as the own check counts it
proc slvt_share { stage } {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
      continue
    }
    incr cells
    if { [string match *_ASAP7_75t_SL $master] } {
      incr slvt
    }
  }
  puts [format "$::eco_tag: %-8s SLVT share %.2f%% (%d of %d cells)" $stage [expr { 100.0 * $slvt / $cells }] \
    $slvt $cells]
}

# Endpoints with slack at or under a margin
proc ends_under { side margin args } {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 1000000 \
    -endpoint_path_count 1 {*}$args] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  return [llength [lsort -unique $ends]]
}

proc worst_slack { side corner args } {
  set worst [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack {*}$args]
  if { [llength $worst] == 0 } {
    error "$::eco_tag: no $side path is timed at $corner"
  }
  return [get_property [lindex $worst 0] slack]
}

# Power by group at the slow corner
# Data nets switch at the timer's default activity here, and the clock nets at their clock's rate, so only
# the clock group is comparable with the workload's figure.
proc power_figures { stage } {
  with_output_to_variable text { report_power -scene slow -digits 4 }
  set found 0
  foreach line [split $text \n] {
    if { [regexp {^(Sequential|Combinational|Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group \
           internal switching leakage total] } {
      puts [format "$::eco_tag: %-8s power %-13s internal %7.3f switching %7.3f leakage %6.3f total %7.3f mW" \
        $stage $group [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }] \
        [expr { $total * 1e3 }]]
      incr found
    }
  }
  if { $found != 4 } {
    error "$::eco_tag: the power report has $found of its four group lines"
  }
}

# Print the timing and clock figures of a stage, and return the misses of the margins
proc eco_figures { stage } {
  global setup_margin hold_margin bin_loop_margin
  slack_figures ${::eco_tag}_$stage
  clock_figures ${::eco_tag}_$stage
  set misses [dict create \
    setup [ends_under max $setup_margin] \
    hold [ends_under min $hold_margin] \
    bin_loop [ends_under max $bin_loop_margin -path_group bin_loop -scenes slow] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  puts [format "$::eco_tag: %-8s SS setup %.1f, FF hold %.1f, bin_loop SS setup %.1f" $stage \
    [worst_slack max slow] [worst_slack min fast] [worst_slack max slow -path_group bin_loop]]
  puts [format "$::eco_tag: %-8s ends under margin: setup %d (%.1f ps), hold %d (%.1f ps), bin_loop %d (%.1f ps at SS)" \
    $stage [dict get $misses setup] $setup_margin [dict get $misses hold] $hold_margin \
    [dict get $misses bin_loop] $bin_loop_margin]
  puts [format "$::eco_tag: %-8s limit violations: slew %d, capacitance %d, fanout %d" $stage \
    [dict get $misses slew] [dict get $misses capacitance] [dict get $misses fanout]]
  power_figures $stage
  if { [env_var_equals RECOVERY_LEAD_FROM earliest] } {
    slvt_share $stage
    dict set misses lead [lead_misses $stage]
  }
  return $misses
}

# Memories whose least lead at a corner is under the margin, or under the start's where that was less
# The start's leads come from the first call.
proc lead_misses { stage } {
  set misses 0
  dict for {macro corners} [macro_leads] {
    set line [format "$::eco_tag: %-8s macro %-30s" $stage $macro]
    dict for {corner lead} $corners {
      if { ![info exists ::start_leads] || ![dict exists $::start_leads $macro $corner] } {
        dict set ::start_leads $macro $corner $lead
      }
      set floor [expr { min($::env(RECOVERY_MEMORY_LEAD), [dict get $::start_leads $macro $corner]) }]
      if { $lead < $floor - 0.005 } {
        incr misses
      }
      append line [format "  %s least lead %5.1f (floor %4.1f)" $corner $lead $floor]
    }
    puts $line
  }
  return $misses
}

proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] {
    format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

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

proc usable_cell { cell } {
  if { [[ord::get_db] findMaster $cell] eq "NULL" } {
    return 0
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $cell] } {
      return 0
    }
  }
  return 1
}

# Snapshot of cells, connections and wires, against which a round finds what it changed
proc snapshot { } {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      dict set nets [$net getName] [list [net_pins $net] [expr { [$net getWire] ne "NULL" }]]
    }
  }
  return [list $cells $nets]
}

# Pins of two masters in the same places
proc same_pins { first second } {
  if { [$first getWidth] != [$second getWidth] } {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if { $other eq "NULL" } {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [lsort $shapes] ne [lsort $other_shapes] } {
      return 0
    }
  }
  return 1
}

# Legalize new and wider cells with every other cell locked, then route the nets whose pins changed or moved
# A cell that only changed its threshold voltage keeps its pins, so its nets keep their wires.
proc place_and_route { round reference } {
  global block
  lassign $reference cells nets
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name] } {
      continue
    }
    set old_master [[ord::get_db] findMaster [lindex [dict get $cells $name] 0]]
    if { [[$inst getMaster] getWidth] <= [$old_master getWidth] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $nets $name] || [lindex [dict get $nets $name] 0] ne [net_pins $net]
         || ([lindex [dict get $nets $name] 1] && [$net getWire] eq "NULL") } {
      dict set touched $name $net
    }
  }
  set pin_changes 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $cells $name] } {
      lassign [dict get $cells $name] master location orient
      if { [$inst getLocation] eq $location && [$inst getOrient] eq $orient
           && ([[$inst getMaster] getName] eq $master
               || [same_pins [$inst getMaster] [[ord::get_db] findMaster $master]]) } {
        continue
      }
    }
    incr pin_changes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "$::eco_tag: $round: $pin_changes cells with new pins or places, [dict size $touched] nets to route again"

  global_route -start_incremental
  dict for {name net} $touched {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set kept_wires [wire_signatures]
  global_route -end_incremental
  set drc_report $::env(REPORTS_DIR)/${::eco_tag}_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  set rewired {}
  set signatures [wire_signatures]
  dict for {name signature} $kept_wires {
    if { ![dict exists $signatures $name] || [dict get $signatures $name] ne $signature } {
      lappend rewired $name
    }
  }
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
  puts "$::eco_tag: $round: [dict size $touched] nets routed again, [llength $rewired] other nets rewired by the router,\
    $markers router violations"
  if { $markers > 0 || ![design_is_routed] } {
    write_db $::env(RESULTS_DIR)/${::eco_tag}-failed.odb
    error "$::eco_tag: the router left $markers violations or open nets, see $drc_report"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  return [list [dict keys $touched] $rewired]
}
