# Liberty view of one corner

source [file join [file dirname [info script]] load_stage.tcl]

require_env ODB_FILE CORNER VIEWS_SDC VIEWS_DIR CLOCK_TREE_BUILT
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# Load the stage at this corner alone
# Parasitics given in SPEF_FILE are read, else the router extracts the stage into the view's SPEF.
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne "" } {
  set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  require_env $libraries ADDITIONAL_LIBS
  foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $::env(ODB_FILE)
  read_spef $::env(SPEF_FILE)
  puts "views: $::env(ODB_FILE) at $corner with $::env(SPEF_FILE)"
} else {
  load_stage $corner $::env(ODB_FILE) [file join $views_dir dpd_adapt_$corner.spef]
}

# Read the constraints without the input drivers
# The view would count the driving cell into every arc from an input, and the top adds its own driver again.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(VIEWS_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Apply the router's settings for the views, where the release names them
if { [info exists ::env(VIEWS_TIMING_HOOKS)] && $::env(VIEWS_TIMING_HOOKS) ne "" } {
  source $::env(VIEWS_TIMING_HOOKS)
}

# Write the view
set view [file join $views_dir dpd_adapt_$corner.lib]
write_timing_model -library_name dpd_adapt_$corner -cell_name dpd_adapt $view
puts "views: wrote $view"
