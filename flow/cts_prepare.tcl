# Clock tree preparation

source $::env(FLOW_DIR)/clock_tree.tcl
set block [ord::get_db_block]

# Price clock wires as M5
# The platform prices them at about 51 ohm/um, while the tree is routed on M5 and
# above, at 19 ohm/um and less.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock
# The tree builder would give the macros a tree of their own, well ahead of their
# registers. They are hung on the register tree once it stands.
set pin_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [macro_clock_iterms $inst] {
    $iterm disconnect
    incr pin_count
  }
}
puts "cts: $pin_count macro clock pins held off the tree"

# Drop the placement regions
# The legalizer keeps every cell outside a region's group out of the region, inclusive
# or not, so the tree's buffers could not stand in the sample bus bands or in the
# macros' pin bands, and the west band's clock came 25 to 50 ps late over long wires.
# The placed cells keep their places, since later legalizing moves only what overlaps.
set region_count [llength [$block getRegions]]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
puts "cts: $region_count placement regions dropped"
