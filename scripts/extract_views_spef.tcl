# Parasitics of the routed layout for the hand-off views

foreach variable {DEF_FILE SPEF_OUT TECH_LEF SC_LEF ADDITIONAL_LEFS WC_NLDM_LIB_FILES PLATFORM_DIR RCX_RULES} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "$variable is not set (source the flow's vars.sh)"
  }
}

# Read the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# Set the kit's wire and via resistances
# The kit's RC settings are given in the Liberty's units, so the cells are read first.
suppress_message STA 1212
foreach library $::env(WC_NLDM_LIB_FILES) {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Extract with the kit's rules
# The router's own extractor puts the port timing several ps away from this one, which sign-off uses, so the
# views take their parasitics from here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)
puts "views: extracted $::env(DEF_FILE) into $::env(SPEF_OUT)"
