# LEF abstract and netlist of a saved stage

if { ![info exists ::env(ODB_FILE)] || ![info exists ::env(VIEWS_DIR)] } {
  error "ODB_FILE and VIEWS_DIR must be set"
}
read_db $::env(ODB_FILE)

# Block every used layer over the die
# The top routes over the block only on the layers that the abstract leaves free.
set lef [file join $::env(VIEWS_DIR) dpd_adapt.lef]
write_abstract_lef -bloat_occupied_layers $lef
puts "views: wrote $lef"

# Write the netlist without fill, decap and tap cells
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}
set netlist [file join $::env(VIEWS_DIR) dpd_adapt.v]
write_verilog -remove_cells $physical $netlist
puts "views: wrote $netlist without [llength $physical] physical-only masters"
