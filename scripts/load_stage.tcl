# Saved stage with one corner's timing

# Stop on a missing flow variable
proc require_env { args } {
  foreach variable $args {
    if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
      error "$variable is not set (source the flow's vars.sh)"
    }
  }
}

# Load a database with the Liberty of one corner only
# With several corners in one session a view mixes them, and the fast view gets the slow clock-to-output.
# A routed database is extracted with the kit's rules into the SPEF named. Before routing the placement
# estimate stands in.
proc load_stage { corner odb_file spef_file } {
  set corner_libraries {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
  if { ![dict exists $corner_libraries $corner] } {
    error "unknown corner $corner (SS, TT or FF)"
  }
  set libraries [dict get $corner_libraries $corner]
  require_env $libraries ADDITIONAL_LIBS PLATFORM_DIR RCX_RULES
  if { ![file exists $odb_file] } {
    error "no database $odb_file"
  }

  # Read the cells, the memories and the database
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $odb_file
  puts "views: $odb_file at $corner"

  # Count the routed nets
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      incr routed
    }
  }

  # Give the timer its parasitics
  source $::env(PLATFORM_DIR)/setRC.tcl
  if { $routed == 0 } {
    estimate_parasitics -placement
    puts "views: placement estimate, no routed net"
    return 0
  }
  if { $spef_file eq "" } {
    error "a routed database needs a name for its SPEF"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_spef $spef_file
  puts "views: $routed routed nets extracted into $spef_file"
  return 1
}
