# Layout and timing loader for the own checks

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}

# Stop on a missing flow variable
proc require_env { args } {
  foreach variable $args {
    if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
      error "$variable is not set (source the flow's vars.sh)"
    }
  }
}

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Read the technology, the cells and the layout
proc read_layout { def_file } {
  require_env TECH_LEF SC_LEF ADDITIONAL_LEFS
  if { ![file exists $def_file] } {
    error "no layout $def_file"
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $def_file
  puts "layout: $def_file"
}

# Count the routed signal nets
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      incr count
    }
  }
  return $count
}

# Load one corner's timing with parasitics and the functional constraints
# A SPEF is taken only if it is newer than the layout, because sign-off leaves the last run's files behind.
# Without one, a routed layout is extracted here with the kit's rules. A placement estimate stands in only where
# the caller allows it, for a layout before routing.
proc read_timing { corner def_file spef_file allow_estimate work_dir } {
  global corner_libraries project_dir
  require_env ADDITIONAL_LIBS PLATFORM_DIR RCX_RULES
  if { ![dict exists $corner_libraries $corner] } {
    error "unknown corner $corner (SS, TT or FF)"
  }
  set libraries [dict get $corner_libraries $corner]
  require_env $libraries

  suppress_message STA 1212
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  puts "timing: corner $corner"

  # Pick the parasitics
  set routed [routed_nets]
  if { $spef_file ne "" && [file exists $spef_file] && [file mtime $spef_file] > [file mtime $def_file] } {
    set header [exec head -c 4096 $spef_file]
    if { [regexp -line {^\*DIVIDER\s+(\S+)} $header -> divider] } {
      sta::set_path_divider $divider
    }
    read_spef $spef_file
    sta::set_path_divider /
    set source "read from $spef_file"
  } elseif { $routed > 0 } {
    file mkdir $work_dir
    set extracted [file join $work_dir dpd_adapt_$corner.spef]
    source $::env(PLATFORM_DIR)/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $extracted
    read_spef $extracted
    set source "extracted here with [file tail $::env(RCX_RULES)] into $extracted"
  } elseif { $allow_estimate } {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate, the layout has no routed net"
  } else {
    error "the layout has no routed net and no parasitics were given"
  }
  puts "parasitics: $source"

  # Read the constraints on the built tree
  # A release with clocks of its own names its functional constraints in FUNC_SDC.
  set ::clock_tree_built 1
  if { [info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" } {
    read_sdc [file join $project_dir $::env(FUNC_SDC)]
  } else {
    read_sdc [file join $project_dir constraints dpd_adapt_func.sdc]
  }
  set_propagated_clock [all_clocks]

  # Update the timing before any pin is asked for its arrival
  report_worst_slack -max -digits 1
  return $source
}
