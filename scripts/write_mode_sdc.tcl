# Constraints of one mode, as the layout resolves them

source [file join [file dirname [info script]] load_stage.tcl]

require_env ODB_FILE MODE_SDC SDC_OUT CLOCK_TREE_BUILT

# Load the stage at the slow corner
# Parasitics given in SPEF_FILE are read. Else the router extracts the stage into a scratch SPEF beside the
# written constraints.
set scratch [file rootname $::env(SDC_OUT)]_scratch.spef
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  require_env WC_NLDM_LIB_FILES ADDITIONAL_LIBS
  foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $::env(ODB_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  load_stage SS $::env(ODB_FILE) $scratch
}

# Read the mode's constraints
# The budgets count from the register nearest the mean clock arrival, which the sign-off command's sdc.tcl
# picks on this layout. The written file names that register and sources nothing.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(MODE_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Write them out
write_sdc -no_timestamp $::env(SDC_OUT)
file delete $scratch
puts "views: wrote $::env(SDC_OUT)"
